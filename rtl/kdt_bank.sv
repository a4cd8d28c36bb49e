module kdt_bank
  import kdt_pkg::*;
(
  input  logic    clk,
  input  logic    rst,
  input  logic    read_enable,
  input  row_t    read_row,
  input  logic    fill_enable,
  input  row_t    fill_row,
  input  record_t fill_data,
  input  logic    drain_enable,
  input  row_t    drain_row,
  input  record_t drain_data,
  output record_t read_data
);

  logic    access;
  logic    write;
  row_t    row;
  record_t write_data;
  record_t macro_data;

  // port registers
  always_ff @(posedge clk) begin
    if (rst) begin
      access <= 1'b0;
      write <= 1'b0;
    end
    else begin
      access <= read_enable | fill_enable | drain_enable;
      write <= fill_enable | drain_enable;
    end
  end

  always_ff @(posedge clk) begin
    row <= ({ROW_WIDTH{read_enable}} & read_row) | ({ROW_WIDTH{fill_enable}} & fill_row) | ({ROW_WIDTH{drain_enable}} & drain_row);
    write_data <= fill_enable ? fill_data : drain_data;
  end

  kdt_sram_256x64 memory (
    .clk          (clk),
    .enable       (access),
    .write_enable (write),
    .address      (row),
    .write_data   (write_data),
    .read_data    (macro_data)
  );

  // read register, loaded every cycle and used only after a read
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

endmodule
