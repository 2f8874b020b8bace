// Power-up of the register handshake with one clock stopped, from a random start of every flop
// without reset
//
// The bench wires both reset_sync instances and csr_bridge as whydah_ecc does, with test_mode low.
// At time 0 it writes a random value, drawn from +seed, into every handshake, sample and held
// register of u_csr_bridge that has no reset; the registers with a reset start unknown and take
// it when the reset pins fall at 0.5 ns. One clock then starts at once and the other later:
//
// - core late: reg_clk runs and its reset ends; the host raises one request and holds it while
//   core_clk is still stopped with core_rst_n low; core_clk then starts, before or after the
//   core reset pin is released.
// - reg late: core_clk runs and the core reset ends while reg_clk is stopped with reg_rst_n low;
//   reg_clk then starts, before or after the reg reset pin is released, and the host raises its
//   first request once the reg side has left reset.
//
// The request is a read of ID or CONTROL or a write of SCRATCH or CONTROL, drawn from the seed.
// The host then reads CONTROL, SCRATCH and ID. The run fails if csr_ack rises without a request
// or more than once for one, if a read returns anything but the register's value (reset value,
// or the value written), if the core carries out an access with its reset released that the
// host did not ask for, or if it carries out one twice, or on the watchdog.
//
// +seed=N selects the start and the draw. The run ends with POWERUP PASS or POWERUP FAIL.
`timescale 1ns / 1ps

module powerup_tb;

  localparam real CORE_HALF_NS = 4.34;
  localparam real REG_HALF_NS = 20.0;
  localparam logic [31:0] ID_VALUE = 32'h5745_0100;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_pin = 1'b1;
  logic reg_rst_pin = 1'b1;
  logic core_clock_on = 1'b0;
  logic reg_clock_on = 1'b0;
  logic csr_req = 1'b0;
  logic csr_write = 1'b0;
  logic [5:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic csr_ack;
  logic [31:0] csr_rdata;
  logic core_reset_n;
  logic reg_reset_n;
  logic row_correct;
  logic col_correct;

  reset_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_pin),
    .test_mode (1'b0),
    .rst_n_out (core_reset_n)
  );

  reset_sync u_reg_rst_sync (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_pin),
    .test_mode (1'b0),
    .rst_n_out (reg_reset_n)
  );

  csr_bridge dut (
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_reset_n),
    .csr_req          (csr_req),
    .csr_write        (csr_write),
    .csr_addr         (csr_addr),
    .csr_wdata        (csr_wdata),
    .csr_ack          (csr_ack),
    .csr_rdata        (csr_rdata),
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (1'b0),
    .row_correct      (row_correct),
    .col_correct      (col_correct),
    .pair_state       (9'd0),
    .set_active       (1'b0),
    .ev_set_out       (1'b0),
    .ev_drop_marker   (1'b0),
    .ev_drop_full     (1'b0),
    .ev_row_failed    (1'b0),
    .ev_row_corrected (1'b0),
    .ev_col_failed    (1'b0),
    .ev_col_corrected (1'b0)
  );

  // Clocks that hold their level while stopped
  always begin
    #(CORE_HALF_NS);
    if (core_clock_on) core_clk = !core_clk;
  end

  always begin
    #(REG_HALF_NS);
    if (reg_clock_on) reg_clk = !reg_clk;
  end

  int seed;
  int draw;
  int failures = 0;
  int requests = 0;
  int acks = 0;
  int accesses = 0;
  logic [1:0] control_model = 2'b11;
  logic [31:0] scratch_model = '0;

  task automatic fail(input string what);
    failures++;
    $display("POWERUP FAIL seed=%0d: %s", seed, what);
  endtask

  // Accesses that the core carries out with its reset released
  always @(posedge core_clk) begin
    if (dut.access === 1'b1 && core_reset_n === 1'b1) accesses++;
  end

  // Every csr_ack rise must answer a request that the host holds
  always @(posedge csr_ack) begin
    acks++;
    if (!csr_req) fail("csr_ack rose with no request");
  end

  task automatic reg_cycles(input int count);
    repeat (count) @(posedge reg_clk);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic raise(input logic write, input logic [5:0] addr, input logic [31:0] data);
    @(negedge reg_clk);
    csr_req = 1'b1;
    csr_write = write;
    csr_addr = addr;
    csr_wdata = data;
    requests++;
  endtask

  // Waits for the acknowledge of the raised request, checks a read against the model, drops the
  // request and waits for csr_ack to fall
  task automatic finish(input logic [31:0] expect_value, input string name);
    int waited;
    waited = 0;
    while (csr_ack !== 1'b1 && waited < 400) begin
      @(posedge reg_clk);
      waited++;
    end
    if (csr_ack !== 1'b1) begin
      fail($sformatf("no acknowledge for %s", name));
      return;
    end
    if (!csr_write && csr_rdata !== expect_value) begin
      fail($sformatf("%s read 0x%08h, expected 0x%08h", name, csr_rdata, expect_value));
    end
    if (csr_write && csr_addr == 6'h01) control_model = csr_wdata[1:0];
    if (csr_write && csr_addr == 6'h03) scratch_model = csr_wdata;
    @(negedge reg_clk);
    csr_req = 1'b0;
    waited = 0;
    while (csr_ack !== 1'b0 && waited < 400) begin
      @(posedge reg_clk);
      waited++;
    end
    if (csr_ack !== 1'b0) fail($sformatf("csr_ack stays high after %s", name));
  endtask

  task automatic access(input logic write, input logic [5:0] addr, input logic [31:0] data,
                        input string name);
    logic [31:0] expect_value;
    raise(write, addr, data);
    case (addr)
      6'h00: expect_value = ID_VALUE;
      6'h01: expect_value = {30'd0, control_model};
      6'h03: expect_value = scratch_model;
      default: expect_value = '0;
    endcase
    finish(expect_value, name);
  endtask

  // Random start of the flops without reset
  task automatic scramble();
    dut.u_reg_reset_sample.stage1_q = $urandom;
    dut.u_reg_reset_sample.stage2_q = $urandom;
    dut.u_ack_sync.stage1_q = $urandom;
    dut.u_ack_sync.stage2_q = $urandom;
    dut.taken_q = $urandom;
`ifndef NO_REQ_BUSY
    dut.req_busy_q = $urandom;
