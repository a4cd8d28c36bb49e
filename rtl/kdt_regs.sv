module kdt_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        irq,
  output logic        cfg_enable,
  output logic [15:0] cfg_origin_x,
  output logic [15:0] cfg_origin_y,
  output logic [15:0] cfg_origin_z,
  output logic [3:0]  cfg_shift,
  output logic [15:0] cfg_seed,
  output logic        cfg_written,
  output logic        cmd_clear,
  input  logic        cfg_pending,
  input  logic        core_in_reset,
  input  logic        status_load,
  input  logic        status_busy,
  input  logic [15:0] status_tiles,
  input  logic [31:0] status_points,
  input  logic [15:0] status_last_cycles,
  input  logic        status_done,
  input  logic        status_overrun
);

  localparam logic [3:0] REG_CTRL = 4'd0;
  localparam logic [3:0] REG_STATUS = 4'd1;
  localparam logic [3:0] REG_ORIGIN_X = 4'd2;
  localparam logic [3:0] REG_ORIGIN_Y = 4'd3;
  localparam logic [3:0] REG_ORIGIN_Z = 4'd4;
  localparam logic [3:0] REG_SHIFT = 4'd5;
  localparam logic [3:0] REG_SKEW_SEED = 4'd6;
  localparam logic [3:0] REG_COMMAND = 4'd7;
  localparam logic [3:0] REG_TILE_COUNT = 4'd8;
  localparam logic [3:0] REG_POINT_COUNT = 4'd9;
  localparam logic [3:0] REG_LAST_CYCLES = 4'd10;
  localparam logic [3:0] REG_IRQ_STATUS = 4'd11;
  localparam logic [3:0] REG_ID = 4'd12;
  localparam logic [9:0] LAST_WORD = 10'd12;
  localparam logic [31:0] ID_VALUE = 32'h4B44_5401;
  localparam logic [15:0] SEED_RESET = 16'hACE1;

  // address phase
  logic       bus_select;
  logic       bus_error;
  logic       capture_valid;
  logic       capture_write;
  logic       capture_error;
  logic [3:0] capture_index;
  logic       capture_valid_next;

  assign bus_select = ahb_hsel & ahb_htrans[1];
  assign bus_error = (ahb_hsize != 3'b010) | (ahb_haddr[1:0] != 2'b00) | (ahb_haddr[11:2] > LAST_WORD);

  // no reset here: a transfer accepted during reset must wait for its end.
  // the flops load whenever hready is high, so one idle cycle defines them.
  always_ff @(posedge clk) begin
    if (ahb_hready) begin
      capture_valid <= bus_select;
      capture_write <= ahb_hwrite;
      capture_error <= bus_error;
      capture_index <= ahb_haddr[5:2];
    end
  end

  assign capture_valid_next = ahb_hready ? bus_select : capture_valid;

  // response state
  logic       waiting;
  logic       error_first;
  logic       start;
  logic       start_error;
  logic       start_read;
  logic [3:0] start_index;

  assign waiting = ~ahb_hreadyout & ~ahb_hresp;
  assign error_first = ~ahb_hreadyout & ahb_hresp;
  assign start = waiting ? capture_valid : (ahb_hready & bus_select);
  assign start_error = waiting ? capture_error : bus_error;
  assign start_read = waiting ? ~capture_write : ~ahb_hwrite;
  assign start_index = waiting ? capture_index : ahb_haddr[5:2];

  // data phase write
  logic        write_done;
  logic [15:0] write_strobe;

  assign write_done = capture_valid & capture_write & ahb_hreadyout & ~ahb_hresp;

  always_comb begin
    write_strobe = '0;
    write_strobe[capture_index] = write_done;
  end

  // register next state
  logic        ctrl_enable;
  logic        ctrl_irq_enable;
  logic        status_busy_q;
  logic [15:0] tile_count;
  logic [31:0] point_count;
  logic [15:0] last_cycles;
  logic [1:0]  irq_status;
  logic        ctrl_enable_next;
  logic        ctrl_irq_enable_next;
  logic [15:0] origin_x_next;
  logic [15:0] origin_y_next;
  logic [15:0] origin_z_next;
  logic [3:0]  shift_next;
  logic [15:0] seed_next;
  logic        status_busy_next;
  logic [15:0] tile_count_next;
  logic [31:0] point_count_next;
  logic [15:0] last_cycles_next;
  logic [1:0]  irq_clear;
  logic [1:0]  irq_set;
  logic [1:0]  irq_status_next;
  logic        config_write;
  logic        config_pending_next;

  assign ctrl_enable_next = write_strobe[REG_CTRL] ? ahb_hwdata[0] : ctrl_enable;
  assign ctrl_irq_enable_next = write_strobe[REG_CTRL] ? ahb_hwdata[1] : ctrl_irq_enable;
  assign origin_x_next = write_strobe[REG_ORIGIN_X] ? ahb_hwdata[15:0] : cfg_origin_x;
  assign origin_y_next = write_strobe[REG_ORIGIN_Y] ? ahb_hwdata[15:0] : cfg_origin_y;
  assign origin_z_next = write_strobe[REG_ORIGIN_Z] ? ahb_hwdata[15:0] : cfg_origin_z;
  assign shift_next = write_strobe[REG_SHIFT] ? ahb_hwdata[3:0] : cfg_shift;
  assign seed_next = write_strobe[REG_SKEW_SEED] ? ahb_hwdata[15:0] : cfg_seed;

  assign status_busy_next = status_load ? status_busy : status_busy_q;
  assign tile_count_next = status_load ? status_tiles : tile_count;
  assign point_count_next = status_load ? status_points : point_count;
  assign last_cycles_next = status_load ? status_last_cycles : last_cycles;

  // a snapshot event wins over a clear in the same cycle
  assign irq_clear = write_strobe[REG_IRQ_STATUS] ? ahb_hwdata[1:0] : 2'b00;
  assign irq_set = status_load ? {status_overrun, status_done} : 2'b00;
  assign irq_status_next = (irq_status & ~irq_clear) | irq_set;

  assign config_write = write_strobe[REG_CTRL] | write_strobe[REG_ORIGIN_X] | write_strobe[REG_ORIGIN_Y] | write_strobe[REG_ORIGIN_Z] | write_strobe[REG_SHIFT] | write_strobe[REG_SKEW_SEED];
  assign config_pending_next = config_write | cfg_written | cfg_pending;

  // read data from the next state
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (start_index)
      REG_CTRL: read_value[1:0] = {ctrl_irq_enable_next, ctrl_enable_next};
      REG_STATUS: read_value[2:0] = {core_in_reset, config_pending_next, status_busy_next};
      REG_ORIGIN_X: read_value[15:0] = origin_x_next;
      REG_ORIGIN_Y: read_value[15:0] = origin_y_next;
      REG_ORIGIN_Z: read_value[15:0] = origin_z_next;
      REG_SHIFT: read_value[3:0] = shift_next;
      REG_SKEW_SEED: read_value[15:0] = seed_next;
      REG_TILE_COUNT: read_value[15:0] = tile_count_next;
      REG_POINT_COUNT: read_value = point_count_next;
      REG_LAST_CYCLES: read_value[15:0] = last_cycles_next;
      REG_IRQ_STATUS: read_value[1:0] = irq_status_next;
      REG_ID: read_value = ID_VALUE;
      default: read_value = '0;
    endcase
  end

  // response
  // in reset only a captured transfer is held, and an error response that has
  // started is finished.
  always_ff @(posedge clk) begin
    if (rst) begin
      ahb_hreadyout <= error_first | ~capture_valid_next;
      ahb_hresp <= error_first & capture_valid_next;
      ahb_hrdata <= '0;
    end else begin
      ahb_hreadyout <= error_first | ~(start & start_error);
      ahb_hresp <= error_first | (start & start_error);
      ahb_hrdata <= (start & ~start_error & start_read) ? read_value : '0;
    end
  end

  // register file
  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl_enable <= 1'b0;
      ctrl_irq_enable <= 1'b0;
      cfg_origin_x <= '0;
      cfg_origin_y <= '0;
      cfg_origin_z <= '0;
      cfg_shift <= '0;
      cfg_seed <= SEED_RESET;
      status_busy_q <= 1'b0;
      tile_count <= '0;
      point_count <= '0;
      last_cycles <= '0;
      irq_status <= '0;
      irq <= 1'b0;
      cfg_written <= 1'b0;
      cmd_clear <= 1'b0;
    end else begin
      ctrl_enable <= ctrl_enable_next;
      ctrl_irq_enable <= ctrl_irq_enable_next;
      cfg_origin_x <= origin_x_next;
      cfg_origin_y <= origin_y_next;
      cfg_origin_z <= origin_z_next;
      cfg_shift <= shift_next;
      cfg_seed <= seed_next;
      status_busy_q <= status_busy_next;
      tile_count <= tile_count_next;
      point_count <= point_count_next;
      last_cycles <= last_cycles_next;
      irq_status <= irq_status_next;
      irq <= ctrl_irq_enable_next & (|irq_status_next);
      cfg_written <= config_write;
      cmd_clear <= write_strobe[REG_COMMAND] & ahb_hwdata[0];
    end
  end

  assign cfg_enable = ctrl_enable;

endmodule
