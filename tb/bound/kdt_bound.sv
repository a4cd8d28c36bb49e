// observers and proof assumptions on the real instances of the block

bind kdt_scatter kdt_hold_phase_observer hold_phases (
  .clk            (clk),
  .rst            (rst),
  .pass_mode      (pass_mode),
  .emit_mode      (emit_mode),
  .hold_effective (hold_effective),
  .flight_valid   (flight_valid),
  .lane_valid     (lane_valid),
  .reads_left     (read_pointer != pair_count)
);

bind kdt_emitter kdt_emitter_environment environment (
  .clk             (clk),
  .rst             (rst),
  .stop            (stop),
  .start           (start),
  .point_count     (point_count),
  .pair_valid      (pair_valid),
  .hold            (hold),
  .second_valid_in (second_valid_in),
  .tile_first_pair (tile_first_pair),
  .key_first       (key_first),
  .key_second      (key_second),
  .key_previous    (key_previous)
);

bind kdt_conflict_queue kdt_queue_environment environment (
  .clk       (clk),
  .rst       (rst),
  .in0_valid (in0_valid),
  .in1_valid (in1_valid)
);

bind kdt_emitter kdt_emitter_probe probe_check (
  .clk         (clk),
  .rst         (rst),
  .state       (state),
  .engine_step (engine_step),
  .fire        (fire),
  .probe       (probe)
);
