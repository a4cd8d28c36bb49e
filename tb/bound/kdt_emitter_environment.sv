`timescale 1ns/1ps

module kdt_emitter_environment
  import kdt_pkg::*;
#(
  parameter int KEY_BITS = CODE_WIDTH + INDEX_WIDTH
) (
  input logic                clk,
  input logic                rst,
  input logic                stop,
  input logic                start,
  input logic [10:0]         point_count,
  input logic                pair_valid,
  input logic                hold,
  input logic                second_valid_in,
  input logic                tile_first_pair,
  input logic [KEY_BITS-1:0] key_first,
  input logic [KEY_BITS-1:0] key_second,
  input logic [KEY_BITS-1:0] key_previous
);

  // the read path assumptions of the emitter proof, word for word
`include "emitter_environment.svh"

endmodule
