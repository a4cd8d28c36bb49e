module kdt_scatter
  import kdt_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              test_enable,

  // tile control
  input  logic                              pass_start,
  input  logic [2:0]                        pass_index,
  input  logic                              emit_start,
  input  logic                              source_set,
  input  logic [POINT_COUNT_WIDTH-1:0]      point_count,
  input  mask_t                             mask0,
  input  mask_t                             mask1,
  input  logic                              prefix_start,
  input  logic                              prefix_set,
  input  logic [1:0]                        clear_counts,
  output logic                              histogram_ready,
  output logic                              pass_done,
  output logic                              prefix_done,
  output logic                              read_busy,

  // digit 0 histogram during ingest
  input  logic                              ingest_valid0,
  input  digit_t                            ingest_digit0,
  input  logic                              ingest_valid1,
  input  digit_t                            ingest_digit1,

  // banks
  output logic [BANKS-1:0]                  bank_read_enable,
  output row_t                              read_row,
  output logic [BANKS-1:0]                  bank_drain_enable,
  output row_t [BANKS-1:0]                  drain_row,
  output record_t [BANKS-1:0]               drain_data,
  input  logic [BANKS*RECORD_WIDTH-1:0]     bank_read_data,

  // emitter
  input  logic                              emitter_hold,
  output logic                              pair_valid,
  output record_t                           pair_rec0,
  output record_t                           pair_rec1
);

  typedef logic [PAIR_POINTER_WIDTH-1:0] pair_pointer_t;

  function automatic digit_t pick_digit(input payload_t payload, input logic [2:0] select, input int first);
    digit_t digit;
    digit = '0;
    for (int k = 0; k < 3; k++) begin
      digit = digit | ({DIGIT_WIDTH{select[k]}} & payload[(2 * k + first) * DIGIT_WIDTH +: DIGIT_WIDTH]);
    end
    return digit;
  endfunction

  // mode and tile size
  logic          pass_mode;
  logic          emit_mode;
  pair_pointer_t pair_count;
  pair_pointer_t last_pair;
  logic          odd_tile;
  logic          offsets_in_set1;
  logic [2:0]    set0_digit_select;
  logic [2:0]    set1_digit_select;
  logic          read_set;
  mask_t         skew_mask0;
  mask_t         skew_mask1;
  logic          set0_pass_lanes;
  logic          pass_done_next;
  logic          emit_done_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_mode <= 1'b0;
      emit_mode <= 1'b0;
      set0_pass_lanes <= 1'b0;
    end
    else begin
      set0_pass_lanes <= (pass_start & (pass_index != 3'(LAST_PASS))) | (set0_pass_lanes & ~pass_done_next);
      pass_mode <= pass_start | (pass_mode & ~pass_done_next);
      emit_mode <= emit_start | (emit_mode & ~emit_done_next);
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start | emit_start) begin
      pair_count <= pair_pointer_t'((point_count + 11'd1) >> 1);
      last_pair <= pair_pointer_t'((point_count - 11'd1) >> 1);
      odd_tile <= point_count[0];
      read_set <= source_set;
      skew_mask0 <= mask0;
      skew_mask1 <= mask1;
    end
    if (pass_start) begin
      offsets_in_set1 <= pass_index[0];
      set0_digit_select <= 3'b001 << ((pass_index + 3'd1) >> 1);
      set1_digit_select <= 3'b001 << (pass_index >> 1);
    end
  end

  // read sequencer
  logic          hold;
  logic          hold_effective;
  pair_pointer_t read_pointer;
  pair_pointer_t accept_pointer;
  logic          issue;
  row_t          issue_row;
  logic [1:0]    issue_skew;
  logic [1:0]    issue_bank;
  logic [3:1]    flight_valid;
  logic [1:0]    flight_bank [3:1];
  logic          accept;

  assign hold_effective = (pass_mode & hold) | (emit_mode & emitter_hold);
  assign issue = (pass_mode | emit_mode) & ~hold_effective & (read_pointer != pair_count);
  assign issue_row = read_pointer[8:1];
  assign issue_skew = row_skew(issue_row, skew_mask0, skew_mask1);
  assign issue_bank = {read_pointer[0] ^ issue_skew[1], issue_skew[0]};
  assign accept = flight_valid[3] & ~hold_effective;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_read_enable[b] = issue & (read_set == b[2]) & (issue_bank[1] == b[1]);
    end
  end

  assign read_row = issue_row;

  // pairs past stage 0 are dropped on a hold and read again from the accepted pointer
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= '0;
      accept_pointer <= '0;
      flight_valid <= '0;
    end
    else if (pass_start | emit_start) begin
      read_pointer <= '0;
      accept_pointer <= '0;
      flight_valid <= '0;
    end
    else if (hold_effective) begin
      read_pointer <= accept_pointer;
      flight_valid <= '0;
    end
    else begin
      read_pointer <= read_pointer + pair_pointer_t'(issue);
      accept_pointer <= accept_pointer + pair_pointer_t'(flight_valid[3]);
      flight_valid <= {flight_valid[2:1], issue};
    end
  end

  always_ff @(posedge clk) begin
    flight_bank[1] <= issue_bank;
    flight_bank[2] <= flight_bank[1];
    flight_bank[3] <= flight_bank[2];
  end

  // stage 3, lane registers with the buckets of this pass, one-hot
  logic           lane_clk;
  logic           lane_valid;
  record_t        lane0;
  record_t        lane1;
  payload_t       select0;
  payload_t       select1;
  logic           last_odd;
  digit_t         pick00;
  digit_t         pick01;
  digit_t         pick10;
  digit_t         pick11;
  bucket_select_t set0_bucket0;
  bucket_select_t set0_bucket1;
  bucket_select_t set1_bucket0;
  bucket_select_t set1_bucket1;
  logic           set0_same;
  logic           set1_same;

  kdt_clock_gate lane_gate (
    .clk         (clk),
    .enable      (rst | accept),
    .test_enable (test_enable),
    .gated_clk   (lane_clk)
  );

  // set and bank multiplexer
  always_comb begin
    select0 = '0;
    select1 = '0;
    for (int b = 0; b < BANKS; b++) begin
      select0 = select0 | ({PAYLOAD_WIDTH{{read_set, flight_bank[3]} == 3'(b)}} & bank_read_data[b * RECORD_WIDTH +: PAYLOAD_WIDTH]);
      select1 = select1 | ({PAYLOAD_WIDTH{{read_set, flight_bank[3] ^ 2'b01} == 3'(b)}} & bank_read_data[b * RECORD_WIDTH +: PAYLOAD_WIDTH]);
    end
  end

  assign last_odd = odd_tile & (accept_pointer == last_pair);
  assign pick00 = pick_digit(select0, set0_digit_select, 0);
  assign pick01 = pick_digit(select1, set0_digit_select, 0);
  assign pick10 = pick_digit(select0, set1_digit_select, 1);
  assign pick11 = pick_digit(select1, set1_digit_select, 1);

  always_ff @(posedge lane_clk) begin
    lane0 <= make_record(select0, 1'b1);
    lane1 <= make_record(select1, ~last_odd);
    set0_bucket0 <= bucket_decode(pick00);
    set0_bucket1 <= bucket_decode(pick01);
    set1_bucket0 <= bucket_decode(pick10);
    set1_bucket1 <= bucket_decode(pick11);
    set0_same <= pick00 == pick01;
    set1_same <= pick10 == pick11;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid <= 1'b0;
    end
    else begin
      lane_valid <= accept | (lane_valid & pass_mode & hold);
    end
  end

  assign pair_valid = lane_valid & emit_mode;
  assign pair_rec0 = lane0;
  assign pair_rec1 = lane1;

  // stage 4, offsets
  logic                     take;
  logic [ADDRESS_WIDTH-1:0] set0_offset0;
  logic [ADDRESS_WIDTH-1:0] set0_offset1;
  logic [ADDRESS_WIDTH-1:0] set1_offset0;
  logic [ADDRESS_WIDTH-1:0] set1_offset1;
  logic [ADDRESS_WIDTH-1:0] offset0;
  logic [ADDRESS_WIDTH-1:0] offset1;

  assign take = lane_valid & pass_mode & ~hold;
  assign offset0 = offsets_in_set1 ? set1_offset0 : set0_offset0;
  assign offset1 = offsets_in_set1 ? set1_offset1 : set0_offset1;

  // counter sets, prefix sum
  logic       prefix_target;
  logic [3:0] prefix_read_group;
  group_t     set0_group;
  group_t     set1_group;
  logic       prefix_write;
  logic [3:0] prefix_write_group;
  group_t     prefix_values;

  // requests from tile control are registered here, beside the counters they fan out to
  logic       prefix_go;
  logic [1:0] clear_sets;

  always_ff @(posedge clk) begin
    if (rst) begin
      prefix_go <= 1'b0;
      clear_sets <= 2'b00;
    end
    else begin
      prefix_go <= prefix_start;
      clear_sets <= clear_counts;
    end
  end

  always_ff @(posedge clk) begin
    if (prefix_start) begin
      prefix_target <= prefix_set;
    end
  end

  kdt_bucket_counters set0 (
    .clk          (clk),
    .rst          (rst),
    .test_enable  (test_enable),
    .clear        (clear_sets[0]),
    .count_enable ((take & set0_pass_lanes) | ingest_valid0 | ingest_valid1),
    .lane0_valid  (set0_pass_lanes | ingest_valid0),
    .lane0_bucket (set0_pass_lanes ? set0_bucket0 : bucket_decode(ingest_digit0)),
    .lane1_valid  (set0_pass_lanes ? lane1[VALID_BIT] : ingest_valid1),
    .lane1_bucket (set0_pass_lanes ? set0_bucket1 : bucket_decode(ingest_digit1)),
    .read_bucket0 (set0_bucket0),
    .read_bucket1 (set0_bucket1),
    .same_bucket  (set0_same),
    .lane0_offset (set0_offset0),
    .lane1_offset (set0_offset1),
    .read_group   (prefix_read_group),
    .read_counts  (set0_group),
    .write_enable (prefix_write & ~prefix_target),
    .write_group  (prefix_write_group),
    .write_counts (prefix_values)
  );

  kdt_bucket_counters set1 (
    .clk          (clk),
    .rst          (rst),
    .test_enable  (test_enable),
    .clear        (clear_sets[1]),
    .count_enable (take),
    .lane0_valid  (1'b1),
    .lane0_bucket (set1_bucket0),
    .lane1_valid  (lane1[VALID_BIT]),
    .lane1_bucket (set1_bucket1),
    .read_bucket0 (set1_bucket0),
    .read_bucket1 (set1_bucket1),
    .same_bucket  (set1_same),
    .lane0_offset (set1_offset0),
    .lane1_offset (set1_offset1),
    .read_group   (prefix_read_group),
    .read_counts  (set1_group),
    .write_enable (prefix_write & prefix_target),
    .write_group  (prefix_write_group),
    .write_counts (prefix_values)
  );

  kdt_prefix_sum prefix (
    .clk          (clk),
    .rst          (rst),
    .start        (prefix_go),
    .read_group   (prefix_read_group),
    .read_counts  (prefix_target ? set1_group : set0_group),
    .write_enable (prefix_write),
    .write_group  (prefix_write_group),
    .write_counts (prefix_values),
    .done         (prefix_done)
  );

  // stage 4 registers with the destination bank, frozen by the hold
  logic                     stage4_clk;
  logic                     stage4_valid0;
  logic                     stage4_valid1;
  row_t                     stage4_row0;
  row_t                     stage4_row1;
  logic [1:0]               stage4_bank0;
  logic [1:0]               stage4_bank1;
  payload_t                 stage4_payload0;
  payload_t                 stage4_payload1;

  kdt_clock_gate stage4_gate (
    .clk         (clk),
    .enable      (rst | (pass_mode & ~hold)),
    .test_enable (test_enable),
    .gated_clk   (stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    if (rst) begin
      stage4_valid0 <= 1'b0;
      stage4_valid1 <= 1'b0;
    end
    else begin
      stage4_valid0 <= take;
      stage4_valid1 <= take & lane1[VALID_BIT];
    end
  end

  always_ff @(posedge stage4_clk) begin
    stage4_row0 <= offset0[ADDRESS_WIDTH-1:2];
    stage4_row1 <= offset1[ADDRESS_WIDTH-1:2];
    stage4_bank0 <= offset0[1:0] ^ row_skew(offset0[ADDRESS_WIDTH-1:2], skew_mask0, skew_mask1);
    stage4_bank1 <= offset1[1:0] ^ row_skew(offset1[ADDRESS_WIDTH-1:2], skew_mask0, skew_mask1);
    stage4_payload0 <= lane0[PAYLOAD_WIDTH-1:0];
    stage4_payload1 <= lane1[PAYLOAD_WIDTH-1:0];
  end

  // stage 5, queue entry
  logic                         push0;
  logic                         push1;
  logic [BANKS-1:0]             queue_in0;
  logic [BANKS-1:0]             queue_in1;
  logic [BANKS-1:0]             queue_valid;
  logic [BANKS-1:0]             queue_high;
  logic [QUEUE_ENTRY_WIDTH-1:0] queue_head [BANKS];

  assign push0 = stage4_valid0 & ~hold;
  assign push1 = stage4_valid1 & ~hold;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      queue_in0[b] = push0 & (read_set != b[2]) & (stage4_bank0 == b[1:0]);
      queue_in1[b] = push1 & (read_set != b[2]) & (stage4_bank1 == b[1:0]);
    end
  end

  // stage 6, queue heads to the bank ports
  for (genvar b = 0; b < BANKS; b++) begin : queues
    kdt_conflict_queue queue (
      .clk         (clk),
      .rst         (rst),
      .test_enable (test_enable),
      .in0_valid   (queue_in0[b]),
      .in0_data    ({stage4_row0, stage4_payload0}),
      .in1_valid   (queue_in1[b]),
      .in1_data    ({stage4_row1, stage4_payload1}),
      .out_valid   (queue_valid[b]),
      .out_data    (queue_head[b]),
      .fill_high   (queue_high[b])
    );

    assign bank_drain_enable[b] = queue_valid[b];
    assign drain_row[b] = queue_head[b][QUEUE_ENTRY_WIDTH-1:PAYLOAD_WIDTH];
    assign drain_data[b] = make_record(queue_head[b][PAYLOAD_WIDTH-1:0], 1'b1);
  end

  // hold
  always_ff @(posedge clk) begin
    if (rst) begin
      hold <= 1'b0;
    end
    else begin
      hold <= |queue_high;
    end
  end

  // pass and emission end
  logic all_accepted;

  assign all_accepted = (accept_pointer == pair_count) & ~lane_valid;
  assign histogram_ready = pass_mode & all_accepted;
  assign pass_done_next = histogram_ready & ~stage4_valid0 & ~stage4_valid1 & ~|queue_valid;
  assign emit_done_next = emit_mode & all_accepted;

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_done <= 1'b0;
    end
    else begin
      pass_done <= pass_mode & pass_done_next;
    end
  end

  assign read_busy = pass_mode | emit_mode;

endmodule
