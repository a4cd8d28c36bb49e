module kdt_conflict_queue
  import kdt_pkg::*;
#(
  parameter int DEPTH = QUEUE_DEPTH,
  parameter int WIDTH = QUEUE_ENTRY_WIDTH
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_enable,
  input  logic             in0_valid,
  input  logic [WIDTH-1:0] in0_data,
  input  logic             in1_valid,
  input  logic [WIDTH-1:0] in1_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  output logic             fill_high
);

  localparam int POINTER_WIDTH = index_width(DEPTH);
  localparam int LEVEL_WIDTH = index_width(DEPTH + 1);

  typedef logic [POINTER_WIDTH-1:0] pointer_t;
  typedef logic [LEVEL_WIDTH-1:0] level_t;

  logic [WIDTH-1:0] entries [DEPTH];
  pointer_t         write_pointer;
  pointer_t         write_second;
  pointer_t         write_third;
  pointer_t         read_pointer;
  pointer_t         read_next;
  level_t           level;
  logic             push_any;
  logic             push_both;
  logic             queue_clk;

  function automatic pointer_t wrap_next(input pointer_t pointer);
    return (pointer == pointer_t'(DEPTH - 1)) ? '0 : pointer + pointer_t'(1);
  endfunction

  kdt_clock_gate gate (
    .clk         (clk),
    .enable      (rst | in0_valid | in1_valid | out_valid),
    .test_enable (test_enable),
    .gated_clk   (queue_clk)
  );

  assign push_any = in0_valid | in1_valid;
  assign push_both = in0_valid & in1_valid;
  assign write_second = wrap_next(write_pointer);
  assign write_third = wrap_next(write_second);
  assign read_next = wrap_next(read_pointer);

  // the head is written every cycle, since the bank port is free for the whole pass
  assign out_valid = level != '0;
  assign out_data = entries[read_pointer];
  assign fill_high = level >= level_t'(DEPTH - 2);

  always_ff @(posedge queue_clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      level <= '0;
    end
    else begin
      if (push_both) begin
        write_pointer <= write_third;
      end
      else if (push_any) begin
        write_pointer <= write_second;
      end
      if (out_valid) begin
        read_pointer <= read_next;
      end
      level <= level + level_t'(in0_valid) + level_t'(in1_valid) - level_t'(out_valid);
    end
  end

  // storage
  always_ff @(posedge queue_clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      if (push_any & (write_pointer == pointer_t'(k))) begin
        entries[k] <= in0_valid ? in0_data : in1_data;
      end
      else if (push_both & (write_second == pointer_t'(k))) begin
        entries[k] <= in1_data;
      end
    end
  end

endmodule
