module kdt_emitter
  import kdt_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         stop,
  input  logic         start,
  input  logic [10:0]  point_count,
  input  logic         pair_valid,
  input  logic [63:0]  pair_rec0,
  input  logic [63:0]  pair_rec1,
  output logic         hold,
  output logic         pt_out_valid,
  input  logic         pt_out_ready,
  output logic [127:0] pt_out_data,
  output logic [1:0]   pt_out_keep,
  output logic         pt_out_last,
  output logic         node_out_valid,
  input  logic         node_out_ready,
  output logic [63:0]  node_out_data,
  output logic         node_out_last,
  output logic         done,
  output logic         busy
);

  localparam int KEY_BITS = CODE_WIDTH + INDEX_WIDTH;
  localparam int DELTA_DEPTH = 16;
  localparam int DELTA_POINTER = $clog2(DELTA_DEPTH);
  localparam int DELTA_RELEASE = 8;
  localparam int POINT_DEPTH = 2;
  localparam int NODE_DEPTH = 2;
  localparam logic [5:0] END_OF_TILE = 6'd63;

  typedef struct packed {
    logic        last;
    logic        second_valid;
    logic [63:0] second;
    logic [63:0] first;
  } point_pair_t;

  typedef struct packed {
    logic        last;
    logic        node;
    logic [5:0]  split;
    logic [9:0]  split_position;
    logic [9:0]  first;
    logic [10:0] end_position;
  } descriptor_t;

  typedef struct packed {
    logic        node;
    logic [5:0]  split;
    logic [10:0] count;
    logic [9:0]  split_position;
    logic [9:0]  first;
  } descriptor_beat_t;

  typedef enum logic [1:0] {
    ENGINE_IDLE,
    ENGINE_BOUNDARY,
    ENGINE_RIGHT_LEAF,
    ENGINE_NODE
  } engine_state_t;

  // highest set bit, as a tree of 2:1 selections
  function automatic logic [5:0] highest_bit(input logic [KEY_BITS-1:0] value);
    logic [63:0] found;
    logic [5:0]  index [64];
    found = 64'(value);
    for (int k = 0; k < 64; k++) begin
      index[k] = 6'd0;
    end
    for (int level = 0; level < 6; level++) begin
      for (int k = 0; k < (32 >> level); k++) begin
        index[k] = found[2*k+1] ? (index[2*k+1] | 6'(1 << level)) : index[2*k];
        found[k] = found[2*k+1] | found[2*k];
      end
    end
    return index[0];
  endfunction

  // sklansky prefix: each level joins a block to the last bit of the block below it
  function automatic logic [KEY_BITS-1:0] lowest_one(input logic [KEY_BITS-1:0] value);
    logic [KEY_BITS-1:0] covered;
    covered = value;
    for (int level = 0; level < 6; level++) begin
      for (int i = 0; i < KEY_BITS; i++) begin
        if (((i >> level) & 1) == 1) begin
          covered[i] = covered[i] | covered[((i >> level) << level) - 1];
        end
      end
    end
    return value & ~(covered << 1);
  endfunction

  function automatic logic [KEY_BITS-1:0] highest_one(input logic [KEY_BITS-1:0] value);
    logic [KEY_BITS-1:0] reversed;
    logic [KEY_BITS-1:0] covered;
    for (int i = 0; i < KEY_BITS; i++) begin
      reversed[i] = value[KEY_BITS-1-i];
    end
    covered = lowest_one(reversed);
    for (int i = 0; i < KEY_BITS; i++) begin
      reversed[i] = covered[KEY_BITS-1-i];
    end
    return reversed;
  endfunction

  function automatic logic [5:0] one_hot_index(input logic [KEY_BITS-1:0] one_hot);
    logic [KEY_BITS-1:0] column;
    logic [5:0]          index;
    for (int j = 0; j < 6; j++) begin
      for (int b = 0; b < KEY_BITS; b++) begin
        column[b] = 1'((b >> j) & 1);
      end
      index[j] = |(one_hot & column);
    end
    return index;
  endfunction

  function automatic logic [5:0] index_or_none(input logic [KEY_BITS-1:0] one_hot);
    return one_hot_index(one_hot) | {6{~|one_hot}};
  endfunction

  // tile state
  logic        tile_active;
  logic        tile_first_pair;
  logic [9:0]  last_position;
  logic [8:0]  pair_index;
  logic        points_finished;
  logic        nodes_finished;
  logic        finish;

  // input keys and deltas
  logic [KEY_BITS-1:0] key_first;
  logic [KEY_BITS-1:0] key_second;
  logic [KEY_BITS-1:0] key_previous;
  logic                second_valid_in;
  logic [5:0]          delta_outer;
  logic [5:0]          delta_inner;
  logic                outer_present;
  logic                inner_present;

  assign key_first = {pair_rec0[CODE_LSB +: CODE_WIDTH], pair_rec0[INDEX_LSB +: INDEX_WIDTH]};
  assign key_second = {pair_rec1[CODE_LSB +: CODE_WIDTH], pair_rec1[INDEX_LSB +: INDEX_WIDTH]};
  assign second_valid_in = pair_rec1[VALID_BIT];
  assign delta_outer = highest_bit(key_previous ^ key_first);
  assign delta_inner = highest_bit(key_first ^ key_second);
  assign outer_present = pair_valid & ~tile_first_pair;
  assign inner_present = pair_valid & second_valid_in;

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      key_previous <= key_second;
    end
  end

  // delta queue
  logic [5:0] delta_store [DELTA_DEPTH];
  logic [DELTA_POINTER-1:0] delta_write;
  logic [DELTA_POINTER-1:0] delta_write_next;
  logic [DELTA_POINTER-1:0] delta_read;
  logic [DELTA_POINTER:0]   delta_count;
  logic       delta_available;
  logic       delta_take;
  logic [5:0] head_split;
  logic       head_valid;
  logic [5:0] delta_slot0;
  logic       delta_slot0_enable;
  logic       delta_slot1_enable;
  logic [1:0] delta_added;
  logic       delta_consume;

  assign delta_slot0 = outer_present ? delta_outer : delta_inner;
  assign delta_slot0_enable = outer_present | inner_present;
  assign delta_slot1_enable = outer_present & inner_present;
  assign delta_added = {1'b0, outer_present} + {1'b0, inner_present};
  assign delta_write_next = delta_write + 1'b1;
  assign delta_available = delta_count != '0;
  assign delta_take = delta_available & (~head_valid | delta_consume);

  always_ff @(posedge clk) begin
    for (int k = 0; k < DELTA_DEPTH; k++) begin
      if (delta_slot0_enable && delta_write == DELTA_POINTER'(k)) begin
        delta_store[k] <= delta_slot0;
      end
      else if (delta_slot1_enable && delta_write_next == DELTA_POINTER'(k)) begin
        delta_store[k] <= delta_inner;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      delta_write <= '0;
      delta_read <= '0;
      delta_count <= '0;
    end
    else begin
      delta_write <= delta_write + DELTA_POINTER'(delta_added);
      delta_read <= delta_read + DELTA_POINTER'(delta_take);
      delta_count <= delta_count + (DELTA_POINTER+1)'(delta_added) - (DELTA_POINTER+1)'(delta_take);
    end
  end

  // boundary head, registered to keep the queue read out of the engine cycle
  always_ff @(posedge clk) begin
    if (delta_take) begin
      head_split <= delta_store[delta_read];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      head_valid <= 1'b0;
    end
    else if (delta_take) begin
      head_valid <= 1'b1;
    end
    else if (delta_consume) begin
      head_valid <= 1'b0;
    end
  end

  // point store
  point_pair_t point_store [POINT_DEPTH];
  point_pair_t point_in;
  point_pair_t point_next;
  point_pair_t point_push_data;
  logic        point_read;
  logic        point_write;
  logic [1:0]  point_stored;
  logic        point_from_store;
  logic        point_bypass;
  logic        point_to_store;
  logic        point_push;
  logic [2:0]  point_load;

  // point output buffer, the port register and one skid entry
  point_pair_t point_skid;
  logic [63:0] point_head_first;
  logic [63:0] point_head_second;
  logic        point_head_second_valid;
  logic        point_head_last;
  logic        point_out_full;
  logic        point_out_free;
  logic        point_accept;
  logic        point_head_load;
  logic        point_skid_load;

  assign point_in.last = pair_index == last_position[9:1];
  assign point_in.second_valid = second_valid_in;
  assign point_in.second = second_valid_in ? pair_rec1 : 64'd0;
  assign point_in.first = pair_rec0;
  assign point_next = point_store[point_read];

  // the store sees only the registered buffer state, never pt_out_ready
  assign point_from_store = ~point_out_full & (point_stored != 2'd0);
  assign point_bypass = ~point_out_full & (point_stored == 2'd0) & pair_valid;
  assign point_to_store = pair_valid & ~point_bypass;
  assign point_push = point_from_store | point_bypass;
  assign point_push_data = point_from_store ? point_next : point_in;

  always_ff @(posedge clk) begin
    if (point_to_store) begin
      point_store[point_write] <= point_in;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      point_read <= 1'b0;
      point_write <= 1'b0;
      point_stored <= 2'd0;
    end
    else begin
      point_read <= point_read ^ point_from_store;
      point_write <= point_write ^ point_to_store;
      point_stored <= point_stored + 2'(point_to_store) - 2'(point_from_store);
    end
  end

  // output buffer pop
  assign point_out_free = ~pt_out_valid | pt_out_ready;
  assign point_accept = pt_out_valid & pt_out_ready;
  assign point_head_load = point_out_free & (point_out_full | point_push);
  assign point_skid_load = point_push & pt_out_valid & ~pt_out_ready;

  always_ff @(posedge clk) begin
    if (point_skid_load) begin
      point_skid <= point_push_data;
    end
    if (point_head_load) begin
      point_head_second <= point_out_full ? point_skid.second : point_push_data.second;
      point_head_first <= point_out_full ? point_skid.first : point_push_data.first;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pt_out_valid <= 1'b0;
      point_out_full <= 1'b0;
      point_head_second_valid <= 1'b0;
      point_head_last <= 1'b0;
    end
    else begin
      if (point_head_load) begin
        point_head_second_valid <= point_out_full ? point_skid.second_valid : point_push_data.second_valid;
        point_head_last <= point_out_full ? point_skid.last : point_push_data.last;
      end
      pt_out_valid <= ~stop & (point_out_full | point_push | (pt_out_valid & ~pt_out_ready));
      point_out_full <= ~pt_out_ready & (point_out_full | (pt_out_valid & point_push));
    end
  end

  assign pt_out_data = {point_head_second, point_head_first};
  assign pt_out_keep = {point_head_second_valid, 1'b1};
  assign pt_out_last = point_head_last;

  // read path hold
  // both counts leave out this cycle's consumption, so the hold stays off the engine's decision path
  // and off the output ready
  logic [5:0] delta_load;
  logic       delta_hold;
  logic       point_hold;

  assign delta_load = 6'(delta_count) + (pair_valid ? 6'd2 : 6'd0);
  assign point_load = 3'(point_stored) + 3'(pt_out_valid) + 3'(point_out_full) + 3'(pair_valid);
  assign delta_hold = hold ? (delta_load > 6'(DELTA_RELEASE)) : (delta_load > 6'(DELTA_DEPTH - 4));
  assign point_hold = hold ? (point_load > 3'(POINT_DEPTH + 1)) : (point_load > 3'(POINT_DEPTH));

  always_ff @(posedge clk) begin
    if (rst) begin
      hold <= 1'b0;
    end
    else begin
      hold <= delta_hold | point_hold;
    end
  end

  // subtree engine
  // boundary_state copies state == ENGINE_BOUNDARY for the stack read select only, to keep the
  // heavily loaded state flops off that path
  // open subtrees are indexed by split bit, which strictly falls from the bottom of the stack to its top.
  // the probe selects the one position that is read: the lowest pending subtree while boundaries are
  // scanned, the top subtree while nodes are popped. pending_first is the split position of closed_top.
  // probe and closed_top also keep their bit as a binary index, 63 when empty, for the pop compares.
  engine_state_t            state;
  logic                     boundary_state;
  logic [KEY_BITS-1:0]      open_valid;
  logic [KEY_BITS-1:0]      open_left_done;
  logic [9:0]               open_position [KEY_BITS];
  logic [KEY_BITS-1:0]      probe;
  logic [5:0]               probe_index;
  logic [KEY_BITS-1:0]      closed_top;
  logic [5:0]               closed_index;
  logic [9:0]               pending_first;
  logic [10:0]              position_end;
  logic [9:0]               fire_position;
  logic                     at_end;
  logic                     single_leaf;
  logic [5:0]               pop_bit;
  logic [9:0]               pop_position;

  logic                engine_step;
  logic                boundary_ready;
  logic [5:0]          boundary_split;
  logic [7:0]          split_high_above;
  logic [7:0]          split_high_equal;
  logic [7:0]          split_low_above;
  logic [7:0]          split_low_equal;
  logic [KEY_BITS-1:0] below;
  logic [KEY_BITS-1:0] push_select;
  logic [KEY_BITS-1:0] position_column;
  logic [9:0]          probe_position;
  logic                probe_any;
  logic                probe_below;
  logic [KEY_BITS-1:0] pending;
  logic [KEY_BITS-1:0] pending_after_probe;
  logic                fire;
  logic                fire_popped;
  logic                closed_popped;
  logic                emitting;
  logic                right_leaf_now;
  logic [KEY_BITS-1:0] done_after_fire;
  logic [KEY_BITS-1:0] bottom_candidate;
  logic                bottom_survives;
  logic [KEY_BITS-1:0] first_pop;
  logic [KEY_BITS-1:0] next_top;
  logic                advance;

  // descriptor store
  logic        emit_valid;
  descriptor_t emit;
  descriptor_t node_store [NODE_DEPTH];
  descriptor_t node_next;
  logic        node_read;
  logic        node_write;
  logic [1:0]  node_stored;
  logic        node_move;
  logic        node_room;

  // descriptor output buffer, the port register and one skid entry
  descriptor_beat_t node_beat;
  descriptor_beat_t node_skid;
  descriptor_beat_t node_head;
  logic             node_skid_last;
  logic             node_head_last;
  logic             node_out_full;
  logic             node_out_free;
  logic             node_accept;
  logic             node_head_load;
  logic             node_skid_load;

  // the engine sees only the registered buffer state, never node_out_ready
  assign node_move = ~node_out_full & (node_stored != 2'd0);
  assign node_room = (node_stored != 2'(NODE_DEPTH)) | node_move;
  assign engine_step = node_room & (state != ENGINE_IDLE);

  always_comb begin
    boundary_split = at_end ? END_OF_TILE : head_split;
    for (int k = 0; k < 8; k++) begin
      split_high_above[k] = boundary_split[5:3] > 3'(k);
      split_high_equal[k] = boundary_split[5:3] == 3'(k);
      split_low_above[k] = boundary_split[2:0] > 3'(k);
      split_low_equal[k] = boundary_split[2:0] == 3'(k);
    end
    for (int b = 0; b < KEY_BITS; b++) begin
      below[b] = split_high_above[b / 8] | (split_high_equal[b / 8] & split_low_above[b % 8]);
      push_select[b] = split_high_equal[b / 8] & split_low_equal[b % 8];
    end
    boundary_ready = at_end | head_valid;

    for (int j = 0; j < 10; j++) begin
      for (int b = 0; b < KEY_BITS; b++) begin
        position_column[b] = open_position[b][j];
      end
      probe_position[j] = |(probe & position_column);
    end
    probe_any = ~&probe_index;
    probe_below = probe_index < boundary_split;

    pending = open_valid & ~open_left_done;
    pending_after_probe = highest_one(pending & ~probe);
    fire = probe_any & (pending_first == fire_position);
    fire_popped = fire & probe_below;
    closed_popped = closed_index < boundary_split;
    emitting = closed_popped | fire_popped;
    right_leaf_now = closed_popped & ~fire;
    done_after_fire = open_left_done | (fire ? probe : '0);
    bottom_candidate = fire ? pending_after_probe : probe;
    bottom_survives = fire ? |(pending_after_probe & ~below) : (probe_any & ~probe_below);
    first_pop = fire_popped ? probe : closed_top;
    next_top = lowest_one(open_valid & (boundary_state ? (open_left_done & ~closed_top) : ~probe));
  end

  // descriptor emission
  always_comb begin
    emit_valid = 1'b0;
    emit.last = 1'b0;
    emit.node = 1'b0;
    emit.split = pop_bit;
    emit.split_position = pop_position;
    emit.first = probe_position;
    emit.end_position = position_end;
    if (engine_step) begin
      case (state)
        ENGINE_BOUNDARY: begin
          if (boundary_ready) begin
            if (fire) begin
              emit_valid = 1'b1;
              emit.first = pending_first;
              emit.end_position = {1'b0, probe_position};
            end
            else if (right_leaf_now) begin
              emit_valid = 1'b1;
              emit.first = pending_first;
            end
            else if (at_end && single_leaf) begin
              emit_valid = 1'b1;
              emit.last = 1'b1;
              emit.first = 10'd0;
            end
          end
        end
        ENGINE_RIGHT_LEAF: begin
          emit_valid = 1'b1;
        end
        ENGINE_NODE: begin
          emit_valid = 1'b1;
          emit.node = 1'b1;
          emit.last = at_end & ~probe_any;
        end
        default: begin
          emit_valid = 1'b0;
        end
      endcase
    end
  end

  assign advance = engine_step & ~at_end & (((state == ENGINE_BOUNDARY) & boundary_ready & ~emitting) | ((state == ENGINE_NODE) & ~probe_below));
  assign delta_consume = advance;

  // no open subtree ever has the split bit of the boundary at hand, so its position is written
  // before the push is decided, which keeps the emitting decision off the write enables
  always_ff @(posedge clk) begin
    for (int b = 0; b < KEY_BITS; b++) begin
      if (engine_step && state == ENGINE_BOUNDARY && boundary_ready && push_select[b]) begin
        open_position[b] <= position_end[9:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= ENGINE_IDLE;
      boundary_state <= 1'b0;
      open_valid <= '0;
      open_left_done <= '0;
      probe <= '0;
      probe_index <= 6'd63;
      closed_top <= '0;
      closed_index <= 6'd63;
    end
    else if (start) begin
      state <= ENGINE_BOUNDARY;
      boundary_state <= 1'b1;
      open_valid <= '0;
      open_left_done <= '0;
      probe <= '0;
      probe_index <= 6'd63;
      closed_top <= '0;
      closed_index <= 6'd63;
      pending_first <= 10'd0;
    end
    else begin
      if (engine_step) begin
        case (state)
          ENGINE_BOUNDARY: begin
            if (boundary_ready) begin
              if (fire) begin
                pending_first <= probe_position;
              end
              open_valid <= (open_valid & ~(below & ~done_after_fire) & ~(right_leaf_now ? closed_top : '0)) | (emitting ? '0 : push_select);
              open_left_done <= done_after_fire & ~push_select;
              if (right_leaf_now) begin
                pop_bit <= closed_index;
                pop_position <= pending_first;
                probe <= next_top;
                probe_index <= index_or_none(next_top);
                state <= ENGINE_NODE;
                boundary_state <= 1'b0;
              end
              else if (emitting) begin
                probe <= first_pop;
                probe_index <= fire_popped ? probe_index : closed_index;
                state <= ENGINE_RIGHT_LEAF;
                boundary_state <= 1'b0;
              end
              else begin
                probe <= bottom_survives ? bottom_candidate : push_select;
                probe_index <= bottom_survives ? (fire ? index_or_none(pending_after_probe) : probe_index) : boundary_split;
                if (fire) begin
                  closed_top <= probe;
                  closed_index <= probe_index;
                end
                if (at_end) begin
                  state <= ENGINE_IDLE;
                  boundary_state <= 1'b0;
                end
              end
            end
          end
          ENGINE_RIGHT_LEAF: begin
            pop_bit <= probe_index;
            pop_position <= probe_position;
            open_valid <= open_valid & ~probe;
            probe <= next_top;
            probe_index <= index_or_none(next_top);
            state <= ENGINE_NODE;
            boundary_state <= 1'b0;
          end
          ENGINE_NODE: begin
            if (probe_below) begin
              pop_bit <= probe_index;
              pop_position <= probe_position;
              open_valid <= open_valid & ~probe;
              probe <= next_top;
              probe_index <= index_or_none(next_top);
            end
            else if (at_end) begin
              state <= ENGINE_IDLE;
              boundary_state <= 1'b0;
            end
            else begin
              open_valid <= open_valid | push_select;
              open_left_done <= open_left_done | push_select;
              pending_first <= position_end[9:0];
              probe <= '0;
              probe_index <= 6'd63;
              closed_top <= push_select;
              closed_index <= boundary_split;
              state <= ENGINE_BOUNDARY;
              boundary_state <= 1'b1;
            end
          end
          default: begin
            state <= ENGINE_IDLE;
            boundary_state <= 1'b0;
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      position_end <= 11'd1;
      fire_position <= 10'h3f0;
      at_end <= point_count == 11'd1;
      single_leaf <= point_count <= 11'd16;
    end
    else if (advance) begin
      position_end <= position_end + 11'd1;
      fire_position <= fire_position + 10'd1;
      at_end <= position_end == {1'b0, last_position};
    end
  end

  // descriptor store and format
  assign node_next = node_store[node_read];

  always_ff @(posedge clk) begin
    if (emit_valid) begin
      node_store[node_write] <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      node_read <= 1'b0;
      node_write <= 1'b0;
      node_stored <= 2'd0;
    end
    else begin
      node_read <= node_read ^ node_move;
      node_write <= node_write ^ emit_valid;
      node_stored <= node_stored + 2'(emit_valid) - 2'(node_move);
    end
  end

  assign node_beat.node = node_next.node;
  assign node_beat.split = node_next.node ? node_next.split : 6'd0;
  assign node_beat.count = node_next.end_position - {1'b0, node_next.first};
  assign node_beat.split_position = node_next.node ? node_next.split_position : 10'd0;
  assign node_beat.first = node_next.first;

  // output buffer pop
  assign node_out_free = ~node_out_valid | node_out_ready;
  assign node_accept = node_out_valid & node_out_ready;
  assign node_head_load = node_out_free & (node_out_full | node_move);
  assign node_skid_load = node_move & node_out_valid & ~node_out_ready;

  always_ff @(posedge clk) begin
    if (node_skid_load) begin
      node_skid <= node_beat;
      node_skid_last <= node_next.last;
    end
    if (node_head_load) begin
      node_head <= node_out_full ? node_skid : node_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      node_out_valid <= 1'b0;
      node_out_full <= 1'b0;
      node_head_last <= 1'b0;
    end
    else begin
      if (node_head_load) begin
        node_head_last <= node_out_full ? node_skid_last : node_next.last;
      end
      node_out_valid <= ~stop & (node_out_full | node_move | (node_out_valid & ~node_out_ready));
      node_out_full <= ~node_out_ready & (node_out_full | (node_out_valid & node_move));
    end
  end

  assign node_out_data = {node_head.node, 1'b0, node_head.split, 5'd0, node_head.count, 10'd0, node_head.split_position, 10'd0, node_head.first};
  assign node_out_last = node_head_last;

  // tile bookkeeping
  assign finish = tile_active & (points_finished | (point_accept & pt_out_last)) & (nodes_finished | (node_accept & node_out_last));

  always_ff @(posedge clk) begin
    if (start) begin
      last_position <= 10'(point_count - 11'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tile_active <= 1'b0;
      tile_first_pair <= 1'b0;
      pair_index <= 9'd0;
      points_finished <= 1'b0;
      nodes_finished <= 1'b0;
      done <= 1'b0;
    end
    else if (start) begin
      tile_active <= 1'b1;
      tile_first_pair <= 1'b1;
      pair_index <= 9'd0;
      points_finished <= 1'b0;
      nodes_finished <= 1'b0;
      done <= 1'b0;
    end
    else begin
      if (pair_valid) begin
        tile_first_pair <= 1'b0;
        pair_index <= pair_index + 9'd1;
      end
      if (point_accept && pt_out_last) begin
        points_finished <= 1'b1;
      end
      if (node_accept && node_out_last) begin
        nodes_finished <= 1'b1;
      end
      if (finish) begin
        tile_active <= 1'b0;
      end
      done <= finish;
    end
  end

  assign busy = tile_active;

endmodule
