`timescale 1ns/1ps

module kdt_scan_tb;

  localparam int CHAINS = 8;
  localparam real SHIFT_PERIOD_NS = 10.0;

  logic         core_clk = 1'b0;
  logic         fabric_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         fabric_rst_n = 1'b1;
  logic         pt_in_valid = 1'b0;
  logic         pt_in_ready;
  logic [127:0] pt_in_data = '0;
  logic [1:0]   pt_in_keep = '0;
  logic         pt_in_last = 1'b0;
  logic         pt_out_valid;
  logic         pt_out_ready = 1'b0;
  logic [127:0] pt_out_data;
  logic [1:0]   pt_out_keep;
  logic         pt_out_last;
  logic         node_out_valid;
  logic         node_out_ready = 1'b0;
  logic [63:0]  node_out_data;
  logic         node_out_last;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = '0;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         irq;
  logic         scan_en = 1'b1;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  kdtree_builder dut (
    .core_clk       (core_clk),
    .fabric_clk     (fabric_clk),
    .core_rst_n     (core_rst_n),
    .fabric_rst_n   (fabric_rst_n),
    .pt_in_valid    (pt_in_valid),
    .pt_in_ready    (pt_in_ready),
    .pt_in_data     (pt_in_data),
    .pt_in_keep     (pt_in_keep),
    .pt_in_last     (pt_in_last),
    .pt_out_valid   (pt_out_valid),
    .pt_out_ready   (pt_out_ready),
    .pt_out_data    (pt_out_data),
    .pt_out_keep    (pt_out_keep),
    .pt_out_last    (pt_out_last),
    .node_out_valid (node_out_valid),
    .node_out_ready (node_out_ready),
    .node_out_data  (node_out_data),
    .node_out_last  (node_out_last),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .irq            (irq),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // both clocks at the shift period, in phase
  always begin
    #(SHIFT_PERIOD_NS / 2);
    core_clk = ~core_clk;
    fabric_clk = ~fabric_clk;
  end

  int length [CHAINS];
  bit invert [CHAINS];
  int span;

  // Fill with zeros, a walking one, ones, a walking zero, then alternating bits.
  // Each segment is longer than the longest chain.
  function automatic bit stimulus(int t);
    if (t < span)
      return 1'b0;
    if (t == span)
      return 1'b1;
    if (t <= 2 * span)
      return 1'b0;
    if (t <= 3 * span)
      return 1'b1;
    if (t == 3 * span + 1)
      return 1'b0;
    if (t <= 4 * span + 1)
      return 1'b1;
    return t[0];
  endfunction

  initial begin
    int longest;
    int total;
    int checked [CHAINS];
    int errors [CHAINS];
    int failures;
    bit expected;
    int chain_length;
    int chain_invert;

    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), chain_length) || !$value$plusargs($sformatf("invert%0d=%%d", c), chain_invert)) begin
        $display("SCAN FAIL: no +length%0d or +invert%0d", c, c);
        $finish;
      end
      length[c] = chain_length;
      invert[c] = chain_invert[0];
      if (length[c] < 1) begin
        $display("SCAN FAIL: chain %0d has length %0d", c, length[c]);
        $finish;
      end
      if (length[c] > longest)
        longest = length[c];
      checked[c] = 0;
      errors[c] = 0;
    end
    span = longest + 2;
    total = 5 * span + 2 + longest;

    for (int t = 0; t < total; t++) begin
      scan_in = {CHAINS{stimulus(t)}};
      @(posedge core_clk);
      @(negedge core_clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (t >= length[c] - 1) begin
          expected = stimulus(t - length[c] + 1) ^ invert[c];
          checked[c]++;
          if (scan_out[c] !== expected) begin
            errors[c]++;
            if (errors[c] <= 3)
              $display("chain %0d: shift %0d, scan_out %b, expected %b", c, t, scan_out[c], expected);
          end
        end
      end
    end

    failures = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: length %0d, %0s, %0d bits checked, %0d wrong", c, length[c],
               invert[c] ? "inverting" : "non-inverting", checked[c], errors[c]);
      if (errors[c] != 0)
        failures++;
    end
    if (failures != 0)
      $display("SCAN FAIL: %0d chains", failures);
    else
      $display("SCAN PASS");
    $finish;
  end

endmodule
