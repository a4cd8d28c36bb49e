`timescale 1ns/1ps

module kdt_tb_scoreboard
  import kdt_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pt_in_valid,
  input  logic         pt_in_ready,
  input  logic         pt_in_last,
  input  int           beat_tile,
  input  logic         beat_first,
  input  logic         pt_out_valid,
  input  logic         pt_out_ready,
  input  logic [127:0] pt_out_data,
  input  logic [1:0]   pt_out_keep,
  input  logic         pt_out_last,
  input  logic         node_out_valid,
  input  logic         node_out_ready,
  input  logic [63:0]  node_out_data,
  input  logic         node_out_last
);

  localparam int POINTS = 0;
  localparam int NODES = 1;

  longint cycle;
  int low_edges;
  int edges_since_release;
  int stream_index[2];
  int last_chosen;
  int completed_count;
  int dropped_count;
  int statistics_tiles;
  longint statistics_points;
  longint completion_cycles[$];
  int completion_tiles[$];
  longint input_beats;
  longint output_beats[2];
  bit armed;

  initial begin
    last_chosen = -1;
    edges_since_release = 100;
  end

  function automatic int add_tile(tile_t tile);
    tile.id = tiles.size();
    tiles.push_back(tile);
    return tile.id;
  endfunction

  function automatic int open_tiles();
    int count;
    count = 0;
    foreach (tiles[i])
      if (!tiles[i].completed && !tiles[i].dropped)
        count++;
    return count;
  endfunction

  function automatic bit same_outputs(config_t a, config_t b);
    return a.origin_x == b.origin_x && a.origin_y == b.origin_y && a.origin_z == b.origin_z && a.shift == b.shift;
  endfunction

  function automatic void build_candidates(tile_t tile);
    int low;
    low = tile.candidate_low > last_chosen ? tile.candidate_low : last_chosen;
    tile.candidates_built = 1'b1;
    if (low > tile.candidate_high || tile.candidate_high < 0) begin
      fail($sformatf("tile %0d (%s): no configuration in force at its start (history %0d..%0d, previous tile used %0d)",
                     tile.id, tile.name, tile.candidate_low, tile.candidate_high, last_chosen));
      low = tile.candidate_high;
    end
    for (int k = low; k <= tile.candidate_high && k < config_history.size(); k++) begin
      bit seen;
      seen = 1'b0;
      foreach (tile.candidates[j])
        if (same_outputs(tile.candidates[j].settings, config_history[k]))
          seen = 1'b1;
      if (!seen) begin
        tile_result result;
        result = build_result(tile.points, tile.point_count, config_history[k]);
        result.history_index = k;
        tile.candidates.push_back(result);
      end
    end
  endfunction

  function automatic tile_t current_tile(int stream);
    while (stream_index[stream] < tiles.size() &&
           (tiles[stream_index[stream]].dropped || tiles[stream_index[stream]].stream_done[stream]))
      stream_index[stream]++;
    if (stream_index[stream] >= tiles.size())
      return null;
    return tiles[stream_index[stream]];
  endfunction

  function automatic bit beat_matches(tile_result result, int stream, int position, logic [127:0] data, logic [1:0] keep,
                                 logic last);
    if (stream == POINTS) begin
      if (position >= result.beats())
        return 1'b0;
      return data === result.beat_data(position) && keep === result.beat_keep(position) &&
             last === (position == result.beats() - 1);
    end
    if (position >= result.descriptors.size())
      return 1'b0;
    return data[63:0] === result.descriptors[position] && last === (position == result.descriptors.size() - 1);
  endfunction

  function automatic void output_beat(int stream, logic [127:0] data, logic [1:0] keep, logic last);
    tile_t tile;
    tile_result kept[$];
    int position;
    string label;
    label = stream == POINTS ? "pt_out" : "node_out";
    output_beats[stream]++;
    tile = current_tile(stream);
    if (tile == null) begin
      fail($sformatf("%s beat with no tile expected: data %h last %b", label, data, last));
      return;
    end
    if (!tile.started) begin
      fail($sformatf("%s beat for tile %0d (%s), which has not been sent yet", label, tile.id, tile.name));
      return;
    end
    if (!tile.candidates_built) begin
      build_candidates(tile);
      tile.first_output_cycle = cycle;
    end
    if (tile.candidates.size() == 0)
      return;
    position = tile.stream_position[stream];
    foreach (tile.candidates[i])
      if (beat_matches(tile.candidates[i], stream, position, data, keep, last))
        kept.push_back(tile.candidates[i]);
    if (kept.size() == 0) begin
      tile_result expected;
      expected = tile.candidates[0];
      if (stream == POINTS) begin
        if (position >= expected.beats())
          fail($sformatf("tile %0d (%s) pt_out beat %0d beyond the expected %0d beats: %h keep %b last %b",
                         tile.id, tile.name, position, expected.beats(), data, keep, last));
        else
          fail($sformatf("tile %0d (%s) pt_out beat %0d: %h keep %b last %b, expected %h keep %b last %b (%s)",
                         tile.id, tile.name, position, data, keep, last, expected.beat_data(position),
                         expected.beat_keep(position), position == expected.beats() - 1,
                         config_text(expected.settings)));
      end else begin
        if (position >= expected.descriptors.size())
          fail($sformatf("tile %0d (%s) node_out beat %0d beyond the expected %0d descriptors: %h last %b",
                         tile.id, tile.name, position, expected.descriptors.size(), data[63:0], last));
        else
          fail($sformatf("tile %0d (%s) node_out beat %0d: %h last %b, expected %h last %b",
                         tile.id, tile.name, position, data[63:0], last, expected.descriptors[position],
                         position == expected.descriptors.size() - 1));
      end
      // follow the first candidate so that one fault is reported once
      kept.push_back(expected);
    end
    tile.candidates = kept;
    tile.stream_position[stream] = position + 1;
    if (stream == NODES)
      tile.last_descriptor_cycle = cycle;
    if (last) begin
      tile.stream_done[stream] = 1'b1;
      if (tile.stream_done[POINTS] && tile.stream_done[NODES]) begin
        tile.completed = 1'b1;
        tile.complete_cycle = cycle;
        tile.complete_time = $realtime;
        tile.chosen = tile.candidates[0].history_index;
        foreach (tile.candidates[i])
          if (tile.candidates[i].history_index < tile.chosen)
            tile.chosen = tile.candidates[i].history_index;
        last_chosen = tile.chosen;
        completed_count++;
        statistics_tiles++;
        statistics_points += tile.point_count;
        completion_cycles.push_back(cycle);
        completion_tiles.push_back(tile.id);
        $display("tile %0d (%s) done: %0d points, %0d descriptors, %0d cycles from first beat", tile.id,
                   tile.name, tile.point_count, tile.stream_position[NODES], cycle - tile.start_cycle);
      end
    end
  endfunction

  // a core reset drops every tile that had entered the block and not fully left it
  function automatic void core_reset_released();
    foreach (tiles[i])
      if (tiles[i].started && !tiles[i].completed && !tiles[i].dropped) begin
        tiles[i].dropped = 1'b1;
        dropped_count++;
      end
    stream_index[POINTS] = 0;
    stream_index[NODES] = 0;
    statistics_tiles = 0;
    statistics_points = 0;
  endfunction

  always @(posedge clk) begin
    cycle++;

    // no port takes a transfer while the core is in reset
    if (!rst_n) begin
      low_edges++;
      edges_since_release = 0;
      if (low_edges >= 5)
        armed = 1'b1;
    end else begin
      edges_since_release++;
    end
    if ((!rst_n && low_edges >= 5) || (rst_n && low_edges >= 5 && edges_since_release <= 2)) begin
      if (pt_in_ready)
        fail("pt_in_ready high while the core is in reset");
      if (pt_out_valid)
        fail("pt_out_valid high while the core is in reset");
      if (node_out_valid)
        fail("node_out_valid high while the core is in reset");
    end

    // outputs mean nothing before the first reset has acted
    if (armed) begin
      if (pt_in_valid && pt_in_ready) begin
        input_beats++;
        if (beat_tile < 0 || beat_tile >= tiles.size()) begin
          fail("input beat taken with no tile behind it");
        end else begin
          tile_t tile;
          tile = tiles[beat_tile];
          if (beat_first) begin
            tile.started = 1'b1;
            tile.start_cycle = cycle;
            tile.candidate_low = config_confirmed > config_floor ? config_confirmed : config_floor;
            tile.candidate_high = history_last();
          end
          if (pt_in_last) begin
            tile.input_done = 1'b1;
            tile.input_done_cycle = cycle;
          end
        end
      end

      if (pt_out_valid && pt_out_ready)
        output_beat(POINTS, pt_out_data, pt_out_keep, pt_out_last);
      if (node_out_valid && node_out_ready)
        output_beat(NODES, {64'd0, node_out_data}, 2'b00, node_out_last);
    end

    if (rst_n && low_edges > 0 && edges_since_release == 1)
      core_reset_released();
    if (rst_n && edges_since_release > 3)
      low_edges = 0;
  end

endmodule
