`timescale 1ns/1ps

module kdt_tb_point_source
  import kdt_tb_pkg::*;
(
  input  logic         clk,
  output logic         valid,
  input  logic         ready,
  output logic [127:0] data,
  output logic [1:0]   keep,
  output logic         last,
  output int           beat_tile,
  output logic         beat_first
);

  typedef struct {
    logic [127:0] data;
    logic [1:0]   keep;
    logic         last;
    int           tile;
    logic         first;
  } beat_t;

  beat_t beats[$];
  int gap_percent;
  bit hold;
  bit pause_after_tile;
  int gap_before_tile;
  int gap_left;
  int accepted_beats;
  int hold_at;

  initial begin
    valid = 1'b0;
    data = '0;
    keep = 2'b11;
    last = 1'b0;
    beat_tile = -1;
    beat_first = 1'b0;
    gap_percent = 0;
    hold = 1'b0;
    gap_before_tile = 0;
    gap_left = 0;
    hold_at = -1;
  end

  function automatic void add_tile(tile_t tile);
    int count;
    count = tile.points.size();
    for (int i = 0; i < count; i += 2) begin
      beat_t beat;
      beat.data[63:0] = tile.points[i];
      beat.data[127:64] = (i + 1 < count) ? tile.points[i + 1] : {random_word(), random_word()};
      beat.last = i + 2 >= count;
      beat.keep = (beat.last && i + 1 >= count) ? 2'b01 : 2'b11;
      beat.tile = tile.id;
      beat.first = i == 0;
      beats.push_back(beat);
    end
  endfunction

  bit flush_request;

  // drop every beat not yet taken, as a source reset together with the block would
  function automatic void flush();
    flush_request = 1'b1;
  endfunction

  function automatic int tiles_waiting();
    return beats.size();
  endfunction

  always @(posedge clk) begin
    if (flush_request) begin
      flush_request = 1'b0;
      beats.delete();
      gap_left = 0;
    end else if (valid && ready) begin
      accepted_beats++;
      if (accepted_beats == hold_at)
        hold = 1'b1;
      void'(beats.pop_front());
      if (last) begin
        gap_left = gap_before_tile;
        if (pause_after_tile)
          hold = 1'b1;
      end
    end
    if (!valid || ready || beats.size() == 0) begin
      bit send;
      send = beats.size() > 0 && !hold;
      if (send && gap_left > 0) begin
        gap_left--;
        send = 1'b0;
      end
      if (send && gap_percent > 0 && random_percent(gap_percent))
        send = 1'b0;
      if (send) begin
        valid <= 1'b1;
        data <= beats[0].data;
        keep <= beats[0].keep;
        last <= beats[0].last;
        beat_tile <= beats[0].tile;
        beat_first <= beats[0].first;
      end else begin
        valid <= 1'b0;
        data <= {random_word(), random_word(), random_word(), random_word()};
        keep <= random_word();
        last <= random_word();
        beat_tile <= -1;
        beat_first <= 1'b0;
      end
    end
  end

endmodule
