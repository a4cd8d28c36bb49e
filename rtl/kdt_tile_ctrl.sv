module kdt_tile_ctrl
  import kdt_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         joint_clear,

  // configuration shadows and command
  input  logic                         cfg_enable,
  input  logic [15:0]                  cfg_seed,
  input  logic                         cfg_loaded,
  output logic                         cfg_apply_ok,
  input  logic                         clear_stats,

  // input port
  input  logic                         pt_in_valid,
  input  logic                         pt_in_ready,

  // ingest
  input  logic                         ingest_inside,
  input  logic                         ingest_busy,
  input  logic                         ingest_tile_start,
  input  logic                         ingest_tile_done,
  input  logic [POINT_COUNT_WIDTH-1:0] ingest_tile_points,
  input  logic                         ingest_overrun,
  output logic                         slot_free,
  output logic                         ingest_set,
  output mask_t                        ingest_mask0,
  output mask_t                        ingest_mask1,
  output logic                         ingest_clock_enable,
  output logic                         ingest_clock_enable_next,

  // scatter
  output logic                         pass_start,
  output logic [2:0]                   pass_index,
  output logic                         emit_start,
  output logic                         source_set,
  output logic [POINT_COUNT_WIDTH-1:0] sort_points,
  output mask_t                        main_mask0,
  output mask_t                        main_mask1,
  output logic                         prefix_start,
  output logic                         prefix_set,
  output logic [1:0]                   clear_counts,
  input  logic                         histogram_ready,
  input  logic                         pass_done,
  input  logic                         prefix_done,
  input  logic                         read_busy,

  // emitter
  input  logic                         emitter_done,
  input  logic                         emitter_busy,
  input  logic                         pt_out_valid,
  input  logic                         node_out_valid,

  // clock gate enables
  output logic                         root_clock_enable,
  output logic                         emitter_clock_enable,
  output logic [1:0]                   bank_clock_enable,

  // statistics and events
  output logic                         busy,
  output logic [15:0]                  tiles,
  output logic [31:0]                  points,
  output logic [15:0]                  last_cycles,
  output logic                         tile_done_event,
  output logic                         overrun_event
);

  localparam logic [2:0] IDLE_CYCLES = 3'd7;

  function automatic logic [15:0] lfsr_step(input logic [15:0] state);
    return (state >> 1) ^ (state[0] ? 16'hB400 : 16'h0000);
  endfunction

  function automatic mask_t parity_mask(input mask_t prefix);
    return prefix ^ (prefix << 1);
  endfunction

  function automatic logic [15:0] saturating_increment(input logic [15:0] value);
    return (value == 16'hFFFF) ? value : value + 16'd1;
  endfunction

  // skew sequence
  logic [15:0] lfsr;
  logic [15:0] lfsr_base;
  logic [15:0] lfsr_stepped;

  assign lfsr_base = cfg_loaded ? cfg_seed : lfsr;
  assign lfsr_stepped = lfsr_step(lfsr_base);

  always_ff @(posedge clk) begin
    if (rst) begin
      lfsr <= cfg_seed;
    end
    else if (ingest_tile_start) begin
      lfsr <= lfsr_stepped;
    end
    else begin
      lfsr <= lfsr_base;
    end
  end

  always_ff @(posedge clk) begin
    if (ingest_tile_start) begin
      ingest_mask0 <= parity_mask(lfsr_stepped[7:0]);
      ingest_mask1 <= parity_mask(lfsr_stepped[15:8] & ~lfsr_stepped[7:0]);
    end
  end

  // tile schedule
  logic       pending;
  logic       sorting;
  logic       emitting;
  logic       pass_running;
  logic       prefix_complete;
  logic       prefix_issued;
  logic       main_set;
  logic       sort_go;
  logic       launch;
  logic       next_prefix;
  logic       last_pass;
  logic [POINT_COUNT_WIDTH-1:0] pending_points;

  assign sort_go = pending & ~sorting & ~emitting & ~emitter_busy & ~read_busy;
  assign launch = sorting & ~pass_running & prefix_complete;
  assign last_pass = pass_index == 3'(LAST_PASS);
  assign next_prefix = pass_running & histogram_ready & ~prefix_issued & ~last_pass;
  assign slot_free = ~pending & ~sorting;
  assign source_set = sorting ? main_set ^ pass_index[0] : main_set;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      sorting <= 1'b0;
      emitting <= 1'b0;
      pass_running <= 1'b0;
      prefix_complete <= 1'b0;
      prefix_issued <= 1'b0;
      pass_start <= 1'b0;
      emit_start <= 1'b0;
      prefix_start <= 1'b0;
      prefix_set <= 1'b0;
      clear_counts <= 2'b00;
      ingest_set <= 1'b0;
      main_set <= 1'b0;
      pass_index <= 3'd0;
    end
    else begin
      pass_start <= launch;
      emit_start <= pass_done & last_pass;
      prefix_start <= sort_go | next_prefix;
      prefix_set <= ~sort_go & ~pass_index[0];
      clear_counts[0] <= next_prefix & ~pass_index[0];
      clear_counts[1] <= sort_go | (next_prefix & pass_index[0]);

      if (ingest_tile_done) begin
        pending <= 1'b1;
      end
      else if (sort_go) begin
        pending <= 1'b0;
      end

      if (sort_go) begin
        sorting <= 1'b1;
        main_set <= ingest_set;
        ingest_set <= ~ingest_set;
        pass_index <= 3'd0;
      end
      else if (pass_done & last_pass) begin
        sorting <= 1'b0;
      end
      else if (pass_done) begin
        pass_index <= pass_index + 3'd1;
      end

      if (launch) begin
        pass_running <= 1'b1;
      end
      else if (pass_done) begin
        pass_running <= 1'b0;
      end

      if (launch) begin
        prefix_complete <= 1'b0;
      end
      else if (prefix_done) begin
        prefix_complete <= 1'b1;
      end

      if (launch) begin
        prefix_issued <= 1'b0;
      end
      else if (next_prefix) begin
        prefix_issued <= 1'b1;
      end

      if (pass_done & last_pass) begin
        emitting <= 1'b1;
      end
      else if (emitter_done) begin
        emitting <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ingest_tile_done) begin
      pending_points <= ingest_tile_points;
    end
    if (sort_go) begin
      sort_points <= pending_points;
      main_mask0 <= ingest_mask0;
      main_mask1 <= ingest_mask1;
    end
  end

  // tile cycle counts, from the first accepted beat to the last accepted output
  logic        first_accept;
  logic [15:0] ingest_cycles;
  logic [15:0] main_cycles;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_accept <= 1'b0;
    end
    else begin
      first_accept <= pt_in_valid & pt_in_ready & ~ingest_inside;
    end
  end

  always_ff @(posedge clk) begin
    if (first_accept) begin
      ingest_cycles <= 16'd1;
    end
    else begin
      ingest_cycles <= saturating_increment(ingest_cycles);
    end
    if (sort_go) begin
      main_cycles <= saturating_increment(ingest_cycles);
    end
    else begin
      main_cycles <= saturating_increment(main_cycles);
    end
  end

  // statistics
  always_ff @(posedge clk) begin
    if (rst | clear_stats) begin
      tiles <= 16'd0;
      points <= 32'd0;
      last_cycles <= 16'd0;
    end
    else if (emitter_done) begin
      tiles <= tiles + 16'd1;
      points <= points + 32'(sort_points);
      last_cycles <= main_cycles;
    end
  end

  // The events load through the reset, so that a last output beat or a cutting input
  // beat taken at the last edge before it still reaches the crossing flags.
  always_ff @(posedge clk) begin
    tile_done_event <= emitter_done;
    overrun_event <= ingest_overrun;
  end

  assign busy = ingest_busy | pending | sorting | emitting | emitter_busy;
  assign cfg_apply_ok = ~ingest_busy;

  // root gate and idle
  logic       valid_sample;
  logic       wake;
  logic       work;
  logic [2:0] idle_count;
  logic       root_enable_next;

  always_ff @(posedge clk) begin
    valid_sample <= pt_in_valid;
  end

  assign wake = valid_sample & (cfg_enable | ingest_inside);
  assign work = wake | joint_clear | busy | read_busy | pt_out_valid | node_out_valid;
  assign root_enable_next = work | (idle_count != IDLE_CYCLES);
  assign ingest_clock_enable_next = root_enable_next & (joint_clear | ingest_busy | ingest_inside | (slot_free & cfg_enable));

  always_ff @(posedge clk) begin
    if (rst) begin
      idle_count <= 3'd0;
      root_clock_enable <= 1'b1;
      ingest_clock_enable <= 1'b1;
    end
    else begin
      idle_count <= work ? 3'd0 : idle_count + 3'(idle_count != IDLE_CYCLES);
      root_clock_enable <= root_enable_next;
      ingest_clock_enable <= ingest_clock_enable_next;
    end
  end

  // unit gates below the root
  assign emitter_clock_enable = emit_start | emitting | emitter_busy;
  assign bank_clock_enable[0] = sorting | (read_busy & ~source_set) | (ingest_busy & ~ingest_set);
  assign bank_clock_enable[1] = sorting | (read_busy & source_set) | (ingest_busy & ingest_set);

endmodule
