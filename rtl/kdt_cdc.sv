module kdt_cdc (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        fabric_clk,
  input  logic        fabric_rst,
  input  logic        f_cfg_enable,
  input  logic [15:0] f_cfg_origin_x,
  input  logic [15:0] f_cfg_origin_y,
  input  logic [15:0] f_cfg_origin_z,
  input  logic [3:0]  f_cfg_shift,
  input  logic [15:0] f_cfg_seed,
  input  logic        f_cfg_written,
  input  logic        f_cmd_clear,
  output logic        f_cfg_pending,
  output logic        f_core_in_reset,
  output logic        f_status_load,
  output logic        f_status_busy,
  output logic [15:0] f_status_tiles,
  output logic [31:0] f_status_points,
  output logic [15:0] f_status_last_cycles,
  output logic        f_status_done,
  output logic        f_status_overrun,
  output logic        c_cfg_enable,
  output logic [15:0] c_cfg_origin_x,
  output logic [15:0] c_cfg_origin_y,
  output logic [15:0] c_cfg_origin_z,
  output logic [3:0]  c_cfg_shift,
  output logic [15:0] c_cfg_seed,
  input  logic        c_cfg_apply_ok,
  output logic        c_cfg_loaded,
  output logic        c_clear_stats,
  output logic        c_joint_clear,
  input  logic        c_busy,
  input  logic [15:0] c_tiles,
  input  logic [31:0] c_points,
  input  logic [15:0] c_last_cycles,
  input  logic        c_tile_done,
  input  logic        c_overrun
);

  localparam int CONFIG_WIDTH = 69;
  localparam logic [CONFIG_WIDTH-1:0] CONFIG_RESET = {1'b0, 16'h0000, 16'h0000, 16'h0000, 4'h0, 16'hACE1};
  localparam logic [3:0] JOINT_HOLD = 4'd13;
  localparam logic [2:0] SETTLE_CYCLES = 3'd5;

  // synchronizers into the core
  logic c_fabric_rst;
  logic c_joint_ack;
  logic c_config_request;
  logic c_command;
  logic c_status_request;
  logic f_joint_ack;
  logic f_config_request;
  logic f_command;
  logic f_status_request;

  kdt_sync #(.WIDTH(1)) u_sync_fabric_rst (.clk(core_clk), .d(fabric_rst), .q(c_fabric_rst));
  kdt_sync #(.WIDTH(1)) u_sync_joint_ack (.clk(core_clk), .d(f_joint_ack), .q(c_joint_ack));
  kdt_sync #(.WIDTH(1)) u_sync_config_request (.clk(core_clk), .d(f_config_request), .q(c_config_request));
  kdt_sync #(.WIDTH(1)) u_sync_command (.clk(core_clk), .d(f_command), .q(c_command));
  kdt_sync #(.WIDTH(1)) u_sync_status_request (.clk(core_clk), .d(f_status_request), .q(c_status_request));

  // synchronizers into the fabric
  logic f_core_rst;
  logic f_joint_request;
  logic f_config_ack;
  logic f_status_ack;
  logic c_joint_request;
  logic c_config_ack;
  logic c_status_ack;

  kdt_sync #(.WIDTH(1)) u_sync_core_rst (.clk(fabric_clk), .d(core_rst), .q(f_core_rst));
  kdt_sync #(.WIDTH(1)) u_sync_joint_request (.clk(fabric_clk), .d(c_joint_request), .q(f_joint_request));
  kdt_sync #(.WIDTH(1)) u_sync_config_ack (.clk(fabric_clk), .d(c_config_ack), .q(f_config_ack));
  kdt_sync #(.WIDTH(1)) u_sync_status_ack (.clk(fabric_clk), .d(c_status_ack), .q(f_status_ack));

  assign f_core_in_reset = f_core_rst;

  // joint reset controller
  // the request is held JOINT_HOLD cycles past the joint condition as well as
  // until the acknowledge, so a request raised while an old acknowledge is
  // still high reaches the fabric before the core end stops clearing.
  logic       c_joint;
  logic [3:0] c_joint_wait;
  logic       c_clear;
  logic       f_clear;

  assign c_joint = core_rst & c_fabric_rst;

  always_ff @(posedge core_clk) begin
    c_joint_request <= c_joint | (c_joint_request & (~c_joint_ack | (c_joint_wait != 4'd0)));
    if (c_joint) begin
      c_joint_wait <= JOINT_HOLD;
    end else if (c_joint_wait != 4'd0) begin
      c_joint_wait <= c_joint_wait - 4'd1;
    end
  end

  assign c_clear = c_joint_request | c_joint_ack;
  assign c_joint_clear = c_clear;

  always_ff @(posedge fabric_clk) begin
    f_joint_ack <= f_joint_request;
  end

  assign f_clear = f_joint_request;

  // writes since the fabric reset
  // a joint clear can reach the fabric end a few cycles after its reset ends.
  // writes made in between are sent again once that clear is over.
  logic f_config_after_reset;
  logic f_command_after_reset;
  logic [2:0] f_settle;

  always_ff @(posedge fabric_clk) begin
    if (fabric_rst) begin
      f_config_after_reset <= 1'b0;
      f_command_after_reset <= 1'b0;
      f_settle <= SETTLE_CYCLES;
    end else begin
      f_config_after_reset <= f_config_after_reset | f_cfg_written;
      f_command_after_reset <= f_command_after_reset | f_cmd_clear;
      if (f_settle != 3'd0) begin
        f_settle <= f_settle - 3'd1;
      end
    end
  end

  // configuration, fabric end
  logic                    f_config_stale;
  logic                    f_config_outstanding;
  logic                    f_config_send;
  logic [CONFIG_WIDTH-1:0] f_config_file;
  logic [CONFIG_WIDTH-1:0] f_config_last;
  logic [CONFIG_WIDTH-1:0] f_config_copy;

  assign f_config_outstanding = f_config_request ^ f_config_ack;
  assign f_config_send = ~f_config_outstanding & (f_cfg_written | f_config_stale);
  assign f_config_file = {f_cfg_enable, f_cfg_origin_x, f_cfg_origin_y, f_cfg_origin_z, f_cfg_shift, f_cfg_seed};

  // last written set
  // A fabric reset alone returns the register file to its defaults while an update
  // can still be stale, so the re-send takes this copy, which no reset clears.
  always_ff @(posedge fabric_clk) begin
    if (f_cfg_written) begin
      f_config_last <= f_config_file;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (f_clear) begin
      f_config_request <= 1'b0;
      f_config_copy <= CONFIG_RESET;
      f_config_stale <= f_config_after_reset | f_cfg_written;
    end else begin
      if (f_config_send) begin
        f_config_request <= ~f_config_request;
        f_config_copy <= f_cfg_written ? f_config_file : f_config_last;
      end
      f_config_stale <= f_config_outstanding & (f_config_stale | f_cfg_written);
    end
  end

  assign f_cfg_pending = f_config_outstanding | f_config_stale;

  // configuration, core end
  logic                    c_config_new;
  logic                    c_config_pending;
  logic                    c_config_apply;
  logic [CONFIG_WIDTH-1:0] c_config_staging;
  logic [CONFIG_WIDTH-1:0] c_config_shadow;

  assign c_config_new = c_config_request ^ c_config_ack;
  assign c_config_apply = c_config_pending & c_cfg_apply_ok;

  always_ff @(posedge core_clk) begin
    if (c_clear) begin
      c_config_ack <= 1'b0;
      c_config_staging <= CONFIG_RESET;
      c_config_pending <= 1'b0;
      c_config_shadow <= CONFIG_RESET;
    end else begin
      if (c_config_new) begin
        c_config_ack <= c_config_request;
        c_config_staging <= f_config_copy;
      end
      c_config_pending <= c_config_new | (c_config_pending & ~c_cfg_apply_ok);
      if (c_config_apply) begin
        c_config_shadow <= c_config_staging;
      end
    end
    c_cfg_loaded <= c_clear | c_config_apply;
  end

  assign {c_cfg_enable, c_cfg_origin_x, c_cfg_origin_y, c_cfg_origin_z, c_cfg_shift, c_cfg_seed} = c_config_shadow;

  // command, fabric end
  logic f_command_stale;

  always_ff @(posedge fabric_clk) begin
    if (f_clear) begin
      f_command <= 1'b0;
      f_command_stale <= f_command_after_reset | f_cmd_clear;
    end else begin
      f_command <= f_command ^ (f_cmd_clear | f_command_stale);
      f_command_stale <= 1'b0;
    end
  end

  // command, core end
  logic c_command_seen;

  always_ff @(posedge core_clk) begin
    if (c_clear) begin
      c_command_seen <= 1'b0;
    end else begin
      c_command_seen <= c_command;
    end
    c_clear_stats <= ~c_clear & (c_command ^ c_command_seen);
  end

  // status, core end
  logic        c_status_new;
  logic        c_done_flag;
  logic        c_overrun_flag;
  logic        c_snapshot_busy;
  logic [15:0] c_snapshot_tiles;
  logic [31:0] c_snapshot_points;
  logic [15:0] c_snapshot_last_cycles;
  logic        c_snapshot_done;
  logic        c_snapshot_overrun;

  assign c_status_new = c_status_request ^ c_status_ack;

  always_ff @(posedge core_clk) begin
    if (c_clear) begin
      c_status_ack <= 1'b0;
      c_snapshot_busy <= 1'b0;
      c_snapshot_tiles <= '0;
      c_snapshot_points <= '0;
      c_snapshot_last_cycles <= '0;
      c_snapshot_done <= 1'b0;
      c_snapshot_overrun <= 1'b0;
      c_done_flag <= c_tile_done;
      c_overrun_flag <= c_overrun;
    end else if (c_status_new) begin
      c_status_ack <= c_status_request;
      c_snapshot_busy <= c_busy;
      c_snapshot_tiles <= c_tiles;
      c_snapshot_points <= c_points;
      c_snapshot_last_cycles <= c_last_cycles;
      c_snapshot_done <= c_done_flag;
      c_snapshot_overrun <= c_overrun_flag;
      c_done_flag <= c_tile_done;
      c_overrun_flag <= c_overrun;
    end else begin
      c_done_flag <= c_done_flag | c_tile_done;
      c_overrun_flag <= c_overrun_flag | c_overrun;
    end
  end

  assign f_status_busy = c_snapshot_busy;
  assign f_status_tiles = c_snapshot_tiles;
  assign f_status_points = c_snapshot_points;
  assign f_status_last_cycles = c_snapshot_last_cycles;
  assign f_status_done = c_snapshot_done;
  assign f_status_overrun = c_snapshot_overrun;

  // status, fabric end
  // no load during the fabric reset or for SETTLE_CYCLES after it, because a
  // joint clear reaches the core end first and would change the snapshot
  // under the load.
  logic f_status_pending;
  logic f_status_arrived;
  logic f_status_allowed;

  assign f_status_arrived = ~(f_status_request ^ f_status_ack);
  assign f_status_allowed = ~fabric_rst & ~f_clear & (f_settle == 3'd0);
  assign f_status_load = f_status_pending & f_status_allowed;

  always_ff @(posedge fabric_clk) begin
    if (f_clear) begin
      f_status_request <= 1'b0;
      f_status_pending <= 1'b0;
    end else begin
      f_status_request <= f_status_request ^ f_status_load;
      f_status_pending <= f_status_pending ? ~f_status_allowed : f_status_arrived;
    end
  end

endmodule
