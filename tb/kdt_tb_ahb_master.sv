`timescale 1ns/1ps

module kdt_tb_ahb_master
  import kdt_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  localparam int KIND_IDLE = 0;
  localparam int KIND_DUT = 1;
  localparam int KIND_OTHER = 2;

  typedef struct {
    int          id;
    int          kind;
    bit          write;
    logic [11:0] address;
    logic [2:0]  size;
    logic [1:0]  trans;
    logic [31:0] data;
    int          waits;
  } transfer_t;

  transfer_t pending[$];
  transfer_t address_phase;
  transfer_t data_phase;
  bit address_valid;
  bit data_valid;
  int other_waits;
  int next_id;

  bit result_done[int];
  bit result_error[int];
  logic [31:0] result_data[int];

  longint fabric_cycle;

  // another slave's wait states hold the bus through hready
  logic other_phase;
  logic other_ready;

  // The interconnect's data-phase select is reset at power-up, so its default slave
  // drives hready high until the first release of fabric_rst_n. The integration
  // notes (section Resets) require one cycle of hready at 1 while fabric_rst_n is low
  // after power-up, since the block's address capture flops have no reset. Later
  // fabric resets keep hready on the selected slave, so that a transfer taken in a
  // reset is held as the interface specification says.
  logic powered_up;

  assign hready = !powered_up ? 1'b1 : other_phase ? other_ready : hreadyout;

  always @(posedge clk)
    if (rst_n)
      powered_up <= 1'b1;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'b010;
    hwdata = '0;
    address_valid = 1'b0;
    data_valid = 1'b0;
    other_waits = 0;
    other_phase = 1'b0;
    other_ready = 1'b1;
    powered_up = 1'b0;
  end

  task automatic drive_address(transfer_t transfer);
    case (transfer.kind)
      KIND_DUT: begin
        hsel <= 1'b1;
        haddr <= transfer.address;
        htrans <= transfer.trans;
        hwrite <= transfer.write;
        hsize <= transfer.size;
      end
      KIND_OTHER: begin
        hsel <= 1'b0;
        haddr <= transfer.address;
        htrans <= 2'b10;
        hwrite <= transfer.write;
        hsize <= transfer.size;
      end
      default: drive_idle();
    endcase
  endtask

  task automatic drive_idle();
    logic [31:0] noise;
    noise = random_word();
    hsel <= noise[0];
    haddr <= noise[15:4];
    htrans <= 2'b00;
    hwrite <= noise[1];
    hsize <= noise[18:16];
  endtask

  // bus engine
  always @(posedge clk) begin
    bit ready_now;
    bit error_first;
    ready_now = hready;
    error_first = data_valid && data_phase.kind == KIND_DUT && !hreadyout && hresp;
    fabric_cycle++;

    if (data_valid && ready_now) begin
      if (data_phase.kind == KIND_DUT) begin
        result_error[data_phase.id] = hresp;
        result_data[data_phase.id] = hrdata;
      end
      result_done[data_phase.id] = 1'b1;
      data_valid = 1'b0;
    end else if (data_valid && data_phase.kind == KIND_OTHER && other_waits > 0) begin
      other_waits--;
    end

    if (error_first) begin
      // the master cancels the transfer behind an error and issues it again later
      if (address_valid && address_phase.kind != KIND_IDLE)
        pending.push_front(address_phase);
      address_valid = 1'b0;
      drive_idle();
    end else if (ready_now) begin
      if (address_valid) begin
        if (address_phase.kind == KIND_OTHER || (address_phase.kind == KIND_DUT && address_phase.trans[1])) begin
          data_phase = address_phase;
          data_valid = 1'b1;
          other_waits = address_phase.waits;
          hwdata <= address_phase.write ? address_phase.data : random_word();
        end else begin
          result_error[address_phase.id] = 1'b0;
          result_data[address_phase.id] = '0;
          result_done[address_phase.id] = 1'b1;
          hwdata <= random_word();
        end
        address_valid = 1'b0;
      end
      if (pending.size() > 0) begin
        address_phase = pending.pop_front();
        address_valid = 1'b1;
        drive_address(address_phase);
      end else begin
        drive_idle();
      end
    end

    other_phase <= data_valid && data_phase.kind == KIND_OTHER;
    other_ready <= other_waits == 0;
  end

  // transfer requests

  function automatic int post(int kind, bit write, logic [11:0] address, logic [31:0] data,
                              logic [2:0] size = 3'b010, logic [1:0] trans = 2'b10, int waits = 0);
    transfer_t transfer;
    transfer.id = next_id++;
    transfer.kind = kind;
    transfer.write = write;
    transfer.address = address;
    transfer.data = data;
    transfer.size = size;
    transfer.trans = trans;
    transfer.waits = waits;
    result_done[transfer.id] = 1'b0;
    pending.push_back(transfer);
    return transfer.id;
  endfunction

  function automatic int post_write(logic [11:0] address, logic [31:0] data);
    return post(KIND_DUT, 1'b1, address, data);
  endfunction

  function automatic int post_read(logic [11:0] address);
    return post(KIND_DUT, 1'b0, address, '0);
  endfunction

  task automatic wait_done(int id, output bit error, output logic [31:0] data);
    int waited;
    waited = 0;
    while (!result_done[id]) begin
      @(posedge clk);
      waited++;
      if (waited == 2000) begin
        fail($sformatf("AHB transfer %0d not finished after 2000 fabric cycles", id));
        break;
      end
    end
    error = result_error[id];
    data = result_data[id];
    result_done.delete(id);
    result_error.delete(id);
    result_data.delete(id);
  endtask

  task automatic wait_all();
    int waited;
    waited = 0;
    while (pending.size() > 0 || address_valid || data_valid) begin
      @(posedge clk);
      waited++;
      if (waited == 20000) begin
        fail("AHB master still busy after 20000 fabric cycles");
        break;
      end
    end
  endtask

  task automatic write(logic [11:0] address, logic [31:0] data, bit expect_error = 1'b0);
    bit error;
    logic [31:0] unused;
    wait_done(post_write(address, data), error, unused);
    if (error != expect_error)
      fail($sformatf("AHB write %h: response %s, expected %s", address, error ? "ERROR" : "OKAY",
                     expect_error ? "ERROR" : "OKAY"));
  endtask

  task automatic read(logic [11:0] address, output logic [31:0] data, input bit expect_error = 1'b0);
    bit error;
    wait_done(post_read(address), error, data);
    if (error != expect_error)
      fail($sformatf("AHB read %h: response %s, expected %s", address, error ? "ERROR" : "OKAY",
                     expect_error ? "ERROR" : "OKAY"));
  endtask

  task automatic read_check(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF,
                            string what = "");
    logic [31:0] data;
    read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("AHB read %h%s: %h, expected %h (mask %h)", address, what, data, expected, mask));
  endtask

  task automatic idle_cycles(int count);
    repeat (count) void'(post(KIND_IDLE, 1'b0, '0, '0));
  endtask

  // protocol monitor

  bit armed;
  int low_edges;
  int edges_since_release;
  bit phase_active;
  bit phase_expect_error;
  bit phase_write;
  logic [11:0] phase_address;
  bit phase_accepted_in_reset;
  bit phase_hit_by_reset;
  int phase_cycles;
  bit error_cycle_seen;

  function automatic bit error_expected(logic [11:0] address, logic [2:0] size);
    return size != 3'b010 || address[1:0] != 2'b00 || address > REG_ID;
  endfunction

  function automatic void model_write(logic [11:0] address, logic [31:0] data);
    bit is_config;
    is_config = 1'b1;
    case (address)
      REG_CTRL:      register_model.enable = data[0];
      REG_ORIGIN_X:  register_model.origin_x = data[15:0];
      REG_ORIGIN_Y:  register_model.origin_y = data[15:0];
      REG_ORIGIN_Z:  register_model.origin_z = data[15:0];
      REG_SHIFT:     register_model.shift = data[3:0];
      REG_SKEW_SEED: register_model.seed = data[15:0];
      default:       is_config = 1'b0;
    endcase
    if (is_config) begin
      config_history.push_back(register_model);
      config_history_cycle.push_back(fabric_cycle);
    end
  endfunction

  bit trace;

  initial trace = $test$plusargs("ahb_trace");

  always @(posedge clk) begin
    bit in_window;
    if (trace)
      $display("ahb %0.3f rst_n %b hsel %b haddr %h htrans %b hwrite %b hsize %b hwdata %h hready %b | hreadyout %b hresp %b hrdata %h",
               $realtime, rst_n, hsel, haddr, htrans, hwrite, hsize, hwdata, hready, hreadyout, hresp, hrdata);
    if (!rst_n) begin
      low_edges++;
      edges_since_release = 0;
      if (low_edges >= 5)
        armed = 1'b1;
    end else begin
      if (low_edges > 0 && edges_since_release == 0)
        register_model = CONFIG_DEFAULT;
      edges_since_release++;
      if (edges_since_release > 1)
        low_edges = 0;
    end
    in_window = !rst_n || edges_since_release <= 3;

    if (phase_active) begin
      phase_cycles++;
      if (!rst_n)
        phase_hit_by_reset = phase_hit_by_reset || !phase_accepted_in_reset;
      if (!hreadyout && !hresp) begin
        if (!(phase_accepted_in_reset && (!rst_n || edges_since_release <= 5)) && !phase_hit_by_reset)
          fail($sformatf("AHB wait state without error on %s %h", phase_write ? "write" : "read", phase_address));
      end else if (!hreadyout && hresp) begin
        if (!phase_expect_error && !phase_hit_by_reset)
          fail($sformatf("AHB ERROR on a legal %s %h", phase_write ? "write" : "read", phase_address));
        if (error_cycle_seen)
          fail("AHB ERROR first cycle repeated");
        error_cycle_seen = 1'b1;
      end else if (hreadyout && hresp) begin
        if (!error_cycle_seen)
          fail($sformatf("AHB one-cycle ERROR on %h (hreadyout high in its first cycle)", phase_address));
        phase_active = 1'b0;
      end else begin
        if (phase_expect_error && !phase_hit_by_reset)
          fail($sformatf("AHB OKAY on an illegal access to %h", phase_address));
        if (error_cycle_seen)
          fail("AHB ERROR second cycle has hresp low");
        if (phase_cycles != 1 && !phase_accepted_in_reset && !phase_hit_by_reset)
          fail($sformatf("AHB OKAY to %h after %0d cycles", phase_address, phase_cycles));
        if (phase_write && !phase_expect_error)
          model_write(phase_address, hwdata);
        phase_active = 1'b0;
      end
    end else if (armed && (!hreadyout || hresp)) begin
      fail($sformatf("AHB idle response not OKAY and ready (hreadyout %b hresp %b)", hreadyout, hresp));
    end

    if (hsel && htrans[1] && hready) begin
      if (phase_active)
        fail("AHB address phase accepted during an unfinished data phase");
      phase_active = 1'b1;
      phase_expect_error = error_expected(haddr, hsize);
      phase_write = hwrite;
      phase_address = haddr;
      phase_accepted_in_reset = in_window;
      phase_hit_by_reset = 1'b0;
      phase_cycles = 0;
      error_cycle_seen = 1'b0;
    end
  end

endmodule
