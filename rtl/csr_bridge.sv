// Register port handshake and the core register file
//
// The reg side takes a host request into its held request registers and raises a request level,
// which the core sees through u_req_sync, carries out once and answers with an acknowledge level
// and the read data in core_rdata_q. The reg side drops its request when the acknowledge arrives
// through u_ack_sync, takes the read data one reg_clk cycle later, and raises no new request until
// the acknowledge has been seen low. The held registers on either side change only while the
// level that guards them is low, so they cross without synchronizers.
//
// The flops without reset carry an access across a reset of either side, so nothing that a reset
// clears asynchronously may reach their enables. Each side sees its own reset through a two-flop
// sample of it. The core acknowledges an access three cycles after carrying it out, and only if
// both samples taken at and after that edge show no reset and the reset is still released at the
// acknowledging edge; otherwise it carries the access out again once the reset has ended.
//
// The two levels that cross are known while their own side is in reset, with or without its
// clock: the request level clears at once with the reg reset, and the acknowledge can only rise
// while the core reset is released. A reset pin is released through reset_sync, so either reset
// is low at the first two edges of its clock, which is as long as the samples and the other
// handshake flops hold their power-up state.
module csr_bridge (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        csr_req,
  input  logic        csr_write,
  input  logic [5:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        row_correct,
  output logic        col_correct,
  input  logic [8:0]  pair_state,
  input  logic        set_active,
  input  logic        ev_set_out,
  input  logic        ev_drop_marker,
  input  logic        ev_drop_full,
  input  logic        ev_row_failed,
  input  logic        ev_row_corrected,
  input  logic        ev_col_failed,
  input  logic        ev_col_corrected
);

  // Register map
  localparam logic [5:0]  ADDR_ID = 6'h00;
  localparam logic [5:0]  ADDR_CONTROL = 6'h01;
  localparam logic [5:0]  ADDR_STATUS = 6'h02;
  localparam logic [5:0]  ADDR_SCRATCH = 6'h03;
  localparam logic [5:0]  ADDR_SETS_OUT = 6'h04;
  localparam logic [5:0]  ADDR_SETS_DROP_MARKER = 6'h05;
  localparam logic [5:0]  ADDR_SETS_DROP_FULL = 6'h06;
  localparam logic [5:0]  ADDR_ROWS_FAILED = 6'h07;
  localparam logic [5:0]  ADDR_ROWS_CORRECTED = 6'h08;
  localparam logic [5:0]  ADDR_COLS_FAILED = 6'h09;
  localparam logic [5:0]  ADDR_COLS_CORRECTED = 6'h0A;
  localparam logic [5:0]  ADDR_ROWS_PATTERN = 6'h0B;
  localparam logic [31:0] ID_VALUE = 32'h5745_0100;
  localparam logic [1:0]  CONTROL_RESET = 2'b11;
  localparam int          COUNTERS = 7;

  // Reg side
  logic        req_level_q;
  logic        req_busy_q;
  logic        fetch_q;
  logic        csr_ack_q;
  logic [31:0] csr_rdata_q;
  logic        req_write_q;
  logic [5:0]  req_addr_q;
  logic [31:0] req_wdata_q;
  logic [1:0]  ack_fill_q;
  logic        ack_sync;
  logic        ack_phase_q;
  logic [1:0]  taken_q;
  logic        reg_run;
  logic        reg_idle;
  logic        accept;
  logic        ack_seen;

  // Core side
  logic        req_sync;
  logic        ack_q;
  logic [31:0] core_rdata_q;
  logic        core_run;
  logic        core_run_q;
  logic [2:0]  pending_q;
  logic        access;
  logic        write_access;
  logic        read_access;
  logic [1:0]  control_q;
  logic [31:0] scratch_q;
  logic [31:0] read_value;
  logic        counter_clock_enable;
  logic [COUNTERS-1:0] counter_event;
  logic [15:0] counter_value [COUNTERS];

  // Reg side reset sample
  // The handshake flops see reg_rst_n only through this sample, so that the held request is loaded
  // by a decision made on a clock edge. Only csr_ack and csr_rdata clear at once. The request level
  // rises two cycles after the held request is taken, and only if the reset was still high at that
  // edge, so that a request raised together with a reset is never passed to the core.
  sync_2ff u_reg_reset_sample (
    .clk   (reg_clk),
    .rst_n (1'b1),
    .d     (reg_rst_n),
    .q     (reg_run)
  );

  // Reg side handshake
  // req_busy_q is the request level as the reg side itself sees it. It clears only through the
  // reset sample, so that the held request is not taken again while the core may still read it.
  assign reg_idle = !(|taken_q) & !req_busy_q & !fetch_q & !ack_phase_q;
  assign accept = reg_idle & csr_req & ack_fill_q[1] & !ack_sync;
  assign ack_seen = req_busy_q & ack_sync;

  always_ff @(posedge reg_clk) begin
    if (!reg_run) begin
      taken_q <= '0;
      req_busy_q <= 1'b0;
      fetch_q <= 1'b0;
      ack_phase_q <= 1'b0;
    end else begin
      taken_q <= {taken_q[0], accept};
      if (taken_q[1]) begin
        req_busy_q <= 1'b1;
      end else if (ack_seen) begin
        req_busy_q <= 1'b0;
      end
      fetch_q <= ack_seen;
      if (fetch_q) begin
        ack_phase_q <= 1'b1;
      end else if (!csr_req) begin
        ack_phase_q <= 1'b0;
      end
    end
  end

  // The request level that crosses to the core: req_busy_q, cleared at once by the reg reset, so
  // that the core sees no request from the reg side's power-up state while reg_clk is stopped
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      req_level_q <= 1'b0;
    end else if (!reg_run) begin
      req_level_q <= 1'b0;
    end else if (taken_q[1]) begin
      req_level_q <= 1'b1;
    end else if (ack_seen) begin
      req_level_q <= 1'b0;
    end
  end

  // csr_ack follows ack_phase_q, and drops as soon as the reset asserts
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      csr_ack_q <= 1'b0;
    end else if (!reg_run) begin
      csr_ack_q <= 1'b0;
    end else if (fetch_q) begin
      csr_ack_q <= 1'b1;
    end else if (!csr_req) begin
      csr_ack_q <= 1'b0;
    end
  end

  // Held request, no reset so that a reg reset cannot change it while the core may be reading it
  always_ff @(posedge reg_clk) begin
    if (accept) begin
      req_write_q <= csr_write;
      req_addr_q <= csr_addr;
      req_wdata_q <= csr_wdata;
    end
  end

  // Read data, one cycle after the request falls
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      csr_rdata_q <= '0;
    end else if (fetch_q) begin
      csr_rdata_q <= core_rdata_q;
    end
  end

  assign csr_ack = csr_ack_q;
  assign csr_rdata = csr_rdata_q;

  sync_2ff u_ack_sync (
    .clk   (reg_clk),
    .rst_n (1'b1),
    .d     (ack_q),
    .q     (ack_sync)
  );

  // After a reg reset the first request waits for two samples of the core's acknowledge taken
  // with the reset released, so that the acknowledge of an access still in flight is seen first.
  always_ff @(posedge reg_clk) begin
    if (!reg_run) begin
      ack_fill_q <= '0;
    end else begin
      ack_fill_q <= {ack_fill_q[0], 1'b1};
    end
  end

  // Core side handshake
  // The request synchronizer, the pending stages and ack_q have no reset, so that an access
  // acknowledged across a core reset is never repeated. At power-up an access made from their
  // power-up state falls in the first two core_clk edges, while the core reset holds every
  // register it could change, and is never acknowledged: core_run and core_run_q show the reset
  // from the third and fourth edge on, and rst_n holds the acknowledge low before that.
  sync_2ff u_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (req_level_q),
    .q     (req_sync)
  );

  // Core reset sample
  // A reset that asserts near the edge that carries out an access can leave core_rdata_q with a
  // mix of old and reset values. Such a reset is low at the next edge, so its sample withholds
  // the acknowledge three cycles later.
  sync_2ff u_core_reset_sample (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (core_run)
  );

  always_ff @(posedge clk) begin
    core_run_q <= core_run;
  end

  assign access = req_sync & !ack_q & !(|pending_q) & core_run;
  assign write_access = access & req_write_q;
  assign read_access = access & !req_write_q;

  // The access stays pending for three cycles while the reset samples of its edge and the next
  // one arrive. A falling request cancels it.
  always_ff @(posedge clk) begin
    pending_q <= {pending_q[1:0] & {2{req_sync}}, access};
  end

  // rst_n is a term of the rise alone: a reset that meets the acknowledging edge either withholds
  // the acknowledge or lets it pass, and the data it vouches for was taken three cycles earlier
  // with the reset released at that edge and the next.
  always_ff @(posedge clk) begin
    ack_q <= req_sync & (ack_q | (pending_q[2] & core_run & core_run_q & rst_n));
  end

  // CONTROL and SCRATCH
  gated_register #(
    .WIDTH       (2),
    .RESET_VALUE (CONTROL_RESET)
  ) u_control (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .clock_enable (write_access & (req_addr_q == ADDR_CONTROL)),
    .load         (1'b1),
    .d            (req_wdata_q[1:0]),
    .q            (control_q)
  );

  gated_register #(
    .WIDTH (32)
  ) u_scratch (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .clock_enable (write_access & (req_addr_q == ADDR_SCRATCH)),
    .load         (1'b1),
    .d            (req_wdata_q),
    .q            (scratch_q)
  );

  assign row_correct = control_q[0];
  assign col_correct = control_q[1];

  // Status counters
  assign counter_event = {
    ev_col_corrected,
    ev_col_failed,
    ev_row_corrected,
    ev_row_failed,
    ev_drop_full,
    ev_drop_marker,
    ev_set_out
  };

  // Every counter shares one gated clock and loads only on its own event or read, so ECO flops
  // on these leaves see an edge whenever any counter might change.
  assign counter_clock_enable = access | (|counter_event);

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic        clear;
    logic        saturated;
    logic        load;
    logic [15:0] next_value;

    // A read clears the counter, and an event in the same cycle leaves it at 1
    assign clear = read_access & (req_addr_q == ADDR_SETS_OUT + 6'(index));
    assign saturated = &counter_value[index];
    assign load = clear | (counter_event[index] & !saturated);
    assign next_value = clear ? 16'(counter_event[index]) : counter_value[index] + 16'd1;

    gated_register #(
      .WIDTH (16)
    ) u_count (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .clock_enable (counter_clock_enable),
      .load         (load),
      .d            (next_value),
      .q            (counter_value[index])
    );
  end

  // Read data
  always_comb begin
    read_value = '0;
    case (req_addr_q)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CONTROL: read_value[1:0] = control_q;
      ADDR_STATUS: read_value[9:0] = {set_active, pair_state};
      ADDR_SCRATCH: read_value = scratch_q;
      ADDR_SETS_OUT: read_value[15:0] = counter_value[0];
      ADDR_SETS_DROP_MARKER: read_value[15:0] = counter_value[1];
      ADDR_SETS_DROP_FULL: read_value[15:0] = counter_value[2];
      ADDR_ROWS_FAILED: read_value[15:0] = counter_value[3];
      ADDR_ROWS_CORRECTED: read_value[15:0] = counter_value[4];
      ADDR_COLS_FAILED: read_value[15:0] = counter_value[5];
      ADDR_COLS_CORRECTED: read_value[15:0] = counter_value[6];
      // Row-pattern count, reserved
      ADDR_ROWS_PATTERN: read_value = '0;
      default: read_value = '0;
    endcase
  end

  // No reset, so that a core reset cannot change data on its way to the reg side
  always_ff @(posedge clk) begin
    if (access) begin
      core_rdata_q <= req_write_q ? '0 : read_value;
    end
  end

endmodule
