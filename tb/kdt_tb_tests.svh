  // sustained lidar stream, both readies high

  task automatic test_workload();
    int first;
    int count;
    longint steady_cycles;
    int tile_cycles;
    power_up();
    configure(LIDAR_CONFIG, 1'b1);
    count = 10;
    first = tiles.size();
    for (int t = 0; t < count; t++)
      void'(send_tile(lidar_tile($sformatf("lidar%0d", t), 1024, t)));
    wait_tiles(count * 12000);
    if (scoreboard.completion_cycles.size() != count) begin
      fail($sformatf("%0d of %0d workload tiles completed", scoreboard.completion_cycles.size(), count));
      return;
    end

    // steady state leaves out the first two tiles
    steady_cycles = scoreboard.completion_cycles[count - 1] - scoreboard.completion_cycles[1];
    tile_cycles = int'((steady_cycles + (count - 2) / 2) / (count - 2));
    $display("FIGURE tile_cycles %0d", tile_cycles);
    if (tile_cycles > 5500)
      $display("note: %0d cycles per tile is above the 5,500 of the specification", tile_cycles);

    expect_statistics();
    expect_last_cycles(tiles.size() - 1);
    expect_status(REG_IRQ_STATUS, 32'h1, 32'h3, " (TILE_DONE after the workload)");
    check(irq === 1'b1, "irq low with TILE_DONE set and IRQ_ENABLE on");
  endtask

  // tile sizes, odd tails and an overrun

  task automatic test_sizes();
    int sizes[$] = '{1, 2, 16, 17, 301, 1024, 3, 15, 33, 511, 1023, 18};
    int overrun_id;
    power_up();
    configure(make_config(-32768, -32768, -32768, 4, 16'h1D2B));
    source.gap_percent = 10;
    point_sink.ready_percent = 85;
    node_sink.ready_percent = 85;
    foreach (sizes[i])
      void'(send_tile(random_tile($sformatf("size%0d", sizes[i]), sizes[i])));
    wait_tiles(120000);
    expect_statistics();
    expect_status(REG_IRQ_STATUS, 32'h1, 32'h3, " (no overrun after tiles of at most 1,024 points)");
    clear_interrupts();

    // 1,030 points with the last beat late: 1,024 are kept, the rest is dropped
    overrun_id = send_tile(random_tile("overrun", 1030));
    void'(send_tile(random_tile("after_overrun", 5)));
    wait_tiles(30000);
    expect_status(REG_IRQ_STATUS, 32'h3, 32'h3, " (OVERRUN and TILE_DONE)");
    expect_statistics();
    ahb.write(REG_IRQ_STATUS, 32'h1);
    ahb.read_check(REG_IRQ_STATUS, 32'h2, 32'hFFFF_FFFF, " (OVERRUN kept when TILE_DONE is cleared)");
    ahb.write(REG_IRQ_STATUS, 32'h2);
    ahb.read_check(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, " (OVERRUN cleared)");

    // cases written by the reference model
    source.gap_percent = 0;
    point_sink.ready_percent = 100;
    node_sink.ready_percent = 100;
    foreach (sizes[i])
      if (i < 6)
        run_case($sformatf("size_%0d", sizes[i]));
  endtask

  // structured tiles, each alone so that its cycle count stands for itself

  task automatic run_alone(tile_t tile, string figure);
    int id;
    id = send_tile(tile);
    wait_tile_done(id, 60000);
    if (tiles[id].completed) begin
      $display("FIGURE %s_cycles %0d", figure, tiles[id].last_descriptor_cycle - tiles[id].start_cycle);
      expect_statistics();
      expect_last_cycles(id);
    end
  endtask

  task automatic test_structured();
    string names[$] = '{"voxel_block", "sorted", "structured", "duplicates", "worst_emission"};
    power_up();
    configure(make_config(0, 0, 0, 0, 16'hACE1));
    foreach (names[i])
      run_alone(named_tile(names[i]), {"generated_", names[i]});

    // without skew every read group of the voxel block falls in one bank
    configure(make_config(0, 0, 0, 0, 0));
    run_alone(voxel_block_tile("voxel_block_unskewed"), "generated_voxel_block_unskewed");
    run_alone(structured_tile("structured_unskewed"), "generated_structured_unskewed");
    run_alone(sorted_tile("sorted_unskewed", 1024), "generated_sorted_unskewed");

    // cases written by the reference model, whose worst emission is the true maximum
    configure(make_config(0, 0, 0, 0, 16'hACE1));
    foreach (names[i])
      run_case(names[i], 1'b1);
    worst_stream();
  endtask

  // the model's worst emission ten times back to back, both readies high

  task automatic worst_stream();
    tile_t tile;
    int ids[$];
    int first;
    int count;
    longint steady_cycles;
    int tile_cycles;
    tile = load_case("worst_emission");
    if (tile == null) begin
      fail("case worst_emission not found in tests/cases");
      return;
    end
    configure(tile.file_config);
    count = 10;
    first = scoreboard.completion_cycles.size();
    for (int t = 0; t < count; t++)
      ids.push_back(send_tile(load_case("worst_emission")));
    wait_tiles(count * 12000);
    if (scoreboard.completion_cycles.size() != first + count) begin
      fail($sformatf("%0d of %0d worst-emission tiles completed", scoreboard.completion_cycles.size() - first, count));
      return;
    end
    foreach (ids[i])
      check_case_output(ids[i]);

    // steady state leaves out the first two tiles, as in the workload
    steady_cycles = scoreboard.completion_cycles[first + count - 1] - scoreboard.completion_cycles[first + 1];
    tile_cycles = int'((steady_cycles + (count - 2) / 2) / (count - 2));
    $display("FIGURE worst_stream_tile_cycles %0d", tile_cycles);
    expect_statistics();
  endtask

  // random ready on both outputs, then one output held for the longest stall

  task automatic stall_one_stream(int stream, tile_t tile);
    int id;
    id = send_tile(tile);
    while (!tiles[id].candidates_built && !tiles[id].dropped)
      @(posedge core_clk);
    core_cycles(random_range(0, 20));
    if (stream == 0)
      point_sink.stall_cycles = 1000;
    else
      node_sink.stall_cycles = 1000;
    wait_tile_done(id, 20000);
  endtask

  task automatic test_backpressure();
    power_up();
    configure(random_config());
    source.gap_percent = 20;
    point_sink.ready_percent = 40;
    node_sink.ready_percent = 60;
    for (int t = 0; t < 5; t++)
      void'(send_tile(clustered_tile($sformatf("clustered%0d", t), random_range(100, 1024), 300)));
    void'(send_tile(worst_emission_tile("worst_emission_slow")));
    wait_tiles(150000);

    point_sink.ready_percent = 100;
    node_sink.ready_percent = 100;
    source.gap_percent = 0;
    stall_one_stream(1, random_tile("node_stalled", 1024));
    stall_one_stream(0, random_tile("points_stalled", 1024));
    stall_one_stream(1, worst_emission_tile("node_stalled_worst"));

    // a second tile waits behind the stalled one
    point_sink.stall_cycles = 1000;
    void'(send_tile(random_tile("behind_stall_a", 600)));
    void'(send_tile(random_tile("behind_stall_b", 600)));
    wait_tiles(30000);
    expect_statistics();

    // without the skew every pass of these tiles holds to its last pairs, so queue holds begin in every read phase
    configure(make_config(0, 0, 0, 0, 0));
    point_sink.ready_percent = 35;
    node_sink.ready_percent = 60;
    void'(send_tile(voxel_block_tile("voxel_block_held")));
    void'(send_tile(structured_tile("structured_held")));
    for (int t = 0; t < 4; t++)
      void'(send_tile(sorted_tile($sformatf("sorted_held%0d", t), 1024 - 5 * t)));

    // codes equal to the index send every pair of pass 0 to one bank, and the sizes move the last hold
    for (int t = 0; t < 12; t++) begin
      logic [35:0] codes[$];
      for (int i = 0; i < 1021 - 37 * t; i++)
        codes.push_back(36'(i));
      void'(send_tile(code_tile($sformatf("index_codes_held%0d", t), codes)));
    end
    wait_tiles(120000);
    expect_statistics();
    hold_phases_required = 1'b1;
  endtask

  // idle gaps before tiles, and output ready held low across idle entry

  task automatic test_idle();
    power_up();
    configure(random_config());
    for (int gap = 0; gap <= 20; gap++) begin
      int id;
      core_cycles(gap);
      id = send_tile(random_tile($sformatf("gap%0d", gap), random_range(1, 40)));
      if (gap % 4 == 1)
        point_sink.stall_cycles = 300;
      else if (gap % 4 == 3)
        node_sink.stall_cycles = 300;
      wait_tile_done(id, 20000);
    end

    // a tile offered as the clock stops, with valid held across the gate
    for (int gap = 0; gap < 12; gap++) begin
      int id;
      while (pt_out_valid || node_out_valid)
        @(posedge core_clk);
      core_cycles(gap);
      id = send_tile(random_tile($sformatf("wake%0d", gap), random_range(2, 9)));
      wait_tile_done(id, 20000);
    end
    expect_statistics();
  endtask

  // resets across a last or cutting beat, where C0 is the last core_clk edge before core_rst_n falls and C1 the
  // first after it

  // first rise of irq since the mark was cleared
  real irq_rise_time = -1.0;

  always @(posedge fabric_clk)
    if (irq === 1'b1 && irq_rise_time < 0.0)
      irq_rise_time = $realtime;

  task automatic clear_interrupts_and_irq();
    clear_interrupts();
    fabric_cycles(2);
    check(irq === 1'b0, "irq still high after IRQ_STATUS was cleared");
    irq_rise_time = -1.0;
  endtask

  // an event kept through a core reset is shown within 16 fabric cycles of the synchronized reset's end,
  // which comes three or four core_clk edges after the pin rises
  function automatic real shown_by(real released);
    return released + 4.0 * core_period + 16.0 * fabric_period;
  endfunction

  task automatic expect_irq_after_core_reset(bit expected, real released, string what);
    while (now_ns() < shown_by(released) + (expected ? 0.0 : 16.0 * fabric_period) && irq_rise_time < 0.0)
      @(posedge fabric_clk);
    if (expected && irq_rise_time < 0.0)
      fail($sformatf("%s: irq did not rise within 16 fabric cycles of the reset's end", what));
    else if (expected)
      $display("%s: irq rose %0.2f ns after core_rst_n rose", what, irq_rise_time - released);
    else if (irq_rise_time >= 0.0)
      fail($sformatf("%s: irq rose at %0.3f ns with no event behind it", what, irq_rise_time));
  endtask

  function automatic string stream_name(int stream);
    if (stream == 0)
      return "pt_out_last";
    return "node_out_last";
  endfunction

  // the last beat of one output stream is held until core_clk edge C(target_edge) after core_rst_n falls
  task automatic last_beat_across_core_reset(int stream, int target_edge);
    string what;
    int id;
    int waited;
    int taken_edge;
    int length;
    real released;
    what = $sformatf("%s offered to edge C%0d of a core reset", stream_name(stream), target_edge);
    clear_interrupts_and_irq();
    if (stream == 0)
      point_sink.hold_last = 1'b1;
    else
      node_sink.hold_last = 1'b1;
    id = send_tile(random_tile($sformatf("%s_at_c%0d", stream_name(stream), target_edge), random_range(17, 116)));

    // the other stream has ended and the held last beat is offered
    waited = 0;
    while (!(tiles[id].stream_done[1 - stream] &&
             (stream == 0 ? pt_out_valid && pt_out_last : node_out_valid && node_out_last)) && waited < 20000) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= 20000) begin
      fail($sformatf("%s: the held last beat was never offered with the other stream ended", what));
      point_sink.hold_last = 1'b0;
      node_sink.hold_last = 1'b0;
      wait_tile_done(id, 20000);
      return;
    end
    core_cycles(random_range(1, 6));

    // the pin falls 100 ps after C0, and ready reaches the held beat half a cycle before C(target_edge)
    length = random_range(16, 31);
    @(posedge core_clk);
    #(0.1);
    core_rst_n = 1'b0;
    released = now_ns() + length * core_period;
    fork
      begin
        #(length * core_period);
        core_rst_n = 1'b1;
      end
    join_none
    taken_edge = -1;
    for (int k = 0; k <= 8; k++) begin
      @(negedge core_clk);
      if (taken_edge < 0 && tiles[id].completed)
        taken_edge = k;
      if (k == target_edge - 1) begin
        point_sink.hold_last = 1'b0;
        node_sink.hold_last = 1'b0;
      end
      if (k < 8)
        @(posedge core_clk);
    end
    @(posedge core_rst_n);
    if (taken_edge >= 0 && taken_edge != target_edge)
      fail($sformatf("%s: the last beat was taken at C%0d", what, taken_edge));
    if (taken_edge >= 0)
      $display("%s, reset %0d cycles: taken", what, length);
    else
      $display("%s, reset %0d cycles: not taken, valid had fallen", what, length);

    // a tile whose last beats were both taken is done, and one whose last beat was not is lost
    expect_irq_after_core_reset(taken_edge >= 0, released, what);
    if (taken_edge >= 0)
      expect_status(REG_IRQ_STATUS, 32'h1, 32'h3, {" (TILE_DONE, ", what, ")"}, 4);
    else
      ahb.read_check(REG_IRQ_STATUS, 32'h0, 32'h3, {" (no TILE_DONE, ", what, ")"});
    if (!tiles[id].completed)
      check(tiles[id].dropped, {what, ": the tile was neither completed nor dropped"});
  endtask

  // the beat that brings a tile past 1,024 points is held until core_clk edge C(target_edge) after core_rst_n falls
  task automatic cut_beat_across_core_reset(int target_edge);
    string what;
    int id;
    int after;
    int base;
    int waited;
    int length;
    real taken_time;
    real released;
    bit taken_in_reset;
    what = $sformatf("beat 512 of a 1,026-point tile offered to edge C%0d of a core reset", target_edge);
    clear_interrupts_and_irq();
    base = source.accepted_beats;
    source.hold_at = base + 511;
    id = send_tile(random_tile($sformatf("cut_at_c%0d", target_edge), 1026));
    after = send_tile(random_tile($sformatf("after_cut_at_c%0d", target_edge), random_range(1, 9)));
    waited = 0;
    while (source.accepted_beats < base + 511 && waited < 20000) begin
      @(posedge core_clk);
      waited++;
    end
    source.hold_at = -1;
    source.pause_after_tile = 1'b1;
    check(source.accepted_beats == base + 511, {what, ": the first 511 beats were not taken"});
    core_cycles(random_range(2, 6));

    // valid rises at C(target_edge - 1), so that the beat meets ready first at C(target_edge)
    length = random_range(16, 25);
    @(negedge core_clk);
    if (target_edge == 1)
      source.hold = 1'b0;
    @(posedge core_clk);
    #(0.1);
    core_rst_n = 1'b0;
    released = now_ns() + length * core_period;
    fork
      begin
        #(length * core_period);
        core_rst_n = 1'b1;
      end
    join_none
    taken_time = -1.0;
    for (int k = 0; k <= 40 && !(k > 8 && core_rst_n); k++) begin
      @(negedge core_clk);
      if (taken_time < 0.0 && source.accepted_beats > base + 511) begin
        taken_time = $realtime;
        if (core_rst_n === 1'b0)
          $display("%s, reset %0d cycles: taken at C%0d", what, length, k);
      end
      if (k == target_edge - 2)
        source.hold = 1'b0;
      @(posedge core_clk);
    end
    if (core_rst_n !== 1'b1)
      @(posedge core_rst_n);
    taken_in_reset = taken_time >= 0.0 && taken_time < released;
    if (!taken_in_reset)
      $display("%s, reset %0d cycles: not taken in the reset", what, length);

    // a cut taken before the logic is in reset sets the overrun, and one taken after the reset is dropped with the rest
    expect_irq_after_core_reset(taken_in_reset, released, what);
    if (taken_in_reset)
      expect_status(REG_IRQ_STATUS, 32'h2, 32'h3, {" (OVERRUN, ", what, ")"}, 4);
    else
      ahb.read_check(REG_IRQ_STATUS, 32'h0, 32'h3, {" (no OVERRUN, ", what, ")"});

    // the rest of the cut tile is dropped, and the next tile is processed as usual
    source.pause_after_tile = 1'b0;
    source.hold = 1'b0;
    wait_tile_done(after, 20000);
    check(tiles[after].completed, {what, ": the tile after the cut tile did not complete"});
    fabric_cycles(20);
    ahb.read_check(REG_IRQ_STATUS, taken_in_reset ? 32'h3 : 32'h1, 32'h3, {" (the next tile's TILE_DONE, ", what, ")"});
    check(tiles[id].dropped, {what, ": the cut tile was not dropped"});
  endtask

  // core reset alone: during ingest, a pass, emission, between tiles and while idle

  task automatic test_core_reset();
    int id;
    int first_after;
    logic [31:0] value;
    power_up();
    configure(random_config(), 1'b1);
    point_sink.ready_percent = 80;
    node_sink.ready_percent = 80;

    // during ingest: the rest of the cut tile is dropped through its last beat
    source.gap_percent = 30;
    id = send_tile(random_tile("cut_in_ingest", 301));
    void'(send_tile(random_tile("after_ingest_cut", 77)));
    while (source.accepted_beats < 40)
      @(posedge core_clk);
    pulse_core_reset(16);
    source.gap_percent = 0;
    wait_tiles(40000);
    check(tiles[id].dropped, "tile cut in ingest was not dropped by the bench");

    // during a pass
    id = send_tile(random_tile("cut_in_pass", 1024));
    wait_started(id);
    while (!tiles[id].input_done)
      @(posedge core_clk);
    core_cycles(random_range(50, 1500));
    check(!tiles[id].candidates_built, "the pass case reached emission before its reset");
    pulse_core_reset(16);
    void'(send_tile(random_tile("after_pass_cut", 200)));
    wait_tiles(40000);

    // during emission, with the next tile in ingest
    id = send_tile(random_tile("cut_in_emission", 700));
    void'(send_tile(random_tile("ingest_during_emission", 900)));
    while (!tiles[id].candidates_built)
      @(posedge core_clk);
    core_cycles(random_range(5, 100));
    pulse_core_reset(16);
    void'(send_tile(random_tile("after_emission_cut", 33)));
    wait_tiles(40000);

    // exactly between input tiles: nothing is dropped from the next tile
    source.hold = 1'b1;
    id = send_tile(random_tile("before_boundary", 64));
    first_after = send_tile(random_tile("after_boundary", 64));
    source.pause_after_tile = 1'b1;
    source.hold = 1'b0;
    while (!tiles[id].input_done)
      @(posedge core_clk);
    source.pause_after_tile = 1'b0;
    core_cycles(random_range(0, 3));
    pulse_core_reset(16);
    source.hold = 1'b0;
    wait_tiles(40000);
    check(tiles[first_after].completed, "a tile sent after a reset between tiles was lost");

    // while idle with its clocks stopped, then a beat and an access in the first cycle after
    core_cycles(200);
    clear_interrupts();
    expect_statistics();
    source.hold = 1'b1;
    id = send_tile(random_tile("first_cycle_after_reset", 45));
    fork
      pulse_core_reset(16);
    join_none
    @(negedge core_rst_n);
    @(posedge core_rst_n);
    source.hold = 1'b0;
    ahb.read(REG_STATUS, value);
    wait_tile_done(id, 20000);
    check(tiles[id].completed, "the tile offered in the first cycle after a core reset did not complete");

    // statistics are core state and clear, while no interrupt is made by the reset
    while (pt_out_valid || node_out_valid)
      @(posedge core_clk);
    core_cycles(100);
    clear_interrupts();
    pulse_core_reset(200);
    core_cycles(200);
    expect_status(REG_TILE_COUNT, 0, 32'hFFFF, " (TILE_COUNT after a core reset)");
    ahb.read_check(REG_POINT_COUNT, 0, 32'hFFFF_FFFF, " (POINT_COUNT after a core reset)");
    ahb.read_check(REG_LAST_CYCLES, 0, 32'hFFFF_FFFF, " (LAST_CYCLES after a core reset)");
    ahb.read_check(REG_IRQ_STATUS, 0, 32'h3, " (no interrupt from a core reset)");
    check(irq === 1'b0, "irq raised by a core reset");

    // CORE_IN_RESET is seen during a long reset
    fork
      pulse_core_reset(400);
    join_none
    @(negedge core_rst_n);
    fabric_cycles(40);
    ahb.read_check(REG_STATUS, 32'h4, 32'h4, " (CORE_IN_RESET during a core reset)");
    @(posedge core_rst_n);
    expect_status(REG_STATUS, 32'h0, 32'h4, " (CORE_IN_RESET after the core reset)");

    // core reset alone in each cycle of a configuration handshake: the configuration still arrives
    for (int step = 0; step < 24; step++) begin
      config_t settings;
      int access;
      bit error;
      settings = random_config();
      access = ahb.post_write(REG_ORIGIN_Y, {16'd0, settings.origin_y});
      #(step * 1.0);
      pulse_core_reset(16);
      ahb.wait_done(access, error, value);
      confirm_config();
      id = send_tile(random_tile($sformatf("config_across_core_reset%0d", step), random_range(1, 30)));
      wait_tile_done(id, 20000);
      check(tiles[id].chosen == history_last(), $sformatf("core reset %0d ns after a configuration write lost it", step));
    end

    // the last beat of each output stream and the beat that cuts a tile, taken at each edge after the pin falls
    point_sink.ready_percent = 100;
    node_sink.ready_percent = 100;
    ahb.write(REG_CTRL, 32'h3);
    confirm_config();
    for (int target_edge = 1; target_edge <= 5; target_edge++) begin
      last_beat_across_core_reset(1, target_edge);
      last_beat_across_core_reset(0, target_edge);
    end
    for (int target_edge = 1; target_edge <= 5; target_edge++)
      cut_beat_across_core_reset(target_edge);

    // core reset alone just after a tile finished: its TILE_DONE is neither lost nor doubled
    for (int step = 0; step < 12; step++) begin
      core_cycles(100);
      clear_interrupts();
      id = send_tile(random_tile($sformatf("done_before_core_reset%0d", step), random_range(1, 30)));
      wait_tile_done(id, 20000);
      #(step * 1.0);
      pulse_core_reset(16);
      expect_status(REG_IRQ_STATUS, 1, 32'h3, $sformatf(" (TILE_DONE of a tile finished %0d ns before a core reset)", step));
      expect_status(REG_TILE_COUNT, 0, 32'hFFFF_FFFF, " (TILE_COUNT after a core reset)");
      clear_interrupts();
      fabric_cycles(40);
      ahb.read_check(REG_IRQ_STATUS, 0, 32'h3, " (a second TILE_DONE after a core reset)");
    end

    // the configuration survives: tiles still run without writing it again
    first_after = tiles.size();
    for (int t = 0; t < 3; t++)
      void'(send_tile(random_tile($sformatf("after_resets%0d", t), random_range(1, 300))));
    wait_tiles(40000);
    expect_statistics();
  endtask

  // lags of a fabric edge behind core_clk: the two that alternate edges take at fabric phases of 0.05, 0.3, 0.5,
  // 0.8, 1.0, 1.3, 1.8, 2.0 and 2.2 ns
  localparam int FABRIC_LAGS_PS [8] = '{50, 250, 300, 450, 550, 750, 800, 950};

  // two ORIGIN_X writes back to back, W0 to W2 being the edges of their phases, then a fabric reset alone whose pin
  // falls 100 ps after edge W(2 + pin_edge), with W2 lag_ps after a core_clk edge
  task automatic two_writes_then_fabric_reset(int lag_ps, int pin_edge);
    string what;
    config_t settings;
    int first_write;
    int second_write;
    int second_index;
    int id;
    int waited;
    bit error;
    bit either;
    logic [31:0] value;
    real second_end;
    what = $sformatf("fabric reset falling after W%0d, W2 %0d ps after core_clk", 2 + pin_edge, lag_ps);

    // CTRL and the shift in force and acknowledged
    settings = make_config(0, 0, 0, 2, random_range(1, 65535));
    configure(settings, 1'b0);
    align_fabric(lag_ps);
    @(negedge fabric_clk);
    second_end = now_ns() + 3.5 * fabric_period;
    first_write = ahb.post_write(REG_ORIGIN_X, 32'h1111);
    second_write = ahb.post_write(REG_ORIGIN_X, 32'h2222);
    fork
      begin
        #(second_end + pin_edge * fabric_period + 0.1 - now_ns());
        fabric_rst_n = 1'b0;
        #(8.0 * fabric_period);
        fabric_rst_n = 1'b1;
      end
      begin
        ahb.wait_done(first_write, error, value);
        check(!error, {what, ": the first write got ERROR"});
        ahb.wait_done(second_write, error, value);
        check(!error, {what, ": the second write got ERROR"});
      end
    join
    second_index = history_last();
    check(config_history[second_index].origin_x == 16'h2222 && config_history[second_index - 1].origin_x == 16'h1111,
          {what, ": the bench did not see both writes end"});

    // a write ending at the third or fourth fabric edge of the reset may be undone
    either = pin_edge < -2;

    // no access until the update has had time to complete
    fabric_cycles(40);
    expect_status(REG_STATUS, 32'h0, 32'h2, {" (CONFIG_PENDING, ", what, ")"}, 40);
    id = send_tile(random_tile($sformatf("two_writes_w%0d_lag%0d", 2 + pin_edge, lag_ps), random_range(17, 40), 16'h2222,
                               16'h2222 + 7000));
    waited = 0;
    while (!tiles[id].started && waited < 300) begin
      @(posedge core_clk);
      waited++;
    end
    if (!tiles[id].started) begin
      fail({what, ": pt_in_ready stayed low with a beat offered, so the core lost CTRL.ENABLE"});
      configure(settings, 1'b0);
    end else begin
      wait_tile_done(id, 20000);
      if (tiles[id].completed && tiles[id].chosen != second_index && !(either && tiles[id].chosen == second_index - 1))
        fail($sformatf("%s: the core used ORIGIN_X %h, expected 2222%s", what, config_history[tiles[id].chosen].origin_x,
                       either ? string'(" or 1111") : string'("")));
      else if (tiles[id].completed)
        $display("%s: the core used ORIGIN_X %h", what, config_history[tiles[id].chosen].origin_x);
    end
    wait_tile_done(id, 20000);
  endtask

  // fabric reset alone in each cycle of a configuration and a status handshake

  task automatic test_fabric_reset();
    logic [31:0] value;
    int id;
    bit error;
    int access;
    int read_access;
    power_up();
    configure(random_config(), 1'b0);

    for (int step = 0; step < 32; step++) begin
      config_t settings;
      bit performed_after;
      real reset_time;
      real write_time;

      // one configuration write, posted from well before the reset pin falls to after it rises
      settings = random_config();
      reset_time = 5.0 * fabric_period + random_range(0, 999) / 1000.0;
      write_time = step * fabric_period / 2.0;
      fork
        begin
          #(reset_time);
          fabric_rst_n = 1'b0;
          #(8.0 * fabric_period);
          fabric_rst_n = 1'b1;
        end
        begin
          #(write_time);
          access = ahb.post_write(REG_ORIGIN_X, {16'd0, settings.origin_x});
        end
      join
      read_access = ahb.post_read(REG_CTRL);
      ahb.wait_done(access, error, value);
      check(!error, "configuration write around a fabric reset got ERROR");
      ahb.wait_done(read_access, error, value);
      check(!error && value == 0, $sformatf("CTRL read in the first cycle after a fabric reset: %h error %b", value,
                                            error));

      // a write held through the reset is performed after it, on top of the defaults
      performed_after = register_model.origin_x == settings.origin_x && settings.origin_x != 0;
      check_defaults($sformatf("after fabric reset %0d", step), performed_after ? settings.origin_x : 16'd0);
      ahb.read_check(REG_IRQ_STATUS, 0, 32'hFFFF_FFFF, " (no interrupt made by a fabric reset)");
      if (performed_after) begin
        ahb.write(REG_CTRL, 32'h1);
        confirm_config();
      end

      // the core keeps its configuration and its statistics
      id = send_tile(random_tile($sformatf("after_fabric_reset%0d", step), random_range(1, 40)));
      wait_tile_done(id, 20000);
      if (performed_after)
        $display("write posted %0.2f ns after the fabric reset fell: performed after the reset", write_time - reset_time);
      else if (tiles[id].chosen == history_last())
        $display("write posted %0.2f ns after the fabric reset fell: the core took it", write_time - reset_time);
      else
        $display("write posted %0.2f ns after the fabric reset fell: the core kept the old configuration",
                 write_time - reset_time);
      expect_statistics();
      expect_status(REG_IRQ_STATUS, 1, 32'h3, " (TILE_DONE after a tile following a fabric reset)");
      clear_interrupts();
      configure(random_config(), 1'b0);
    end

    // a tile finishing around a fabric reset: its TILE_DONE may be lost only if it reached the registers first
    for (int step = 0; step < 8; step++) begin
      real asserted;
      node_sink.stall_cycles = 400;
      id = send_tile(random_tile($sformatf("done_near_reset%0d", step), 20));
      while (!tiles[id].stream_done[0])
        @(posedge core_clk);
      node_sink.stall_cycles = 1;
      #(step * 3.0);
      fork
        pulse_fabric_reset(8);
      join_none
      @(negedge fabric_rst_n);
      asserted = $realtime;
      @(posedge fabric_rst_n);
      wait_tile_done(id, 20000);
      expect_statistics();
      if (tiles[id].complete_time >= asserted + 10.0)
        expect_status(REG_IRQ_STATUS, 1, 32'h3, $sformatf(" (TILE_DONE of a tile finished %0.1f ns into a fabric reset)",
                                                          tiles[id].complete_time - asserted));
      clear_interrupts();
      fabric_cycles(30);
      ahb.read_check(REG_IRQ_STATUS, 0, 32'h3, " (a second TILE_DONE for one tile)");
      configure(random_config(), 1'b0);
    end

    // accesses presented while the reset is asserted and while it synchronizes
    for (int step = 0; step < 5; step++) begin
      logic [15:0] written;
      int write_access;
      int read_access;
      written = random_word();
      fork
        pulse_fabric_reset(8);
      join_none
      @(negedge fabric_rst_n);
      if (step < 2) begin
        fabric_cycles(step * 3 + 2);
      end else begin
        @(posedge fabric_rst_n);
        fabric_cycles(step - 2);
      end
      write_access = ahb.post_write(REG_ORIGIN_Y, {16'd0, written});
      read_access = ahb.post_read(REG_SKEW_SEED);
      ahb.wait_done(write_access, error, value);
      check(!error, "write issued during a fabric reset got ERROR");
      ahb.wait_done(read_access, error, value);
      check(!error && value == 32'hACE1, $sformatf("SKEW_SEED read issued during a fabric reset: %h", value));
      ahb.read_check(REG_ORIGIN_Y, {16'd0, written}, 32'hFFFF_FFFF, $sformatf(" (written during a fabric reset, case %0d)", step));
      ahb.read_check(REG_CTRL, 0, 32'hFFFF_FFFF, " (CTRL after a fabric reset)");
    end

    // two writes back to back, then a fabric reset alone, at fabric edges that cover each phase of the fabric clock
    foreach (FABRIC_LAGS_PS[i])
      for (int pin_edge = -3; pin_edge <= 2; pin_edge++)
        two_writes_then_fabric_reset(FABRIC_LAGS_PS[i], pin_edge);

    // the configuration written last is the one in force
    configure(random_config(), 1'b1);
    void'(send_tile(random_tile("final", 300)));
    wait_tiles(20000);
    expect_statistics();
  endtask

  // both resets together, at the minimum overlap and at shorter ones

  // the two pins overlap by overlap_ns, or lie that far apart when it is negative
  task automatic joint_pulse(real overlap_ns, bit core_first);
    real core_low;
    real fabric_low;
    real core_start;
    real fabric_start;
    core_low = 16.0 * core_period;
    fabric_low = 8.0 * fabric_period;
    core_start = core_first ? 0.0 : fabric_low - overlap_ns;
    fabric_start = core_first ? core_low - overlap_ns : 0.0;
    #(random_range(1, 999) / 1000.0);
    fork
      begin
        #(core_start);
        core_rst_n = 1'b0;
        #(core_low);
        core_rst_n = 1'b1;
      end
      begin
        #(fabric_start);
        fabric_rst_n = 1'b0;
        #(fabric_low);
        fabric_rst_n = 1'b1;
      end
    join
  endtask

  task automatic check_after_joint(string when);
    int id;
    logic [31:0] value;

    // nothing is left in the core, so BUSY never shows from the first access on
    for (int i = 0; i < 24; i++) begin
      ahb.read(REG_STATUS, value);
      check(!value[0], {"STATUS.BUSY set with no tile in the core ", when});
    end
    check_defaults(when);
    ahb.read_check(REG_STATUS, 0, 32'h7, {" STATUS ", when});
    ahb.read_check(REG_IRQ_STATUS, 0, 32'hFFFF_FFFF, {" IRQ_STATUS ", when});
    ahb.read_check(REG_TILE_COUNT, 0, 32'hFFFF_FFFF, {" TILE_COUNT ", when});
    check(irq === 1'b0, {"irq high ", when});

    // the configuration is cleared, so no tile is taken until one is written
    id = send_tile(random_tile({"held_", when}, random_range(1, 60)));
    core_cycles(300);
    check(!tiles[id].started, {"a tile was taken with no configuration ", when});
    configure(random_config(), 1'b1);
    wait_tile_done(id, 20000);
    check(tiles[id].completed, {"tile after the joint reset did not complete ", when});
  endtask

  task automatic test_joint_reset();
    // power-up from the start state itself, at the minimum overlap
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    #(random_range(0, 5000) / 1000.0);
    joint_pulse(16.0, random_percent(50));
    config_floor = config_history.size();
    check_after_joint("after power-up");

    // from random points of traffic
    for (int step = 0; step < 4; step++) begin
      point_sink.ready_percent = random_range(50, 100);
      source.gap_percent = random_range(0, 30);
      for (int t = 0; t < 3; t++)
        void'(send_tile(clustered_tile($sformatf("traffic%0d_%0d", step, t), random_range(50, 700), 200)));
      ahb.write(REG_SHIFT, random_range(0, 4));
      core_cycles(random_range(10, 3000));
      fork
        joint_pulse(16.0, random_percent(50));
      join_none
      #(1.0);
      source.flush();
      #(30.0);
      // the source is reset too, and only the tiles taken before are dropped
      foreach (tiles[i])
        if (!tiles[i].completed && !tiles[i].dropped)
          tiles[i].dropped = 1'b1;
      config_floor = config_history.size();
      #(60.0);
      point_sink.ready_percent = 100;
      source.gap_percent = 0;
      check_after_joint($sformatf("after joint reset %0d", step));
    end

    // shorter overlaps are either joint or two resets alone, never half of each
    for (int step = -12; step < 16; step++) begin
      real overlap;
      int id;
      int held;
      logic [31:0] value;
      overlap = step;
      wait_tiles(20000);
      core_cycles(150);
      clear_interrupts();
      id = send_tile(random_tile($sformatf("overlap_victim%0d", step), random_range(100, 400)));
      while (!tiles[id].input_done)
        @(posedge core_clk);
      core_cycles(random_range(0, 200));
      joint_pulse(overlap, step & 1);
      #(40.0);
      check(tiles[id].dropped || tiles[id].completed, "tile in flight neither dropped nor finished");
      core_cycles(100);
      ahb.read_check(REG_IRQ_STATUS, 0, 32'hFFFF_FFFF, $sformatf(" (no interrupt, overlap %0d ns)", step));
      check(irq === 1'b0, "irq after a short reset overlap");
      check_defaults($sformatf("overlap %0d ns", step));
      ahb.read_check(REG_TILE_COUNT, 0, 32'hFFFF_FFFF, $sformatf(" (TILE_COUNT, overlap %0d ns)", step));

      // the core either kept its configuration or lost it whole
      held = send_tile(random_tile($sformatf("overlap_probe%0d", step), random_range(1, 50)));
      core_cycles(300);
      if (!tiles[held].started)
        $display("overlap %0d ns acted as a joint reset", step);
      configure(random_config(), 1'b1);
      wait_tile_done(held, 20000);
      void'(send_tile(random_tile($sformatf("overlap_after%0d", step), random_range(1, 50))));
      wait_tiles(20000);
      expect_statistics();
      expect_status(REG_IRQ_STATUS, 1, 32'h3, " (TILE_DONE after the overlap case)");
    end

    // a lone configuration write from the first fabric cycles after a joint reset still arrives
    for (int step = 0; step < 10; step++) begin
      int id;
      int access;
      bit error;
      logic [31:0] value;
      wait_tiles(20000);
      core_cycles(50);
      fork
        joint_pulse(16.0, step & 1);
      join_none
      @(negedge fabric_rst_n);
      @(posedge fabric_rst_n);
      config_floor = config_history.size();
      #((step / 2) * fabric_period);
      access = ahb.post_write(REG_CTRL, 32'h1);
      ahb.wait_done(access, error, value);
      check(!error, "CTRL write after a joint reset got ERROR");
      confirm_config();
      id = send_tile(random_tile($sformatf("write_after_joint%0d", step), random_range(20, 200), 0, 4095));
      wait_tile_done(id, 8000);
      if (!tiles[id].completed || tiles[id].chosen != history_last()) begin
        fail($sformatf("CTRL written %0d fabric cycles after a joint reset did not reach the core", step / 2));
        return;
      end
    end
  endtask

  // every register, responses, errors and the interrupt

  task automatic test_ahb();
    logic [31:0] value;
    bit error;
    int write_access;
    int read_access;
    int id;
    power_up();

    // reset values
    check_defaults("after power-up");
    ahb.read_check(REG_STATUS, 0, 32'hFFFF_FFFF, " (STATUS after power-up)");
    ahb.read_check(REG_TILE_COUNT, 0, 32'hFFFF_FFFF, " (TILE_COUNT)");
    ahb.read_check(REG_POINT_COUNT, 0, 32'hFFFF_FFFF, " (POINT_COUNT)");
    ahb.read_check(REG_LAST_CYCLES, 0, 32'hFFFF_FFFF, " (LAST_CYCLES)");
    ahb.read_check(REG_IRQ_STATUS, 0, 32'hFFFF_FFFF, " (IRQ_STATUS)");

    // writable fields and unused bits
    ahb.write(REG_ORIGIN_X, 32'hFFFF_8123);
    ahb.write(REG_ORIGIN_Y, 32'h1234_7FFE);
    ahb.write(REG_ORIGIN_Z, 32'hA5A5_0001);
    ahb.write(REG_SHIFT, 32'hFFFF_FFF7);
    ahb.write(REG_SKEW_SEED, 32'hDEAD_BEEF);
    ahb.write(REG_CTRL, 32'hFFFF_FFFE);
    ahb.read_check(REG_ORIGIN_X, 32'h8123);
    ahb.read_check(REG_ORIGIN_Y, 32'h7FFE);
    ahb.read_check(REG_ORIGIN_Z, 32'h0001);
    ahb.read_check(REG_SHIFT, 32'h7);
    ahb.read_check(REG_SKEW_SEED, 32'hBEEF);
    ahb.read_check(REG_CTRL, 32'h2);

    // read-only registers ignore writes
    ahb.write(REG_STATUS, 32'hFFFF_FFFF);
    ahb.write(REG_TILE_COUNT, 32'hFFFF_FFFF);
    ahb.write(REG_POINT_COUNT, 32'hFFFF_FFFF);
    ahb.write(REG_LAST_CYCLES, 32'hFFFF_FFFF);
    ahb.write(REG_ID, 32'h0);
    ahb.write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    ahb.write(REG_COMMAND, 32'hFFFF_FFFE);
    ahb.read_check(REG_ID, ID_VALUE);
    ahb.read_check(REG_TILE_COUNT, 0);
    ahb.read_check(REG_POINT_COUNT, 0);
    ahb.read_check(REG_LAST_CYCLES, 0);
    ahb.read_check(REG_IRQ_STATUS, 0);
    ahb.read_check(REG_COMMAND, 0);

    // a read right behind a write to the same register returns the new value
    for (int i = 0; i < 24; i++) begin
      logic [11:0] address;
      logic [31:0] data;
      logic [31:0] mask;
      case (random_range(0, 5))
        0: begin address = REG_ORIGIN_X; mask = 32'hFFFF; end
        1: begin address = REG_ORIGIN_Y; mask = 32'hFFFF; end
        2: begin address = REG_ORIGIN_Z; mask = 32'hFFFF; end
        3: begin address = REG_SHIFT; mask = 32'hF; end
        4: begin address = REG_SKEW_SEED; mask = 32'hFFFF; end
        default: begin address = REG_CTRL; mask = 32'h3; end
      endcase
      data = random_word();
      write_access = ahb.post_write(address, data);
      read_access = ahb.post_read(address);
      ahb.wait_done(write_access, error, value);
      ahb.wait_done(read_access, error, value);
      check(value == (data & mask), $sformatf("read after write of %h: %h, expected %h", address, value, data & mask));
    end

    // errors: sizes, alignment and unmapped addresses, each followed at once by a legal access
    ahb.write(REG_ORIGIN_X, 32'h0000_1111);
    for (int i = 0; i < 14; i++) begin
      logic [11:0] address;
      logic [2:0] size;
      int bad;
      address = REG_ORIGIN_X;
      size = 3'b010;
      case (i)
        0: size = 3'b000;
        1: size = 3'b001;
        2: size = 3'b011;
        3: address = REG_ORIGIN_X + 1;
        4: address = REG_ORIGIN_X + 2;
        5: address = REG_ORIGIN_X + 3;
        6: address = 12'h034;
        7: address = 12'h038;
        8: address = 12'h100;
        9: address = 12'h800;
        10: address = 12'hFFC;
        11: begin address = REG_ORIGIN_X + 1; size = 3'b000; end
        12: size = 3'b100;
        default: address = 12'h040;
      endcase
      bad = ahb.post(1, random_percent(50), address, 32'hFFFF_FFFF, size);
      read_access = ahb.post_read(REG_ORIGIN_X);
      ahb.wait_done(bad, error, value);
      check(error, $sformatf("access to %h size %0d was not answered with ERROR", address, size));
      ahb.wait_done(read_access, error, value);
      check(!error && value == 32'h1111, $sformatf("read after an error: %h error %b", value, error));
    end

    // idle transfers with the slave selected, and another slave's wait states
    for (int i = 0; i < 8; i++) begin
      int other;
      void'(ahb.post(1, 1'b1, REG_ORIGIN_Z, 32'h5555, 3'b010, 2'b00));
      other = ahb.post(2, random_percent(50), REG_ORIGIN_Z, 32'h6666, 3'b010, 2'b10, random_range(0, 4));
      write_access = ahb.post_write(REG_ORIGIN_Z, {16'd0, 16'(i)});
      read_access = ahb.post_read(REG_ORIGIN_Z);
      ahb.wait_done(other, error, value);
      ahb.wait_done(write_access, error, value);
      ahb.wait_done(read_access, error, value);
      check(value == i, $sformatf("ORIGIN_Z after idle and other-slave transfers: %h, expected %h", value, i));
    end

    // CONFIG_PENDING rises with a write and falls with the acknowledge
    ahb.write(REG_ORIGIN_Y, 32'h0042);
    begin
      bit seen;
      seen = 1'b0;
      for (int i = 0; i < 4; i++) begin
        ahb.read(REG_STATUS, value);
        seen = seen | value[1];
      end
      check(seen, "STATUS.CONFIG_PENDING never set in the four reads after a configuration write");
    end
    configure(make_config(-4096, -4096, -4096, 2, 16'h7777), 1'b1);

    // the interrupt comes after the status registers show the tile
    id = send_tile(random_tile("irq_tile", 40, -4096, 4095));
    begin
      int waited;
      waited = 0;
      while (irq !== 1'b1 && waited < 20000) begin
        @(posedge fabric_clk);
        waited++;
      end
      check(irq === 1'b1, "irq never rose for the first tile");
    end
    read_access = ahb.post_read(REG_TILE_COUNT);
    ahb.wait_done(read_access, error, value);
    check(value == 1, $sformatf("TILE_COUNT %0d when irq rose, expected 1", value));
    check(tiles[id].completed, "irq rose before the tile left both outputs");
    ahb.read_check(REG_POINT_COUNT, 40, 32'hFFFF_FFFF, " (POINT_COUNT at irq)");
    expect_last_cycles(id);
    ahb.read_check(REG_IRQ_STATUS, 1, 32'hFFFF_FFFF, " (TILE_DONE)");

    // write one to clear, zero does nothing
    ahb.write(REG_IRQ_STATUS, 32'h0);
    ahb.read_check(REG_IRQ_STATUS, 1, 32'hFFFF_FFFF, " (after writing zero)");
    check(irq === 1'b1, "irq fell on a write of zero");
    ahb.write(REG_IRQ_STATUS, 32'h2);
    ahb.read_check(REG_IRQ_STATUS, 1, 32'hFFFF_FFFF, " (after clearing only OVERRUN)");
    ahb.write(REG_IRQ_STATUS, 32'h1);
    ahb.read_check(REG_IRQ_STATUS, 0, 32'hFFFF_FFFF, " (after clearing TILE_DONE)");
    fabric_cycles(2);
    check(irq === 1'b0, "irq still high after TILE_DONE was cleared");

    // with IRQ_ENABLE off the status is set but irq stays low
    ahb.write(REG_CTRL, 32'h1);
    confirm_config();
    id = send_tile(random_tile("quiet_tile", 1024, -4096, 4095));
    fabric_cycles(300);
    ahb.read_check(REG_STATUS, 1, 32'h1, " (BUSY during a tile)");
    wait_tile_done(id);
    expect_status(REG_IRQ_STATUS, 1, 32'hFFFF_FFFF, " (TILE_DONE with IRQ_ENABLE off)");
    fabric_cycles(4);
    check(irq === 1'b0, "irq high with IRQ_ENABLE off");
    ahb.write(REG_CTRL, 32'h3);
    fabric_cycles(3);
    check(irq === 1'b1, "irq low after IRQ_ENABLE was set with TILE_DONE pending");
    ahb.write(REG_CTRL, 32'h1);
    fabric_cycles(3);
    check(irq === 1'b0, "irq high after IRQ_ENABLE was cleared");
    expect_status(REG_STATUS, 0, 32'h3, " (idle after the tile)");
    expect_statistics();
    expect_last_cycles(id);

    // clear the statistics
    ahb.write(REG_COMMAND, 32'h1);
    ahb.read_check(REG_COMMAND, 0);
    expect_status(REG_TILE_COUNT, 0, 32'hFFFF_FFFF, " (after COMMAND clear)");
    scoreboard.statistics_tiles = 0;
    scoreboard.statistics_points = 0;
    ahb.read_check(REG_POINT_COUNT, 0, 32'hFFFF_FFFF, " (after COMMAND clear)");
    ahb.read_check(REG_LAST_CYCLES, 0, 32'hFFFF_FFFF, " (after COMMAND clear)");
    id = send_tile(random_tile("after_clear", 17, -4096, 4095));
    wait_tile_done(id);
    expect_statistics();
  endtask

  // configuration writes every cycle and during tiles

  task automatic test_config();
    int id;
    int next;
    power_up();
    configure(make_config(-2000, -2000, -2000, 2, 16'h0101));

    // writes on every fabric cycle while tiles stream
    for (int t = 0; t < 10; t++)
      void'(send_tile(random_tile($sformatf("busy_config%0d", t), random_range(40, 300), -2500, 2500)));
    for (int i = 0; i < 400; i++) begin
      logic [31:0] data;
      data = random_word();
      case (random_range(0, 5))
        0: void'(ahb.post_write(REG_ORIGIN_X, {16'd0, 16'(random_range(-2500, 0))}));
        1: void'(ahb.post_write(REG_ORIGIN_Y, {16'd0, 16'(random_range(-2500, 0))}));
        2: void'(ahb.post_write(REG_ORIGIN_Z, {16'd0, 16'(random_range(-2500, 0))}));
        3: void'(ahb.post_write(REG_SHIFT, random_range(0, 4)));
        4: void'(ahb.post_write(REG_SKEW_SEED, data));
        default: void'(ahb.post_write(REG_CTRL, {30'd0, data[1], 1'b1}));
      endcase
    end
    ahb.wait_all();
    confirm_config();
    wait_tiles(100000);

    // a write during a long ingest applies from the next tile on
    for (int step = 0; step < 4; step++) begin
      config_t settings;
      source.gap_percent = 60;
      id = send_tile(random_tile($sformatf("long_ingest%0d", step), 600, -2500, 2500));
      next = send_tile(random_tile($sformatf("next_tile%0d", step), 100, -2500, 2500));
      wait_started(id);
      settings = random_config();
      settings.origin_x = random_range(-2500, 0);
      settings.origin_y = random_range(-2500, 0);
      settings.origin_z = random_range(-2500, 0);
      settings.shift = random_range(0, 3);
      configure(settings);
      check(!tiles[id].input_done, "the long tile finished its ingest before the configuration was confirmed");
      source.gap_percent = 0;
      wait_tiles(40000);
      check(tiles[id].chosen < tiles[next].chosen, $sformatf("tiles around a configuration change used %0d and %0d",
                                                             tiles[id].chosen, tiles[next].chosen));
    end

    // ENABLE low stops input at the next tile boundary
    source.gap_percent = 50;
    id = send_tile(random_tile("last_enabled", 800, -2500, 2500));
    next = send_tile(random_tile("disabled", 50, -2500, 2500));
    wait_started(id);
    ahb.write(REG_CTRL, 32'h0);
    confirm_config();
    check(!tiles[id].input_done, "the enabled tile finished its ingest before ENABLE fell");
    while (!tiles[id].input_done)
      @(posedge core_clk);
    core_cycles(1500);
    check(!tiles[next].started, "a tile was taken after ENABLE fell");
    ahb.write(REG_CTRL, 32'h1);
    confirm_config();
    source.gap_percent = 0;
    wait_tiles(40000);
    check(tiles[next].completed, "the tile after ENABLE rose again did not complete");
    expect_statistics();
  endtask

  // random mixes of tiles, configurations, backpressure and core resets

  task automatic test_random();
    power_up();
    configure(make_config(0, 0, 0, 0, random_word()), 1'b1);
    for (int t = 0; t < 24; t++) begin
      int size;
      tile_t tile;
      size = random_percent(30) ? random_range(1, 40) : random_range(1, 1024);
      case (random_range(0, 4))
        0: tile = random_tile($sformatf("random%0d", t), size);
        1: tile = clustered_tile($sformatf("clustered%0d", t), size, random_range(10, 3000));
        2: tile = lidar_tile($sformatf("lidar%0d", t), size, t);
        3: tile = duplicates_tile($sformatf("duplicates%0d", t), size);
        default: tile = code_bits_tile($sformatf("code_bits%0d", t), size, random_range(0, 14));
      endcase
      source.gap_percent = random_range(0, 40);
      point_sink.ready_percent = random_range(30, 100);
      node_sink.ready_percent = random_range(30, 100);
      void'(send_tile(tile));
      if (random_percent(20)) begin
        wait_tiles(40000);
        if (random_percent(50))
          configure(random_config(), 1'b1);
        else
          configure(make_config(0, 0, 0, 0, random_word()), 1'b1);
      end else if (random_percent(10)) begin
        core_cycles(random_range(10, 3000));
        pulse_core_reset(random_range(16, 40));
      end
    end
    wait_tiles(150000);
    point_sink.ready_percent = 100;
    node_sink.ready_percent = 100;
    core_cycles(100);
    expect_statistics();

    // four of the reference model's lidar cases per seed
    for (int k = 0; k < 4; k++)
      run_case($sformatf("lidar_%0d", (k + 4 * (seed - 1)) % 8));
  endtask

  // run selection

  initial begin
    wait (bench_ready);
    if (test_name == "workload") begin
      test_workload();
      finish_test();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "sizes") begin
      test_sizes();
      finish_test();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "structured") begin
      test_structured();
      finish_test();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "backpressure") begin
      test_backpressure();
      finish_test();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "idle") begin
      test_idle();
      finish_test();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "core_reset") begin
      test_core_reset();
      finish_test();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "fabric_reset") begin
      test_fabric_reset();
      finish_test();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "joint_reset") begin
      test_joint_reset();
      finish_test();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "ahb") begin
      test_ahb();
      finish_test();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "config") begin
      test_config();
      finish_test();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "random") begin
      test_random();
      finish_test();
    end
  end

  initial begin
    string known[$] = '{"workload", "sizes", "structured", "backpressure", "idle", "core_reset", "fabric_reset",
                        "joint_reset", "ahb", "config", "random"};
    bit found;
    wait (bench_ready);
    found = 1'b0;
    foreach (known[i])
      if (known[i] == test_name)
        found = 1'b1;
    if (!found) begin
      fail({"unknown test ", test_name});
      finish_test();
    end
  end