`else
    dut.req_level_q = $urandom;
`endif
    dut.fetch_q = $urandom;
`ifndef NO_REQ_BUSY
    dut.req_level_q = $urandom;
`endif
    dut.ack_phase_q = $urandom;
    dut.ack_fill_q = $urandom;
    dut.req_write_q = $urandom;
    dut.req_addr_q = $urandom;
    dut.req_wdata_q = $urandom;
    dut.u_req_sync.stage1_q = $urandom;
    dut.u_req_sync.stage2_q = $urandom;
    dut.u_core_reset_sample.stage1_q = $urandom;
    dut.u_core_reset_sample.stage2_q = $urandom;
    dut.core_run_q = $urandom;
    dut.pending_q = $urandom;
    dut.ack_q = $urandom;
    dut.core_rdata_q = $urandom;
  endtask

  logic core_late;
  logic pin_first;
  int kind;
  logic [31:0] value;
  string name;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    draw = seed;
    void'($urandom(draw));
    core_late = $urandom_range(1, 0);
    pin_first = $urandom_range(1, 0);
    kind = $urandom_range(3, 0);
    value = $urandom;
    scramble();
    #0.5;
    core_rst_pin = 1'b0;
    reg_rst_pin = 1'b0;
    #0.5;

    case (kind)
      0: name = "read of ID";
      1: name = "read of CONTROL";
      2: name = "write of SCRATCH";
      default: name = "write of CONTROL";
    endcase

    if (core_late) begin
      // reg_clk runs; the host's request stands before core_clk starts
      reg_clock_on = 1'b1;
      reg_cycles($urandom_range(12, 3));
      @(negedge reg_clk);
      reg_rst_pin = 1'b1;
      reg_cycles(8);
      raise(kind >= 2, kind == 0 ? 6'h00 : (kind == 2 ? 6'h03 : 6'h01), value);
      reg_cycles($urandom_range(30, 4));
      if (pin_first) begin
        core_rst_pin = 1'b1;
        #($urandom_range(50, 1));
        core_clock_on = 1'b1;
      end else begin
        core_clock_on = 1'b1;
        core_cycles($urandom_range(8, 0));
        #($urandom_range(8, 1));
        core_rst_pin = 1'b1;
      end
    end else begin
      // core_clk runs and its reset ends while reg_clk is stopped
      core_clock_on = 1'b1;
      core_cycles($urandom_range(12, 3));
      #1;
      core_rst_pin = 1'b1;
      core_cycles($urandom_range(60, 10));
      if (pin_first) begin
        reg_rst_pin = 1'b1;
        #($urandom_range(50, 1));
        reg_clock_on = 1'b1;
      end else begin
        reg_clock_on = 1'b1;
        reg_cycles($urandom_range(4, 0));
        #($urandom_range(8, 1));
        reg_rst_pin = 1'b1;
      end
      reg_cycles(8);
      raise(kind >= 2, kind == 0 ? 6'h00 : (kind == 2 ? 6'h03 : 6'h01), value);
    end

    // The first request, then reads of every register it could have changed
    begin
      logic [31:0] expect_value;
      case (kind)
        0: expect_value = ID_VALUE;
        1: expect_value = 32'd3;
        default: expect_value = '0;
      endcase
      finish(expect_value, name);
    end
    access(1'b0, 6'h01, '0, "read of CONTROL");
    access(1'b0, 6'h03, '0, "read of SCRATCH");
    access(1'b0, 6'h00, '0, "read of ID");
    reg_cycles(4);

    if (accesses != requests) begin
      fail($sformatf("the core carried out %0d accesses for %0d requests", accesses, requests));
    end
    if (acks != requests) fail($sformatf("%0d acknowledges for %0d requests", acks, requests));
    $display("seed=%0d %s, %s, %s: %0d requests, %0d accesses, %0d acknowledges", seed,
             core_late ? "core_clk late" : "reg_clk late", pin_first ? "pin released first" : "clock first",
             name, requests, accesses, acks);
    if (failures == 0) $display("POWERUP PASS");
    else $display("POWERUP FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #200us;
    $display("POWERUP FAIL seed=%0d: watchdog", seed);
    $finish;
  end

endmodule
