module kdt_bucket_counters
  import kdt_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     test_enable,
  input  logic                     clear,

  // count inputs, one-hot buckets
  input  logic                     count_enable,
  input  logic                     lane0_valid,
  input  bucket_select_t           lane0_bucket,
  input  logic                     lane1_valid,
  input  bucket_select_t           lane1_bucket,

  // offset reads, one-hot buckets
  input  bucket_select_t           read_bucket0,
  input  bucket_select_t           read_bucket1,
  input  logic                     same_bucket,
  output logic [ADDRESS_WIDTH-1:0] lane0_offset,
  output logic [ADDRESS_WIDTH-1:0] lane1_offset,

  // prefix sum port
  input  logic [3:0]               read_group,
  output group_t                   read_counts,
  input  logic                     write_enable,
  input  logic [3:0]               write_group,
  input  group_t                   write_counts
);

  count_t                   counts [BUCKETS];
  logic [BUCKETS-1:0]       hit0;
  logic [BUCKETS-1:0]       hit1;
  logic [ADDRESS_WIDTH-1:0] lane0_count;
  logic [ADDRESS_WIDTH-1:0] lane1_count;
  logic                     counter_clk;

  kdt_clock_gate gate (
    .clk         (clk),
    .enable      (rst | clear | count_enable | write_enable),
    .test_enable (test_enable),
    .gated_clk   (counter_clk)
  );

  assign hit0 = {BUCKETS{count_enable & lane0_valid}} & lane0_bucket;
  assign hit1 = {BUCKETS{count_enable & lane1_valid}} & lane1_bucket;

  // increment and write back, two records of one bucket add 2
  always_ff @(posedge counter_clk) begin
    for (int i = 0; i < BUCKETS; i++) begin
      if (rst | clear) begin
        counts[i] <= '0;
      end
      else if (write_enable & (write_group == 4'(i / 4))) begin
        counts[i] <= write_counts[(i % 4) * COUNT_WIDTH +: COUNT_WIDTH];
      end
      else begin
        counts[i] <= counts[i] + {9'd0, hit0[i] & hit1[i], hit0[i] ^ hit1[i]};
      end
    end
  end

  // the top count bit is not read, since offsets of valid records stay below 1,024
  always_comb begin
    lane0_count = '0;
    lane1_count = '0;
    for (int i = 0; i < BUCKETS; i++) begin
      lane0_count = lane0_count | ({ADDRESS_WIDTH{read_bucket0[i]}} & counts[i][ADDRESS_WIDTH-1:0]);
      lane1_count = lane1_count | ({ADDRESS_WIDTH{read_bucket1[i]}} & counts[i][ADDRESS_WIDTH-1:0]);
    end
  end

  // lane 1 takes o + 1 in a shared bucket
  assign lane0_offset = lane0_count;
  assign lane1_offset = lane1_count + {9'd0, same_bucket};

  assign read_counts = {counts[{read_group, 2'd3}], counts[{read_group, 2'd2}], counts[{read_group, 2'd1}], counts[{read_group, 2'd0}]};

endmodule
