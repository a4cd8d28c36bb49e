module kdt_ingest
  import kdt_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         stop,
  input  logic                         joint_clear,

  // point input
  input  logic                         pt_in_valid,
  output logic                         pt_in_ready,
  input  logic [127:0]                 pt_in_data,
  input  logic [1:0]                   pt_in_keep,
  input  logic                         pt_in_last,

  // configuration shadows
  input  logic                         cfg_enable,
  input  logic [15:0]                  cfg_origin_x,
  input  logic [15:0]                  cfg_origin_y,
  input  logic [15:0]                  cfg_origin_z,
  input  logic [3:0]                   cfg_shift,

  // tile control
  input  logic                         clock_enable_next,
  input  logic                         slot_free,
  input  logic                         ingest_set,
  input  mask_t                        mask0,
  input  mask_t                        mask1,
  output logic                         tile_start,
  output logic                         tile_done,
  output logic [POINT_COUNT_WIDTH-1:0] tile_points,
  output logic                         overrun,
  output logic                         busy,
  output logic                         inside_tile,

  // digit 0 histogram
  output logic                         count_valid0,
  output digit_t                       count_digit0,
  output logic                         count_valid1,
  output digit_t                       count_digit1,

  // bank writes
  output logic [BANKS-1:0]             fill_enable,
  output row_t                         fill_row,
  output record_t [BANKS_PER_SET-1:0]  fill_data
);

  typedef logic signed [COORDINATE_WIDTH:0] difference_t;
  typedef logic [AXIS_WIDTH-1:0] axis_t;

  function automatic difference_t difference(input logic [15:0] coordinate, input logic [15:0] origin);
    return {coordinate[15], coordinate} - {origin[15], origin};
  endfunction

  function automatic axis_t quantize(input difference_t value, input logic [3:0] shift);
    difference_t shifted;
    shifted = value >>> shift;
    if (shifted[COORDINATE_WIDTH]) begin
      return '0;
    end
    else if (|shifted[COORDINATE_WIDTH-1:AXIS_WIDTH]) begin
      return '1;
    end
    else begin
      return shifted[AXIS_WIDTH-1:0];
    end
  endfunction

  function automatic logic [CODE_WIDTH-1:0] interleave(input axis_t x, input axis_t y, input axis_t z);
    logic [CODE_WIDTH-1:0] code;
    for (int i = 0; i < AXIS_WIDTH; i++) begin
      code[3 * i] = x[i];
      code[3 * i + 1] = y[i];
      code[3 * i + 2] = z[i];
    end
    return code;
  endfunction

  // port register
  logic         accepted;
  logic         inside_tile_next;
  logic         ready_next;
  logic         port_valid;
  logic         port_first;
  logic         port_last;
  logic         port_pair;
  logic [127:0] port_data;
  logic         tile_open;

  assign accepted = pt_in_valid & pt_in_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end
    else begin
      port_valid <= accepted;
    end
  end

  always_ff @(posedge clk) begin
    port_first <= ~inside_tile;
    port_last <= pt_in_last;
    port_pair <= pt_in_keep[1];
    port_data <= pt_in_data;
  end

  // input framing, kept through a core reset so that a cut tile is dropped
  assign inside_tile_next = joint_clear ? 1'b0 : (accepted ? ~pt_in_last : inside_tile);

  always_ff @(posedge clk) begin
    inside_tile <= inside_tile_next;
  end

  // A new tile is taken only when its first beat can start at once, and ready falls
  // after a last beat, so the port register never holds a beat that must wait.
  assign ready_next = clock_enable_next & ~joint_clear & (inside_tile_next | (cfg_enable & slot_free & ~tile_open & ~port_valid & ~accepted));

  always_ff @(posedge clk) begin
    if (stop) begin
      pt_in_ready <= 1'b0;
    end
    else begin
      pt_in_ready <= ready_next;
    end
  end

  // tile bookkeeping
  logic       tile_active;
  logic [8:0] pair_index;
  logic [8:0] beat_pair;
  logic       data_beat;
  logic       second_present;
  logic       full_tile;
  logic       tile_end;
  logic       done_delay;

  assign tile_start = port_valid & port_first;
  assign data_beat = port_valid & (port_first | tile_active);
  assign beat_pair = port_first ? 9'd0 : pair_index;
  assign second_present = ~port_last | port_pair;
  assign full_tile = beat_pair == 9'd511;
  assign tile_end = data_beat & (port_last | full_tile);

  always_ff @(posedge clk) begin
    if (rst) begin
      tile_active <= 1'b0;
      tile_open <= 1'b0;
    end
    else begin
      if (data_beat) begin
        tile_active <= ~(port_last | full_tile);
      end
      if (tile_start) begin
        tile_open <= 1'b1;
      end
      else if (tile_done) begin
        tile_open <= 1'b0;
      end
    end
  end

  // The overrun event loads through the reset, because the port can take the beat
  // that cuts a tile at the last edge before it.
  always_ff @(posedge clk) begin
    overrun <= data_beat & full_tile & ~port_last;
  end

  always_ff @(posedge clk) begin
    if (data_beat) begin
      pair_index <= beat_pair + 9'd1;
    end
    if (tile_end) begin
      tile_points <= {1'b0, beat_pair, 1'b0} + (second_present ? 11'd2 : 11'd1);
    end
  end

  assign busy = port_valid | tile_open;

  // difference stage
  logic              difference_valid0;
  logic              difference_valid1;
  logic              difference_end;
  logic [8:0]        difference_pair;
  difference_t [5:0] difference_value;
  logic [1:0][15:0]  difference_intensity;

  always_ff @(posedge clk) begin
    if (rst) begin
      difference_valid0 <= 1'b0;
      difference_valid1 <= 1'b0;
      difference_end <= 1'b0;
    end
    else begin
      difference_valid0 <= data_beat;
      difference_valid1 <= data_beat & second_present;
      difference_end <= tile_end;
    end
  end

  always_ff @(posedge clk) begin
    difference_pair <= beat_pair;
    for (int j = 0; j < 2; j++) begin
      difference_value[3 * j] <= difference(port_data[64 * j +: 16], cfg_origin_x);
      difference_value[3 * j + 1] <= difference(port_data[64 * j + 16 +: 16], cfg_origin_y);
      difference_value[3 * j + 2] <= difference(port_data[64 * j + 32 +: 16], cfg_origin_z);
      difference_intensity[j] <= port_data[64 * j + 48 +: 16];
    end
  end

  // quantize stage
  logic             quantized_valid0;
  logic             quantized_valid1;
  logic             quantized_end;
  logic [8:0]       quantized_pair;
  axis_t [5:0]      quantized_axis;
  logic [1:0][15:0] quantized_intensity;

  always_ff @(posedge clk) begin
    if (rst) begin
      quantized_valid0 <= 1'b0;
      quantized_valid1 <= 1'b0;
      quantized_end <= 1'b0;
    end
    else begin
      quantized_valid0 <= difference_valid0;
      quantized_valid1 <= difference_valid1;
      quantized_end <= difference_end;
    end
  end

  always_ff @(posedge clk) begin
    quantized_pair <= difference_pair;
    quantized_intensity <= difference_intensity;
    for (int k = 0; k < 6; k++) begin
      quantized_axis[k] <= quantize(difference_value[k], cfg_shift);
    end
  end

  // record assembly and bank steering
  mask_t                 skew_mask0;
  mask_t                 skew_mask1;
  logic [CODE_WIDTH-1:0] code0;
  logic [CODE_WIDTH-1:0] code1;
  record_t               record0;
  record_t               record1;
  logic [1:0]            skew;
  logic [1:0]            bank0;

  assign code0 = interleave(quantized_axis[0], quantized_axis[1], quantized_axis[2]);
  assign code1 = interleave(quantized_axis[3], quantized_axis[4], quantized_axis[5]);
  assign record0 = point_record(code0, quantized_intensity[0], {quantized_pair, 1'b0});
  assign record1 = point_record(code1, quantized_intensity[1], {quantized_pair, 1'b1});
  assign fill_row = quantized_pair[8:1];
  assign skew = row_skew(fill_row, skew_mask0, skew_mask1);
  assign bank0 = {quantized_pair[0] ^ skew[1], skew[0]};

  // local copy of the tile's masks, settled before the first record is steered
  always_ff @(posedge clk) begin
    skew_mask0 <= mask0;
    skew_mask1 <= mask1;
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      fill_enable[b] = (ingest_set == b[2]) & (bank0[1] == b[1]) & ((bank0[0] == b[0]) ? quantized_valid0 : quantized_valid1);
    end
    for (int b = 0; b < BANKS_PER_SET; b++) begin
      fill_data[b] = (bank0[0] == b[0]) ? record0 : record1;
    end
  end

  assign count_valid0 = quantized_valid0;
  assign count_digit0 = code0[DIGIT_WIDTH-1:0];
  assign count_valid1 = quantized_valid1;
  assign count_digit1 = code1[DIGIT_WIDTH-1:0];

  // done once the last records have reached their macros
  always_ff @(posedge clk) begin
    if (rst) begin
      done_delay <= 1'b0;
      tile_done <= 1'b0;
    end
    else begin
      done_delay <= quantized_valid0 & quantized_end;
      tile_done <= done_delay;
    end
  end

endmodule
