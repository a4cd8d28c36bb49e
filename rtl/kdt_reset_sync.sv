module kdt_reset_sync #(
  parameter bit PORT_STAGE = 1'b0
) (
  input  logic clk,
  input  logic rst_n_pin,
  output logic rst,
  output logic stop
);

  logic first_stage;
  logic released;

  always_ff @(posedge clk) begin
    first_stage <= rst_n_pin;
  end

  // The port stage stops the stream ports one edge ahead of the rest of the domain,
  // so that a beat taken at the last edge before the reset is handled whole.
  if (PORT_STAGE) begin : g_port_stage
    logic second_stage;

    always_ff @(posedge clk) begin
      second_stage <= first_stage;
      released <= second_stage;
    end

    assign stop = ~second_stage | ~released;
  end
  else begin : g_two_stages
    always_ff @(posedge clk) begin
      released <= first_stage;
    end

    assign stop = ~released;
  end

  assign rst = ~released;

endmodule
