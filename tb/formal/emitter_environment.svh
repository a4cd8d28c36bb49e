
  // read path as the scatter drives it: pairs in key order, only inside a started tile,
  // none in the cycle after a hold, and lane 1 invalid exactly on the last pair of an odd tile
  logic        environment_started = 1'b0;
  logic [10:0] environment_pairs_left;
  logic        environment_odd;
  logic        environment_hold_before;
  logic        environment_stop_alone = 1'b0;

  always_ff @(posedge clk) begin
    environment_started <= 1'b1;
    environment_hold_before <= hold;
    environment_stop_alone <= stop & ~rst;
    if (rst) begin
      environment_pairs_left <= 11'd0;
    end
    else if (start) begin
      environment_pairs_left <= (point_count + 11'd1) >> 1;
      environment_odd <= point_count[0];
    end
    else if (pair_valid) begin
      environment_pairs_left <= environment_pairs_left - 11'd1;
    end
  end

  // the simulation checks at the clock edge, which sees the same values as a formal step
`ifdef VERILATOR
  always @(posedge clk) begin
`else
  always_comb begin
`endif
    if (!environment_started) assume (rst);
    if (rst) assume (stop);
    if (environment_stop_alone) assume (rst);
    if (start) assume (point_count >= 11'd1 && point_count <= 11'd1024);
    if (start) assume (!pair_valid);
    if (pair_valid) assume (environment_pairs_left != 11'd0 && !environment_hold_before);
`ifndef FREE_LANE1
    if (pair_valid) assume (second_valid_in == !(environment_odd && environment_pairs_left == 11'd1));
`endif
    if (pair_valid && !tile_first_pair) assume (key_first > key_previous);
    if (pair_valid && second_valid_in) assume (key_second > key_first);
    if (environment_started) begin
`ifdef CHECK_DELTA
      assert (!(delta_slot1_enable && !delta_write[0]));
`endif
`ifdef COVER_DELTA
      cover (delta_slot1_enable && delta_write == 4'd15);
      cover (pair_valid && !second_valid_in && !tile_first_pair && environment_pairs_left == 11'd1 && delta_write == 4'd5);
`endif
    end
  end

