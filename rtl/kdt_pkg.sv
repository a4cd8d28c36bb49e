package kdt_pkg;

  // queue sizing, 4 to 16
  parameter int QUEUE_DEPTH = 5;

  // tile and memory sizes
  parameter int POINT_COUNT_WIDTH = 11;
  parameter int PAIR_POINTER_WIDTH = 10;
  parameter int ADDRESS_WIDTH = 10;
  parameter int ROW_WIDTH = 8;
  parameter int BANKS = 8;
  parameter int BANKS_PER_SET = 4;

  // quantizer and code
  parameter int COORDINATE_WIDTH = 16;
  parameter int AXIS_WIDTH = 12;
  parameter int CODE_WIDTH = 36;

  // radix sort
  parameter int DIGIT_WIDTH = 6;
  parameter int BUCKETS = 64;
  parameter int COUNT_WIDTH = 11;
  parameter int LAST_PASS = 5;

  // record layout
  parameter int RECORD_WIDTH = 64;
  parameter int CODE_LSB = 0;
  parameter int INTENSITY_LSB = 36;
  parameter int INTENSITY_WIDTH = 16;
  parameter int INDEX_LSB = 52;
  parameter int INDEX_WIDTH = 10;
  parameter int VALID_BIT = 62;
  parameter int PAYLOAD_WIDTH = 62;
  parameter int QUEUE_ENTRY_WIDTH = ROW_WIDTH + PAYLOAD_WIDTH;

  typedef logic [RECORD_WIDTH-1:0] record_t;
  typedef logic [PAYLOAD_WIDTH-1:0] payload_t;
  typedef logic [ROW_WIDTH-1:0] row_t;
  typedef logic [COUNT_WIDTH-1:0] count_t;
  typedef logic [DIGIT_WIDTH-1:0] digit_t;
  typedef logic [ROW_WIDTH-1:0] mask_t;
  typedef logic [4*COUNT_WIDTH-1:0] group_t;
  typedef logic [BUCKETS-1:0] bucket_select_t;

  function automatic int index_width(input int depth);
    int width;
    width = 1;
    while ((1 << width) < depth) begin
      width = width + 1;
    end
    return width;
  endfunction

  // bank skew of a row, bit 1 under mask 1 and bit 0 under mask 0
  function automatic logic [1:0] row_skew(input row_t row, input mask_t mask0, input mask_t mask1);
    return {^(row & mask1), ^(row & mask0)};
  endfunction

  function automatic bucket_select_t bucket_decode(input digit_t digit);
    return bucket_select_t'(1) << digit;
  endfunction

  function automatic record_t point_record(input logic [CODE_WIDTH-1:0] code, input logic [INTENSITY_WIDTH-1:0] intensity, input logic [INDEX_WIDTH-1:0] index);
    record_t record;
    record = '0;
    record[CODE_LSB +: CODE_WIDTH] = code;
    record[INTENSITY_LSB +: INTENSITY_WIDTH] = intensity;
    record[INDEX_LSB +: INDEX_WIDTH] = index;
    record[VALID_BIT] = 1'b1;
    return record;
  endfunction

  function automatic record_t make_record(input payload_t payload, input logic valid);
    return {1'b0, valid, payload};
  endfunction

endpackage
