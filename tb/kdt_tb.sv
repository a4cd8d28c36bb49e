`timescale 1ns/1ps

module kdt_tb;
  import kdt_tb_pkg::*;
  import kdt_tb_tiles_pkg::*;

  logic         core_clk;
  logic         fabric_clk;
  logic         core_rst_n;
  logic         fabric_rst_n;

  logic         pt_in_valid;
  logic         pt_in_ready;
  logic [127:0] pt_in_data;
  logic [1:0]   pt_in_keep;
  logic         pt_in_last;
  logic         pt_out_valid;
  logic         pt_out_ready;
  logic [127:0] pt_out_data;
  logic [1:0]   pt_out_keep;
  logic         pt_out_last;
  logic         node_out_valid;
  logic         node_out_ready;
  logic [63:0]  node_out_data;
  logic         node_out_last;

  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         irq;

  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  int           beat_tile;
  logic         beat_first;

  assign scan_en = 1'b0;
  assign scan_in = 8'h00;

  kdtree_builder dut (
    .core_clk       (core_clk),
    .fabric_clk     (fabric_clk),
    .core_rst_n     (core_rst_n),
    .fabric_rst_n   (fabric_rst_n),
    .pt_in_valid    (pt_in_valid),
    .pt_in_ready    (pt_in_ready),
    .pt_in_data     (pt_in_data),
    .pt_in_keep     (pt_in_keep),
    .pt_in_last     (pt_in_last),
    .pt_out_valid   (pt_out_valid),
    .pt_out_ready   (pt_out_ready),
    .pt_out_data    (pt_out_data),
    .pt_out_keep    (pt_out_keep),
    .pt_out_last    (pt_out_last),
    .node_out_valid (node_out_valid),
    .node_out_ready (node_out_ready),
    .node_out_data  (node_out_data),
    .node_out_last  (node_out_last),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .irq            (irq),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  kdt_tb_ahb_master ahb (
    .clk       (fabric_clk),
    .rst_n     (fabric_rst_n),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hrdata    (ahb_hrdata),
    .hresp     (ahb_hresp)
  );

  kdt_tb_point_source source (
    .clk        (core_clk),
    .valid      (pt_in_valid),
    .ready      (pt_in_ready),
    .data       (pt_in_data),
    .keep       (pt_in_keep),
    .last       (pt_in_last),
    .beat_tile  (beat_tile),
    .beat_first (beat_first)
  );

  kdt_tb_stream_sink #(.WIDTH(131), .NAME("pt_out")) point_sink (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .valid (pt_out_valid),
    .data  ({pt_out_last, pt_out_keep, pt_out_data}),
    .ready (pt_out_ready)
  );

  kdt_tb_stream_sink #(.WIDTH(65), .NAME("node_out")) node_sink (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .valid (node_out_valid),
    .data  ({node_out_last, node_out_data}),
    .ready (node_out_ready)
  );

  kdt_tb_scoreboard scoreboard (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .pt_in_valid    (pt_in_valid),
    .pt_in_ready    (pt_in_ready),
    .pt_in_last     (pt_in_last),
    .beat_tile      (beat_tile),
    .beat_first     (beat_first),
    .pt_out_valid   (pt_out_valid),
    .pt_out_ready   (pt_out_ready),
    .pt_out_data    (pt_out_data),
    .pt_out_keep    (pt_out_keep),
    .pt_out_last    (pt_out_last),
    .node_out_valid (node_out_valid),
    .node_out_ready (node_out_ready),
    .node_out_data  (node_out_data),
    .node_out_last  (node_out_last)
  );

  // clocks, run selection and watchdog

  real core_period;
  real fabric_period;
  real fabric_phase;

  // a phase shift of the fabric clock is taken 10 ps per period, so every period stays within 0.4% of its value
  localparam int FABRIC_STRETCH_PS = 10;
  int fabric_shift_ps;
  string test_name;
  int unsigned seed;
  bit bench_ready;
  bit hold_phases_required;
  longint watchdog_ns;

  initial begin
    core_clk = 1'b0;
    fabric_clk = 1'b0;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0;
    if (!$value$plusargs("fabric_period_ns=%f", fabric_period))
      fabric_period = 2.5;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_seed(seed ^ test_name.len() * 32'h9E37);
    void'($value$plusargs("error_limit=%d", error_limit));
    fabric_phase = random_range(0, 999) * fabric_period / 1000.0;
    fabric_shift_ps = 0;
    $display("kdt_tb: test %s seed %0d core period %0.3f ns fabric period %0.3f ns", test_name, seed, core_period,
             fabric_period);
    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(fabric_phase);
        forever begin
          int stretch_ps;
          stretch_ps = fabric_shift_ps < FABRIC_STRETCH_PS ? fabric_shift_ps : FABRIC_STRETCH_PS;
          fabric_shift_ps -= stretch_ps;
          #(fabric_period / 2.0);
          fabric_clk = 1'b1;
          #(fabric_period / 2.0 + stretch_ps / 1000.0);
          fabric_clk = 1'b0;
        end
      end
    join_none
    watchdog_ns = 600000;
    bench_ready = 1'b1;
  end

  initial begin
    wait (bench_ready);
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s still running after %0d ns", test_name, watchdog_ns));
    $finish;
  end

  // common steps

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic fabric_cycles(int count);
    repeat (count) @(posedge fabric_clk);
  endtask

  // the simulator rounds $realtime to whole units when it is multiplied, so arithmetic takes it through a variable
  function automatic real now_ns();
    real now;
    now = $realtime;
    return now;
  endfunction

  // time from the last core_clk rising edge to now
  function automatic int core_lag_ps();
    longint now_ps;
    longint period_ps;
    now_ps = longint'(now_ns() * 1000.0);
    period_ps = longint'(core_period * 1000.0);
    return int'((now_ps - period_ps / 2) % period_ps);
  endfunction

  // shift the fabric clock until some of its rising edges come lag_ps after a core_clk edge, and stop on one
  task automatic align_fabric(int lag_ps);
    int period_ps;
    int fabric_ps;
    int shift_ps;
    period_ps = int'(core_period * 1000.0);
    fabric_ps = int'(fabric_period * 1000.0);
    @(posedge fabric_clk);
    shift_ps = period_ps;
    for (int n = 0; n < 10; n++) begin
      int candidate;
      candidate = ((lag_ps - core_lag_ps() - n * fabric_ps) % period_ps + period_ps) % period_ps;
      if (candidate < shift_ps)
        shift_ps = candidate;
    end
    fabric_shift_ps = shift_ps;
    while (fabric_shift_ps > 0)
      @(posedge fabric_clk);
    repeat (10) begin
      @(posedge fabric_clk);
      if (core_lag_ps() == lag_ps)
        return;
    end
    fail($sformatf("fabric_clk not aligned %0d ps after core_clk (lag %0d ps)", lag_ps, core_lag_ps()));
  endtask

  task automatic finish_test();
    report_hold_phases(hold_phases_required);
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
      $fatal(1, "%0d errors in test %s", error_count, test_name);
    end
  endtask

  task automatic power_up(real overlap_ns = 40.0);
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    #(overlap_ns);
    if (random_percent(50)) begin
      core_rst_n = 1'b1;
      #(random_range(0, 3000) / 1000.0);
      fabric_rst_n = 1'b1;
    end else begin
      fabric_rst_n = 1'b1;
      #(random_range(0, 3000) / 1000.0);
      core_rst_n = 1'b1;
    end
    #(40.0);
    fabric_cycles(2);
  endtask

  // a core reset pin pulse of a whole number of core periods, at a random phase
  task automatic pulse_core_reset(int cycles);
    #(random_range(1, 999) * core_period / 1000.0);
    core_rst_n = 1'b0;
    #(cycles * core_period);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_fabric_reset(int cycles);
    #(random_range(1, 999) * fabric_period / 1000.0);
    fabric_rst_n = 1'b0;
    #(cycles * fabric_period);
    fabric_rst_n = 1'b1;
  endtask

  function automatic config_t make_config(int origin_x, int origin_y, int origin_z, int shift, int skew_seed);
    config_t settings;
    settings.enable = 1'b1;
    settings.origin_x = origin_x[15:0];
    settings.origin_y = origin_y[15:0];
    settings.origin_z = origin_z[15:0];
    settings.shift = shift[3:0];
    settings.seed = skew_seed[15:0];
    return settings;
  endfunction

  function automatic config_t random_config();
    return make_config(random_range(-20000, 0), random_range(-20000, 0), random_range(-20000, 0), random_range(0, 5),
                       random_range(0, 65535));
  endfunction

  // wait for the core to acknowledge every configuration written so far
  task automatic confirm_config();
    int target;
    logic [31:0] status;
    int polls;
    target = history_last();
    fabric_cycles(4);
    polls = 0;
    do begin
      ahb.read(REG_STATUS, status);
      polls++;
    end while (status[1] && polls < 400);
    if (status[1])
      fail("STATUS.CONFIG_PENDING still set after 400 polls");
    if (target > config_confirmed)
      config_confirmed = target;
  endtask

  task automatic configure(config_t settings, bit irq_enable = 1'b0);
    ahb.write(REG_ORIGIN_X, {16'd0, settings.origin_x});
    ahb.write(REG_ORIGIN_Y, {16'd0, settings.origin_y});
    ahb.write(REG_ORIGIN_Z, {16'd0, settings.origin_z});
    ahb.write(REG_SHIFT, {28'd0, settings.shift});
    ahb.write(REG_SKEW_SEED, {16'd0, settings.seed});
    ahb.write(REG_CTRL, {30'd0, irq_enable, settings.enable});
    confirm_config();
  endtask

  function automatic int send_tile(tile_t tile);
    int id;
    id = scoreboard.add_tile(tile);
    source.add_tile(tile);
    return id;
  endfunction

  task automatic wait_tiles(int limit_cycles = 200000);
    int waited;
    waited = 0;
    while ((scoreboard.open_tiles() > 0 || source.tiles_waiting() > 0) && waited < limit_cycles) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit_cycles)
      fail($sformatf("%0d tiles still open and %0d input beats unsent after %0d cycles (%0d input beats taken, %0d/%0d output beats)",
                     scoreboard.open_tiles(), source.tiles_waiting(), limit_cycles, scoreboard.input_beats,
                     scoreboard.output_beats[0], scoreboard.output_beats[1]));
  endtask

  task automatic wait_tile_done(int id, int limit_cycles = 100000);
    int waited;
    waited = 0;
    while (!tiles[id].completed && !tiles[id].dropped && waited < limit_cycles) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit_cycles)
      fail($sformatf("tile %0d (%s) not done after %0d cycles (started %0b, input done %0b)", id, tiles[id].name,
                     limit_cycles, tiles[id].started, tiles[id].input_done));
  endtask

  task automatic wait_started(int id, int limit_cycles = 20000);
    int waited;
    waited = 0;
    while (!tiles[id].started && waited < limit_cycles) begin
      @(posedge core_clk);
      waited++;
    end
    if (!tiles[id].started)
      fail($sformatf("tile %0d (%s) not taken after %0d cycles", id, tiles[id].name, limit_cycles));
  endtask

  function automatic int completed_points();
    int total;
    total = 0;
    foreach (tiles[i])
      if (tiles[i].completed)
        total += tiles[i].point_count;
    return total;
  endfunction

  // poll a status register until it shows the value, since status crosses with latency
  task automatic expect_status(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF,
                               string what = "", int polls = 100);
    logic [31:0] value;
    int count;
    count = 0;
    do begin
      ahb.read(address, value);
      count++;
    end while ((value & mask) !== (expected & mask) && count < polls);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("register %h%s reads %h, expected %h (mask %h)", address, what, value, expected, mask));
  endtask

  // statistics count the tiles finished since the last core reset or clear
  task automatic expect_statistics();
    expect_status(REG_TILE_COUNT, scoreboard.statistics_tiles, 32'hFFFF_FFFF, " (TILE_COUNT)");
    ahb.read_check(REG_POINT_COUNT, scoreboard.statistics_points, 32'hFFFF_FFFF, " (POINT_COUNT)");
  endtask

  // LAST_CYCLES counts from the first accepted beat to the last accepted descriptor
  task automatic expect_last_cycles(int id);
    logic [31:0] value;
    longint expected;
    expected = tiles[id].last_descriptor_cycle - tiles[id].start_cycle;
    if (expected > 65535)
      expected = 65535;
    ahb.read(REG_LAST_CYCLES, value);
    if (value[31:16] != 0 || longint'(value) < expected - 1 || longint'(value) > expected + 1)
      fail($sformatf("LAST_CYCLES %0d, tile %0d took %0d cycles from first beat to last descriptor", value, id,
                     expected));
  endtask

  task automatic clear_interrupts();
    ahb.write(REG_IRQ_STATUS, 32'h3);
    ahb.read_check(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, " (after clearing)");
  endtask

  task automatic check_defaults(string when, logic [15:0] origin_x = 16'd0);
    ahb.read_check(REG_CTRL, 32'h0, 32'hFFFF_FFFF, {" CTRL ", when});
    ahb.read_check(REG_ORIGIN_X, {16'd0, origin_x}, 32'hFFFF_FFFF, {" ORIGIN_X ", when});
    ahb.read_check(REG_ORIGIN_Y, 32'h0, 32'hFFFF_FFFF, {" ORIGIN_Y ", when});
    ahb.read_check(REG_ORIGIN_Z, 32'h0, 32'hFFFF_FFFF, {" ORIGIN_Z ", when});
    ahb.read_check(REG_SHIFT, 32'h0, 32'hFFFF_FFFF, {" SHIFT ", when});
    ahb.read_check(REG_SKEW_SEED, 32'hACE1, 32'hFFFF_FFFF, {" SKEW_SEED ", when});
    ahb.read_check(REG_COMMAND, 32'h0, 32'hFFFF_FFFF, {" COMMAND ", when});
    ahb.read_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF, {" ID ", when});
  endtask

  function automatic tile_t named_tile(string name);
    case (name)
      "voxel_block":    return voxel_block_tile(name);
      "sorted":         return sorted_tile(name, 1024);
      "structured":     return structured_tile(name);
      "duplicates":     return duplicates_tile(name, 1024);
      "worst_emission": return worst_emission_tile(name);
      default:          return random_tile(name, 1024);
    endcase
  endfunction

  // directed cases from the reference model, checked against the bench's own reference first

  // a case file holds a comment line, then for most files a count and the values
  function automatic int read_hex_file(string path, output logic [63:0] words[$], input bit counted = 1'b1);
    logic [64:0] buffer [0:2047];
    int handle;
    int count;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    foreach (buffer[i])
      buffer[i] = {1'b1, 64'd0};
    $readmemh(path, buffer);
    words.delete();
    foreach (buffer[i]) begin
      if (buffer[i][64])
        break;
      words.push_back(buffer[i][63:0]);
    end
    if (counted) begin
      if (words.size() == 0 || words[0] != words.size() - 1) begin
        fail($sformatf("%s: count %0d with %0d values", path, words.size() > 0 ? words[0] : 0, words.size() - 1));
        return 0;
      end
      void'(words.pop_front());
    end
    return 1;
  endfunction

  function automatic tile_t load_case(string name);
    tile_t tile;
    logic [63:0] words[$];
    logic [63:0] settings_words[$];
    tile_result reference;
    if (!read_hex_file({"tests/cases/", name, ".points.hex"}, words))
      return null;
    tile = new({"case_", name});
    foreach (words[i])
      tile.add_point(words[i]);
    tile.has_file = 1'b1;
    tile.file_config = make_config(0, 0, 0, 0, 16'hACE1);
    if (read_hex_file({"tests/cases/", name, ".config.hex"}, settings_words, 1'b0) && settings_words.size() == 4) begin
      tile.file_config.origin_x = settings_words[0][15:0];
      tile.file_config.origin_y = settings_words[1][15:0];
      tile.file_config.origin_z = settings_words[2][15:0];
      tile.file_config.shift = settings_words[3][3:0];
    end else begin
      fail({"case ", name, ": config.hex missing or not four values"});
    end
    if (!read_hex_file({"tests/cases/", name, ".sorted.hex"}, words))
      fail({"case ", name, ": no sorted.hex"});
    tile.file_records = words;
    if (!read_hex_file({"tests/cases/", name, ".desc.hex"}, words))
      fail({"case ", name, ": no desc.hex"});
    tile.file_descriptors = words;
    reference = build_result(tile.points, tile.point_count, tile.file_config);
    if (reference.records.size() != tile.file_records.size())
      fail($sformatf("case %s: the file holds %0d sorted records, the bench reference %0d", name,
                     tile.file_records.size(), reference.records.size()));
    else
      foreach (reference.records[i])
        if (reference.records[i] !== tile.file_records[i]) begin
          fail($sformatf("case %s: sorted record %0d is %h in the file, %h in the bench reference", name, i,
                         tile.file_records[i], reference.records[i]));
          break;
        end
    if (reference.descriptors.size() != tile.file_descriptors.size())
      fail($sformatf("case %s: the file holds %0d descriptors, the bench reference %0d", name,
                     tile.file_descriptors.size(), reference.descriptors.size()));
    else
      foreach (reference.descriptors[i])
        if (reference.descriptors[i] !== tile.file_descriptors[i]) begin
          fail($sformatf("case %s: descriptor %0d is %h in the file, %h in the bench reference", name, i,
                         tile.file_descriptors[i], reference.descriptors[i]));
          break;
        end
    return tile;
  endfunction

  // a finished case must reproduce its files exactly
  task automatic check_case_output(int id);
    tile_t tile;
    tile = tiles[id];
    if (!tile.completed || !tile.has_file || tile.candidates.size() == 0)
      return;
    if (tile.candidates[0].records != tile.file_records)
      fail($sformatf("%s: output records differ from the file", tile.name));
    if (tile.candidates[0].descriptors != tile.file_descriptors)
      fail($sformatf("%s: output descriptors differ from the file", tile.name));
  endtask

  task automatic run_case(string name, bit figure = 1'b0);
    tile_t tile;
    int id;
    tile = load_case(name);
    if (tile == null) begin
      fail({"case ", name, " not found in tests/cases"});
      return;
    end
    configure(tile.file_config);
    id = send_tile(tile);
    wait_tile_done(id, 60000);
    check(tiles[id].completed, {"case ", name, " did not complete"});
    check_case_output(id);
    if (figure && tiles[id].completed) begin
      $display("FIGURE %s_cycles %0d", name, tiles[id].last_descriptor_cycle - tiles[id].start_cycle);
      expect_statistics();
      expect_last_cycles(id);
    end
  endtask

  `include "kdt_tb_tests.svh"

endmodule
