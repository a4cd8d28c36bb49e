`timescale 1ns/1ps

module kdt_xcheck_tb;

  localparam real CORE_PERIOD_NS = 1.0;
  localparam real FABRIC_PERIOD_NS = 2.5;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int FABRIC_RESET_CYCLES = 8;
  localparam real IDLE_WINDOW_NS = 200.0;

  logic         core_clk = 1'b0;
  logic         fabric_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         fabric_rst_n = 1'b0;
  logic         pt_in_valid = 1'b0;
  logic         pt_in_ready;
  logic [127:0] pt_in_data = 'x;
  logic [1:0]   pt_in_keep = 'x;
  logic         pt_in_last = 1'bx;
  logic         pt_out_valid;
  logic         pt_out_ready = 1'b1;
  logic [127:0] pt_out_data;
  logic [1:0]   pt_out_keep;
  logic         pt_out_last;
  logic         node_out_valid;
  logic         node_out_ready = 1'b1;
  logic [63:0]  node_out_data;
  logic         node_out_last;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = 'x;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'bx;
  logic [2:0]   ahb_hsize = 'x;
  logic [31:0]  ahb_hwdata = 'x;
  logic         ahb_hready = 1'b1;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         irq;
  logic         scan_en = 1'b0;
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

  // clocks, fabric at an offset phase
  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;

  initial begin
    #0.3;
    forever #(FABRIC_PERIOD_NS / 2) fabric_clk = ~fabric_clk;
  end

  // control outputs, checked once the domain's first reset has ended
  bit core_checked = 1'b0;
  bit fabric_checked = 1'b0;
  int errors = 0;
  int core_samples = 0;
  int fabric_samples = 0;

  always @(negedge core_clk) begin
    if (core_checked) begin
      core_samples++;
      if ((^{pt_in_ready, pt_out_valid, pt_out_last, pt_out_keep, node_out_valid, node_out_last}) === 1'bx) begin
        errors++;
        if (errors <= 10)
          $display("%0.1f ns: core outputs pt_in_ready %b pt_out_valid %b pt_out_last %b pt_out_keep %b node_out_valid %b node_out_last %b",
                   $realtime, pt_in_ready, pt_out_valid, pt_out_last, pt_out_keep, node_out_valid, node_out_last);
      end
    end
  end

  always @(negedge fabric_clk) begin
    if (fabric_checked) begin
      fabric_samples++;
      if ((^{ahb_hreadyout, ahb_hresp, irq}) === 1'bx) begin
        errors++;
        if (errors <= 10)
          $display("%0.1f ns: fabric outputs ahb_hreadyout %b ahb_hresp %b irq %b", $realtime, ahb_hreadyout, ahb_hresp, irq);
      end
    end
  end

  // Each pin goes low for its minimum length. Together they overlap by the 16 ns of a
  // joint reset, since the fabric minimum is the longer.
  task automatic pulse_resets(bit core, bit fabric);
    if (core)
      core_rst_n = 1'b0;
    if (fabric)
      fabric_rst_n = 1'b0;
    fork
      if (core) begin
        #(CORE_RESET_CYCLES * CORE_PERIOD_NS) core_rst_n = 1'b1;
        core_checked = 1'b1;
      end
      if (fabric) begin
        #(FABRIC_RESET_CYCLES * FABRIC_PERIOD_NS) fabric_rst_n = 1'b1;
        fabric_checked = 1'b1;
      end
    join
  endtask

  // the start must be unknown, or the run shows nothing
  bit unknown_start;
  string idle_vcd;

  initial begin
    #(CORE_PERIOD_NS * 0.75);
    unknown_start = (^{pt_in_ready, pt_out_valid, node_out_valid, ahb_hreadyout, irq}) === 1'bx;
    $display("start: pt_in_ready %b pt_out_valid %b node_out_valid %b ahb_hreadyout %b irq %b",
             pt_in_ready, pt_out_valid, node_out_valid, ahb_hreadyout, irq);
  end

  initial begin
    pulse_resets(1'b1, 1'b1);
    $display("%0.1f ns: joint reset from the unknown start released", $realtime);
    #200.2;

    pulse_resets(1'b1, 1'b0);
    $display("%0.1f ns: core reset alone released", $realtime);
    #100.7;

    pulse_resets(1'b0, 1'b1);
    $display("%0.1f ns: fabric reset alone released", $realtime);
    #100.4;

    pulse_resets(1'b1, 1'b1);
    $display("%0.1f ns: joint reset released", $realtime);
    #200;

    // With +idle_vcd the run ends on a window of idle activity for power analysis:
    // clocks running, no tile, outputs ready.
    if ($value$plusargs("idle_vcd=%s", idle_vcd)) begin
      $dumpfile(idle_vcd);
      $dumpvars(1, dut);
      #(IDLE_WINDOW_NS);
      $dumpoff;
      $display("%0.1f ns: idle activity written to %0s", $realtime, idle_vcd);
    end

    $display("%0d core and %0d fabric samples, %0d unknown", core_samples, fabric_samples, errors);
    if (!unknown_start || errors != 0 || core_samples == 0 || fabric_samples == 0)
      $display("XCHECK FAIL");
    else
      $display("XCHECK PASS");
    $finish;
  end

endmodule
