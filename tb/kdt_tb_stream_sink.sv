`timescale 1ns/1ps

module kdt_tb_stream_sink
  import kdt_tb_pkg::*;
#(
  parameter int WIDTH = 64,
  parameter string NAME = "stream"
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             valid,
  input  logic [WIDTH-1:0] data,
  output logic             ready
);

  int ready_percent;
  bit stall;
  bit hold_last;
  logic ready_register;
  int stall_cycles;
  int quiet_edges;
  int low_edges;
  logic was_waiting;
  logic [WIDTH-1:0] waiting_data;

  initial begin
    ready_register = 1'b0;
    ready_percent = 100;
    stall = 1'b0;
    hold_last = 1'b0;
    stall_cycles = 0;
    was_waiting = 1'b0;
  end

  // a held beat may not change or leave until it is taken
  always @(posedge clk) begin
    quiet_edges = rst_n ? quiet_edges + 1 : 0;
    low_edges = rst_n ? low_edges : low_edges + 1;
    if (low_edges < 5)
      quiet_edges = 0;
    if (was_waiting && quiet_edges > 4) begin
      if (!valid)
        fail($sformatf("%s: valid withdrawn before the beat was taken", NAME));
      else if (data !== waiting_data)
        fail($sformatf("%s: data changed while valid waited for ready", NAME));
    end
    was_waiting = valid && !ready;
    waiting_data = data;

    if (stall_cycles > 0)
      stall_cycles--;
    ready_register <= !stall && stall_cycles == 0 && (ready_percent >= 100 || random_percent(ready_percent));
  end

  // the top bit of data is the stream's last flag, and hold_last keeps a last beat waiting
  assign ready = ready_register && !(hold_last && data[WIDTH-1]);

endmodule
