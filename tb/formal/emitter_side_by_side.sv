module emitter_side_by_side;

  localparam int COPIES = 4;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         stop;
  logic         start = 1'b0;
  logic [10:0]  point_count = 11'd0;
  logic         pair_valid = 1'b0;
  logic [63:0]  pair_rec0 = 64'd0;
  logic [63:0]  pair_rec1 = 64'd0;
  logic         pt_out_ready = 1'b1;
  logic         node_out_ready = 1'b1;
  logic [201:0] outputs [COPIES];
  logic         hold;
  logic         done;
  longint       mismatches [COPIES];
  longint       probe_cycles = 0;
  logic [45:0]  keys [1024];
  logic         hold_before = 1'b1;
  int           tiles;

  always #1 clk = ~clk;

  assign stop = rst;

  // copy 0 is the original with its environment checks, 1 and 2 the survivors, 3 a visible fault
  kdt_emitter original (
    .clk, .rst, .stop, .start, .point_count, .pair_valid, .pair_rec0, .pair_rec1,
    .hold (outputs[0][0]), .pt_out_valid (outputs[0][1]), .pt_out_ready, .pt_out_data (outputs[0][129:2]),
    .pt_out_keep (outputs[0][131:130]), .pt_out_last (outputs[0][132]), .node_out_valid (outputs[0][133]),
    .node_out_ready, .node_out_data (outputs[0][197:134]), .node_out_last (outputs[0][198]),
    .done (outputs[0][199]), .busy (outputs[0][200]));

  kdt_emitter_16 mutant_16 (
    .clk, .rst, .stop, .start, .point_count, .pair_valid, .pair_rec0, .pair_rec1,
    .hold (outputs[1][0]), .pt_out_valid (outputs[1][1]), .pt_out_ready, .pt_out_data (outputs[1][129:2]),
    .pt_out_keep (outputs[1][131:130]), .pt_out_last (outputs[1][132]), .node_out_valid (outputs[1][133]),
    .node_out_ready, .node_out_data (outputs[1][197:134]), .node_out_last (outputs[1][198]),
    .done (outputs[1][199]), .busy (outputs[1][200]));

  kdt_emitter_23 mutant_23 (
    .clk, .rst, .stop, .start, .point_count, .pair_valid, .pair_rec0, .pair_rec1,
    .hold (outputs[2][0]), .pt_out_valid (outputs[2][1]), .pt_out_ready, .pt_out_data (outputs[2][129:2]),
    .pt_out_keep (outputs[2][131:130]), .pt_out_last (outputs[2][132]), .node_out_valid (outputs[2][133]),
    .node_out_ready, .node_out_data (outputs[2][197:134]), .node_out_last (outputs[2][198]),
    .done (outputs[2][199]), .busy (outputs[2][200]));

  kdt_emitter_bad visible_fault (
    .clk, .rst, .stop, .start, .point_count, .pair_valid, .pair_rec0, .pair_rec1,
    .hold (outputs[3][0]), .pt_out_valid (outputs[3][1]), .pt_out_ready, .pt_out_data (outputs[3][129:2]),
    .pt_out_keep (outputs[3][131:130]), .pt_out_last (outputs[3][132]), .node_out_valid (outputs[3][133]),
    .node_out_ready, .node_out_data (outputs[3][197:134]), .node_out_last (outputs[3][198]),
    .done (outputs[3][199]), .busy (outputs[3][200]));

  assign hold = outputs[0][0];
  assign done = outputs[0][199];

  // every output in every cycle, valid or not
  always @(posedge clk) begin
    if (!rst) begin
      for (int copy = 1; copy < COPIES; copy++) begin
        if (outputs[copy][200:0] !== outputs[0][200:0]) mismatches[copy]++;
      end
      if (original.probe[1]) probe_cycles++;
    end
  end

  // sorted keys of one tile: one code, a few codes, random codes or codes in the low bits
  task automatic make_keys(input int count, input int style);
    logic [35:0] codes [$];
    logic [45:0] sorted [$];
    int          order [$];
    int          distinct;
    for (int i = 0; i < count; i++) order.push_back(i);
    order.shuffle();
    distinct = (style == 0) ? 1 : (style == 1) ? $urandom_range(1, 9) : (style == 2) ? $urandom_range(1, count) : count;
    for (int d = 0; d < distinct; d++) begin
      logic [35:0] code;
      code = {$urandom, $urandom};
      if (style == 3) code = code & 36'h00000_0fff;
      codes.push_back(code);
    end
    for (int i = 0; i < count; i++) sorted.push_back({codes[$urandom_range(0, distinct - 1)], 10'(order[i])});
    sorted.sort();
    for (int i = 0; i < count; i++) keys[i] = sorted[i];
  endtask

  function automatic logic [63:0] record(input logic [45:0] key, input logic valid);
    return {1'b0, valid, key[9:0], 16'h0, key[45:10]};
  endfunction

  // random gaps, no pair in the cycle after a hold, random output ready
  task automatic run_tile(input int count);
    int pairs;
    int sent;
    pairs = (count + 1) / 2;
    @(negedge clk);
    start = 1'b1;
    point_count = 11'(count);
    @(negedge clk);
    start = 1'b0;
    sent = 0;
    while (sent < pairs) begin
      logic blocked;
      blocked = hold_before;
      hold_before = hold;
      if (!blocked && $urandom_range(0, 3) != 0) begin
        pair_valid = 1'b1;
        pair_rec0 = record(keys[2 * sent], 1'b1);
        pair_rec1 = (2 * sent + 1 < count) ? record(keys[2 * sent + 1], 1'b1) : 64'd0;
        sent++;
      end
      else begin
        pair_valid = 1'b0;
      end
      pt_out_ready = $urandom_range(0, 3) != 0;
      node_out_ready = $urandom_range(0, 2) != 0;
      @(negedge clk);
    end
    pair_valid = 1'b0;
    while (!done) begin
      pt_out_ready = $urandom_range(0, 3) != 0;
      node_out_ready = $urandom_range(0, 2) != 0;
      @(negedge clk);
    end
    hold_before = 1'b1;
  endtask

  initial begin
    if (!$value$plusargs("tiles=%d", tiles)) tiles = 2000;
    for (int copy = 0; copy < COPIES; copy++) mismatches[copy] = 0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    for (int tile = 0; tile < tiles; tile++) begin
      int count;
      count = (tile % 5 == 0) ? 1024 : $urandom_range(1, 300);
      make_keys(count, tile % 4);
      run_tile(count);
    end
    $display("SIDE_BY_SIDE tiles %0d probe_bit1_cycles %0d mutant_16 %0d mutant_23 %0d visible_fault %0d",
      tiles, probe_cycles, mismatches[1], mismatches[2], mismatches[3]);
    $finish;
  end

endmodule
