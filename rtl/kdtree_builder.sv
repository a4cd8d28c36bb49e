module kdtree_builder
  import kdt_pkg::*;
(
  input  logic         core_clk,
  input  logic         fabric_clk,
  input  logic         core_rst_n,
  input  logic         fabric_rst_n,

  // point input, west
  input  logic         pt_in_valid,
  output logic         pt_in_ready,
  input  logic [127:0] pt_in_data,
  input  logic [1:0]   pt_in_keep,
  input  logic         pt_in_last,

  // sorted points, east
  output logic         pt_out_valid,
  input  logic         pt_out_ready,
  output logic [127:0] pt_out_data,
  output logic [1:0]   pt_out_keep,
  output logic         pt_out_last,

  // descriptors, east
  output logic         node_out_valid,
  input  logic         node_out_ready,
  output logic [63:0]  node_out_data,
  output logic         node_out_last,

  // registers, south
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,
  output logic         irq,

  // scan
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // chains are stitched after placement
  assign scan_out = 8'd0;

  // resets
  logic core_rst;
  logic core_stop;
  logic fabric_rst;

  kdt_reset_sync #(
    .PORT_STAGE (1'b1)
  ) core_reset (
    .clk       (core_clk),
    .rst_n_pin (core_rst_n),
    .rst       (core_rst),
    .stop      (core_stop)
  );

  kdt_reset_sync fabric_reset (
    .clk       (fabric_clk),
    .rst_n_pin (fabric_rst_n),
    .rst       (fabric_rst),
    .stop      ()
  );

  // registers and crossings
  logic        f_cfg_enable;
  logic [15:0] f_cfg_origin_x;
  logic [15:0] f_cfg_origin_y;
  logic [15:0] f_cfg_origin_z;
  logic [3:0]  f_cfg_shift;
  logic [15:0] f_cfg_seed;
  logic        f_cfg_written;
  logic        f_cmd_clear;
  logic        f_cfg_pending;
  logic        f_core_in_reset;
  logic        f_status_load;
  logic        f_status_busy;
  logic [15:0] f_status_tiles;
  logic [31:0] f_status_points;
  logic [15:0] f_status_last_cycles;
  logic        f_status_done;
  logic        f_status_overrun;
  logic        c_cfg_enable;
  logic [15:0] c_cfg_origin_x;
  logic [15:0] c_cfg_origin_y;
  logic [15:0] c_cfg_origin_z;
  logic [3:0]  c_cfg_shift;
  logic [15:0] c_cfg_seed;
  logic        c_cfg_apply_ok;
  logic        c_cfg_loaded;
  logic        c_clear_stats;
  logic        c_joint_clear;
  logic        c_busy;
  logic [15:0] c_tiles;
  logic [31:0] c_points;
  logic [15:0] c_last_cycles;
  logic        c_tile_done;
  logic        c_overrun;

  kdt_regs regs (
    .clk                (fabric_clk),
    .rst                (fabric_rst),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hresp          (ahb_hresp),
    .irq                (irq),
    .cfg_enable         (f_cfg_enable),
    .cfg_origin_x       (f_cfg_origin_x),
    .cfg_origin_y       (f_cfg_origin_y),
    .cfg_origin_z       (f_cfg_origin_z),
    .cfg_shift          (f_cfg_shift),
    .cfg_seed           (f_cfg_seed),
    .cfg_written        (f_cfg_written),
    .cmd_clear          (f_cmd_clear),
    .cfg_pending        (f_cfg_pending),
    .core_in_reset      (f_core_in_reset),
    .status_load        (f_status_load),
    .status_busy        (f_status_busy),
    .status_tiles       (f_status_tiles),
    .status_points      (f_status_points),
    .status_last_cycles (f_status_last_cycles),
    .status_done        (f_status_done),
    .status_overrun     (f_status_overrun)
  );

  kdt_cdc cdc (
    .core_clk             (core_clk),
    .core_rst             (core_rst),
    .fabric_clk           (fabric_clk),
    .fabric_rst           (fabric_rst),
    .f_cfg_enable         (f_cfg_enable),
    .f_cfg_origin_x       (f_cfg_origin_x),
    .f_cfg_origin_y       (f_cfg_origin_y),
    .f_cfg_origin_z       (f_cfg_origin_z),
    .f_cfg_shift          (f_cfg_shift),
    .f_cfg_seed           (f_cfg_seed),
    .f_cfg_written        (f_cfg_written),
    .f_cmd_clear          (f_cmd_clear),
    .f_cfg_pending        (f_cfg_pending),
    .f_core_in_reset      (f_core_in_reset),
    .f_status_load        (f_status_load),
    .f_status_busy        (f_status_busy),
    .f_status_tiles       (f_status_tiles),
    .f_status_points      (f_status_points),
    .f_status_last_cycles (f_status_last_cycles),
    .f_status_done        (f_status_done),
    .f_status_overrun     (f_status_overrun),
    .c_cfg_enable         (c_cfg_enable),
    .c_cfg_origin_x       (c_cfg_origin_x),
    .c_cfg_origin_y       (c_cfg_origin_y),
    .c_cfg_origin_z       (c_cfg_origin_z),
    .c_cfg_shift          (c_cfg_shift),
    .c_cfg_seed           (c_cfg_seed),
    .c_cfg_apply_ok       (c_cfg_apply_ok),
    .c_cfg_loaded         (c_cfg_loaded),
    .c_clear_stats        (c_clear_stats),
    .c_joint_clear        (c_joint_clear),
    .c_busy               (c_busy),
    .c_tiles              (c_tiles),
    .c_points             (c_points),
    .c_last_cycles        (c_last_cycles),
    .c_tile_done          (c_tile_done),
    .c_overrun            (c_overrun)
  );

  // tile control, on the ungated clock
  logic                         ingest_inside;
  logic                         ingest_busy;
  logic                         ingest_tile_start;
  logic                         ingest_tile_done;
  logic [POINT_COUNT_WIDTH-1:0] ingest_tile_points;
  logic                         ingest_overrun;
  logic                         slot_free;
  logic                         ingest_set;
  mask_t                        ingest_mask0;
  mask_t                        ingest_mask1;
  logic                         ingest_clock_enable;
  logic                         ingest_clock_enable_next;
  logic                         pass_start;
  logic [2:0]                   pass_index;
  logic                         emit_start;
  logic                         source_set;
  logic [POINT_COUNT_WIDTH-1:0] sort_points;
  mask_t                        main_mask0;
  mask_t                        main_mask1;
  logic                         prefix_start;
  logic                         prefix_set;
  logic [1:0]                   clear_counts;
  logic                         histogram_ready;
  logic                         pass_done;
  logic                         prefix_done;
  logic                         read_busy;
  logic                         emitter_done;
  logic                         emitter_busy;
  logic                         root_clock_enable;
  logic                         emitter_clock_enable;
  logic [1:0]                   bank_clock_enable;

  kdt_tile_ctrl tile_ctrl (
    .clk                      (core_clk),
    .rst                      (core_rst),
    .joint_clear              (c_joint_clear),
    .cfg_enable               (c_cfg_enable),
    .cfg_seed                 (c_cfg_seed),
    .cfg_loaded               (c_cfg_loaded),
    .cfg_apply_ok             (c_cfg_apply_ok),
    .clear_stats              (c_clear_stats),
    .pt_in_valid              (pt_in_valid),
    .pt_in_ready              (pt_in_ready),
    .ingest_inside            (ingest_inside),
    .ingest_busy              (ingest_busy),
    .ingest_tile_start        (ingest_tile_start),
    .ingest_tile_done         (ingest_tile_done),
    .ingest_tile_points       (ingest_tile_points),
    .ingest_overrun           (ingest_overrun),
    .slot_free                (slot_free),
    .ingest_set               (ingest_set),
    .ingest_mask0             (ingest_mask0),
    .ingest_mask1             (ingest_mask1),
    .ingest_clock_enable      (ingest_clock_enable),
    .ingest_clock_enable_next (ingest_clock_enable_next),
    .pass_start               (pass_start),
    .pass_index               (pass_index),
    .emit_start               (emit_start),
    .source_set               (source_set),
    .sort_points              (sort_points),
    .main_mask0               (main_mask0),
    .main_mask1               (main_mask1),
    .prefix_start             (prefix_start),
    .prefix_set               (prefix_set),
    .clear_counts             (clear_counts),
    .histogram_ready          (histogram_ready),
    .pass_done                (pass_done),
    .prefix_done              (prefix_done),
    .read_busy                (read_busy),
    .emitter_done             (emitter_done),
    .emitter_busy             (emitter_busy),
    .pt_out_valid             (pt_out_valid),
    .node_out_valid           (node_out_valid),
    .root_clock_enable        (root_clock_enable),
    .emitter_clock_enable     (emitter_clock_enable),
    .bank_clock_enable        (bank_clock_enable),
    .busy                     (c_busy),
    .tiles                    (c_tiles),
    .points                   (c_points),
    .last_cycles              (c_last_cycles),
    .tile_done_event          (c_tile_done),
    .overrun_event            (c_overrun)
  );

  // clock gates, forced open in reset
  logic       root_clk;
  logic       ingest_clk;
  logic       emitter_clk;
  logic [1:0] bank_clk;

  kdt_clock_gate root_gate (
    .clk         (core_clk),
    .enable      (root_clock_enable | core_stop),
    .test_enable (scan_en),
    .gated_clk   (root_clk)
  );

  kdt_clock_gate ingest_gate (
    .clk         (root_clk),
    .enable      (ingest_clock_enable | core_stop),
    .test_enable (scan_en),
    .gated_clk   (ingest_clk)
  );

  kdt_clock_gate emitter_gate (
    .clk         (root_clk),
    .enable      (emitter_clock_enable | core_stop),
    .test_enable (scan_en),
    .gated_clk   (emitter_clk)
  );

  for (genvar s = 0; s < 2; s++) begin : bank_gates
    kdt_clock_gate gate (
      .clk         (root_clk),
      .enable      (bank_clock_enable[s] | core_stop),
      .test_enable (scan_en),
      .gated_clk   (bank_clk[s])
    );
  end

  // ingest
  logic                              count_valid0;
  digit_t                            count_digit0;
  logic                              count_valid1;
  digit_t                            count_digit1;
  logic [BANKS-1:0]                  fill_enable;
  row_t                              fill_row;
  record_t [BANKS_PER_SET-1:0]       fill_data;

  kdt_ingest ingest (
    .clk               (ingest_clk),
    .rst               (core_rst),
    .stop              (core_stop),
    .joint_clear       (c_joint_clear),
    .pt_in_valid       (pt_in_valid),
    .pt_in_ready       (pt_in_ready),
    .pt_in_data        (pt_in_data),
    .pt_in_keep        (pt_in_keep),
    .pt_in_last        (pt_in_last),
    .cfg_enable        (c_cfg_enable),
    .cfg_origin_x      (c_cfg_origin_x),
    .cfg_origin_y      (c_cfg_origin_y),
    .cfg_origin_z      (c_cfg_origin_z),
    .cfg_shift         (c_cfg_shift),
    .clock_enable_next (ingest_clock_enable_next),
    .slot_free         (slot_free),
    .ingest_set        (ingest_set),
    .mask0             (ingest_mask0),
    .mask1             (ingest_mask1),
    .tile_start        (ingest_tile_start),
    .tile_done         (ingest_tile_done),
    .tile_points       (ingest_tile_points),
    .overrun           (ingest_overrun),
    .busy              (ingest_busy),
    .inside_tile         (ingest_inside),
    .count_valid0      (count_valid0),
    .count_digit0      (count_digit0),
    .count_valid1      (count_valid1),
    .count_digit1      (count_digit1),
    .fill_enable       (fill_enable),
    .fill_row          (fill_row),
    .fill_data         (fill_data)
  );

  // scatter
  logic [BANKS-1:0]    bank_read_enable;
  row_t                read_row;
  logic [BANKS-1:0]    bank_drain_enable;
  row_t [BANKS-1:0]    drain_row;
  record_t [BANKS-1:0] drain_data;
  record_t [BANKS-1:0] bank_read_data;
  logic                emitter_hold;
  logic                pair_valid;
  record_t             pair_rec0;
  record_t             pair_rec1;

  kdt_scatter scatter (
    .clk               (root_clk),
    .rst               (core_rst),
    .test_enable       (scan_en),
    .pass_start        (pass_start),
    .pass_index        (pass_index),
    .emit_start        (emit_start),
    .source_set        (source_set),
    .point_count       (sort_points),
    .mask0             (main_mask0),
    .mask1             (main_mask1),
    .prefix_start      (prefix_start),
    .prefix_set        (prefix_set),
    .clear_counts      (clear_counts),
    .histogram_ready   (histogram_ready),
    .pass_done         (pass_done),
    .prefix_done       (prefix_done),
    .read_busy         (read_busy),
    .ingest_valid0     (count_valid0),
    .ingest_digit0     (count_digit0),
    .ingest_valid1     (count_valid1),
    .ingest_digit1     (count_digit1),
    .bank_read_enable  (bank_read_enable),
    .read_row          (read_row),
    .bank_drain_enable (bank_drain_enable),
    .drain_row         (drain_row),
    .drain_data        (drain_data),
    .bank_read_data    (bank_read_data),
    .emitter_hold      (emitter_hold),
    .pair_valid        (pair_valid),
    .pair_rec0         (pair_rec0),
    .pair_rec1         (pair_rec1)
  );

  // record banks, set A then set B
  for (genvar b = 0; b < BANKS; b++) begin : banks
    kdt_bank bank (
      .clk          (bank_clk[b / BANKS_PER_SET]),
      .rst          (core_rst),
      .read_enable  (bank_read_enable[b]),
      .read_row     (read_row),
      .fill_enable  (fill_enable[b]),
      .fill_row     (fill_row),
      .fill_data    (fill_data[b % BANKS_PER_SET]),
      .drain_enable (bank_drain_enable[b]),
      .drain_row    (drain_row[b]),
      .drain_data   (drain_data[b]),
      .read_data    (bank_read_data[b])
    );
  end

  // tree emitter
  kdt_emitter emitter (
    .clk            (emitter_clk),
    .rst            (core_rst),
    .stop           (core_stop),
    .start          (emit_start),
    .point_count    (sort_points),
    .pair_valid     (pair_valid),
    .pair_rec0      (pair_rec0),
    .pair_rec1      (pair_rec1),
    .hold           (emitter_hold),
    .pt_out_valid   (pt_out_valid),
    .pt_out_ready   (pt_out_ready),
    .pt_out_data    (pt_out_data),
    .pt_out_keep    (pt_out_keep),
    .pt_out_last    (pt_out_last),
    .node_out_valid (node_out_valid),
    .node_out_ready (node_out_ready),
    .node_out_data  (node_out_data),
    .node_out_last  (node_out_last),
    .done           (emitter_done),
    .busy           (emitter_busy)
  );

endmodule
