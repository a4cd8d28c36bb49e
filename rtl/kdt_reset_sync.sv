module kdt_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  output logic rst
);

  logic first_stage;
  logic released;

  always_ff @(posedge clk) begin
    first_stage <= rst_n_pin;
    released <= first_stage;
  end

  assign rst = ~released;

endmodule
