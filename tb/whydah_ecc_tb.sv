// Self-checking testbench of whydah_ecc on the cases written by model/gen_cases.py
`timescale 1ns / 1ps

module whydah_ecc_tb;

  // Case file sizes
  localparam int STIM_DEPTH = 262144;
  localparam int EXPECT_DEPTH = 32768;
  localparam int CONTROL_DEPTH = 4096;
  localparam int EVENT_WORDS = 6;
  localparam int EVENT_DEPTH = CONTROL_DEPTH / EVENT_WORDS;
  localparam int COUNTER_COUNT = 8;
  localparam logic [31:0] STIM_END = 32'hFFFF_FFFF;
  localparam logic [40:0] EXPECT_END = 41'h1FF_FFFF_FFFF;
  localparam logic [31:0] CONTROL_END = 32'hFFFF_FFFF;

  // Stream geometry and limits
  localparam int BEATS_PER_ROW = 57;
  localparam int BEATS_PER_SET = 1482;
  localparam int SET_CYCLES_LIMIT = 7680;
  localparam int SET_END_DEPTH = 64;
  localparam int ERROR_LIMIT = 20;
  localparam int CSR_TIMEOUT = 400;
  localparam int CSR_QUEUE_DEPTH = 256;
  localparam int ACK_IN_FLIGHT = 6;
  localparam int DEFAULT_WATCHDOG = 200000;
  localparam real REG_PERIOD_NS = 40.0;
  localparam real REG_PHASE_NS = 13.1;

  // Event kinds, numbered as in model/gen_cases.py
  localparam int EVENT_WATCHDOG = 0;
  localparam int EVENT_DRAIN = 1;
  localparam int EVENT_IDLE = 2;
  localparam int EVENT_WRITE = 3;
  localparam int EVENT_READ = 4;
  localparam int EVENT_STATUS = 5;
  localparam int EVENT_COLLIDE = 6;
  localparam int EVENT_CORE_RESET = 7;
  localparam int EVENT_REG_RESET = 8;
  localparam int EVENT_TREADY = 9;
  localparam int EVENT_REPEAT = 10;

  // m_axis_tready modes
  localparam int READY_LOW = 0;
  localparam int READY_HIGH = 1;
  localparam int READY_RANDOM = 2;

  // Register map
  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_CONTROL = 6'h01;
  localparam logic [5:0] ADDR_STATUS = 6'h02;
  localparam logic [5:0] ADDR_SCRATCH = 6'h03;
  localparam logic [5:0] ADDR_SETS_OUT = 6'h04;
  localparam logic [5:0] ADDR_LAST_COUNTER = 6'h0B;
  localparam logic [31:0] ID_VALUE = 32'h5745_0100;
  localparam logic [31:0] CONTROL_RESET = 32'h0000_0003;

  // Feeder states
  typedef enum int {
    FEED_HOLD,
    FEED_RUN,
    FEED_DRAIN,
    FEED_IDLE,
    FEED_WAIT_CSR,
    FEED_RESET,
    FEED_RELEASE,
    FEED_DONE
  } feed_state_e;

  // Ports
  logic core_clk;
  logic core_rst_n;
  logic reg_clk;
  logic reg_rst_n;
  logic rc_valid;
  logic [7:0] rc_hard;
  logic [7:0] rc_second;
  logic [3:0] rc_reliability;
  logic rc_row_start;
  logic rc_set_start;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic [31:0] m_axis_tdata;
  logic [7:0] m_axis_tuser;
  logic m_axis_tready;
  logic csr_req;
  logic csr_write;
  logic [5:0] csr_addr;
  logic [31:0] csr_wdata;
  logic csr_ack;
  logic [31:0] csr_rdata;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  whydah_ecc dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .rc_valid(rc_valid),
    .rc_hard(rc_hard),
    .rc_second(rc_second),
    .rc_reliability(rc_reliability),
    .rc_row_start(rc_row_start),
    .rc_set_start(rc_set_start),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tready(m_axis_tready),
    .csr_req(csr_req),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run identity and verdict
  string test_name;
  string case_folder;
  real core_period_ns;
  int error_count;
  bit run_finished;
  int watchdog_cycles;
  int core_cycle;

  // Case contents
  logic [31:0] stim_words [STIM_DEPTH];
  logic [40:0] expect_beats [EXPECT_DEPTH];
  logic [31:0] control_words [CONTROL_DEPTH];
  logic [31:0] counter_words [2 * COUNTER_COUNT];
  int stim_count;
  int expect_count;
  int pass_count;
  int repeat_symbol;
  int repeat_beat;
  int expect_total;
  int event_count;
  int event_kind [EVENT_DEPTH];
  int event_index [EVENT_DEPTH];
  logic [31:0] event_a [EVENT_DEPTH];
  logic [31:0] event_b [EVENT_DEPTH];
  logic [31:0] event_c [EVENT_DEPTH];
  logic [31:0] event_d [EVENT_DEPTH];

  // Feeder
  bit engine_enabled;
  feed_state_e feed_state;
  feed_state_e reset_return_state;
  int stim_next;
  int pass_next;
  int event_next;
  bit events_done;
  int gap_left;
  int idle_left;
  int drain_target;
  int drain_settle;
  int reset_left;
  int reset_request_cycles;
  int reset_request_delay;
  int reset_assert_cycle;
  int core_reset_count;
  logic [31:0] junk_random;
  logic [31:0] scan_random;

  // Output side
  int ready_mode;
  int ready_percent;
  logic [31:0] ready_random;
  bit monitor_armed;
  bit core_quiet;
  int quiet_tail;
  bit held_valid;
  logic [40:0] held_beat;
  bit idle_known;
  logic [40:0] idle_beat;
  int expect_next;
  int beats_checked;
  int sets_seen;
  int set_end_cycle [SET_END_DEPTH];
  bit scan_reported;

  // Register port host and monitor
  logic host_write;
  logic [5:0] host_address;
  int csr_op_kind [CSR_QUEUE_DEPTH];
  logic [31:0] csr_op_a [CSR_QUEUE_DEPTH];
  logic [31:0] csr_op_b [CSR_QUEUE_DEPTH];
  logic [31:0] csr_op_c [CSR_QUEUE_DEPTH];
  logic [31:0] csr_op_d [CSR_QUEUE_DEPTH];
  int csr_head;
  int csr_tail;
  bit csr_op_busy;
  bit csr_monitor_armed;
  logic ack_last;
  logic req_last;
  bit request_acked;
  bit rdata_known;
  logic [31:0] rdata_held;
  int core_reset_reg_cycles;
  int ack_cycle;

  string counter_names [COUNTER_COUNT] = '{
    "SETS_OUT", "SETS_DROP_MARKER", "SETS_DROP_FULL", "ROWS_FAILED",
    "ROWS_CORRECTED", "COLS_FAILED", "COLS_CORRECTED", "ROWS_PATTERN"
  };

  // Clocks
  initial begin
    core_period_ns = 8.68;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_clk = 1'b0;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    reg_clk = 1'b0;
    #(REG_PHASE_NS);
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  // Verdict
  task automatic finish_run();
    if (run_finished) begin
      return;
    end
    run_finished = 1;
    $display("run %s: %0d beats in %0d sets checked, %0d core resets, %0d errors", test_name, beats_checked,
             sets_seen, core_reset_count, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic report_error(input string message);
    error_count++;
    $display("ERROR at %0.1f ns, core cycle %0d: %s", $realtime, core_cycle, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("stopping after %0d errors", error_count);
      finish_run();
    end
  endtask

  function automatic logic [31:0] next_random(input logic [31:0] value);
    logic [31:0] state;
    state = value;
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic string beat_place(input int index);
    return $sformatf("set %0d row %0d beat %0d", index / BEATS_PER_SET, (index % BEATS_PER_SET) / BEATS_PER_ROW,
                     index % BEATS_PER_ROW);
  endfunction

  function automatic string progress_text();
    return $sformatf("feeder state %0d at symbol %0d of %0d in pass %0d of %0d, %0d of %0d beats checked, register queue %0d/%0d",
                     feed_state, stim_next, stim_count, pass_next + 1, pass_count, expect_next, expect_total, csr_head,
                     csr_tail);
  endfunction

  // Case loading
  task automatic load_case();
    int word;
    for (int index = 0; index < STIM_DEPTH; index++) begin
      stim_words[index] = STIM_END;
    end
    for (int index = 0; index < EXPECT_DEPTH; index++) begin
      expect_beats[index] = EXPECT_END;
    end
    for (int index = 0; index < CONTROL_DEPTH; index++) begin
      control_words[index] = CONTROL_END;
    end
    for (int index = 0; index < 2 * COUNTER_COUNT; index++) begin
      counter_words[index] = '0;
    end

    $readmemh({case_folder, "/stim.hex"}, stim_words);
    $readmemh({case_folder, "/expect.hex"}, expect_beats);
    $readmemh({case_folder, "/control.hex"}, control_words);
    $readmemh({case_folder, "/counters.hex"}, counter_words);

    stim_count = 0;
    while (stim_count < STIM_DEPTH && stim_words[stim_count] !== STIM_END) begin
      stim_count++;
    end
    expect_count = 0;
    while (expect_count < EXPECT_DEPTH && expect_beats[expect_count] !== EXPECT_END) begin
      expect_count++;
    end

    watchdog_cycles = DEFAULT_WATCHDOG;
    pass_count = 1;
    repeat_symbol = 0;
    repeat_beat = 0;
    event_count = 0;
    word = 0;
    while (word + EVENT_WORDS <= CONTROL_DEPTH && control_words[word] !== CONTROL_END) begin
      if (control_words[word] == EVENT_WATCHDOG) begin
        watchdog_cycles = int'(control_words[word + 2]);
      end else if (control_words[word] == EVENT_REPEAT) begin
        pass_count = int'(control_words[word + 2]);
        repeat_symbol = int'(control_words[word + 3]);
        repeat_beat = int'(control_words[word + 4]);
      end else begin
        event_kind[event_count] = int'(control_words[word]);
        event_index[event_count] = int'(control_words[word + 1]);
        event_a[event_count] = control_words[word + 2];
        event_b[event_count] = control_words[word + 3];
        event_c[event_count] = control_words[word + 4];
        event_d[event_count] = control_words[word + 5];
        event_count++;
      end
      word += EVENT_WORDS;
    end

    if (stim_count == 0 || expect_count == 0) begin
      report_error($sformatf("case %s has no stimulus or no expected beats", case_folder));
      finish_run();
    end
    expect_total = repeat_beat + (expect_count - repeat_beat) * pass_count;
    $display("case %s: %0d symbols, %0d beats, %0d events, %0d passes, watchdog %0d cycles", case_folder, stim_count,
             expect_count, event_count, pass_count, watchdog_cycles);
  endtask

  // Register-port operations queued by events
  function automatic bit csr_queue_idle();
    return csr_head == csr_tail && !csr_op_busy;
  endfunction

  task automatic csr_push(input int kind, input logic [31:0] a, input logic [31:0] b, input logic [31:0] c,
                          input logic [31:0] d);
    int slot;
    slot = csr_tail % CSR_QUEUE_DEPTH;
    csr_op_kind[slot] = kind;
    csr_op_a[slot] = a;
    csr_op_b[slot] = b;
    csr_op_c[slot] = c;
    csr_op_d[slot] = d;
    csr_tail++;
  endtask

  // Core-side engine: feeder, output monitor and core reset, one step per falling edge
  task automatic junk_symbol(output logic valid, output logic [31:0] word);
    junk_random = next_random(junk_random);
    valid = 1'b1;
    word = {10'h000, junk_random[21:0]};
  endtask

  task automatic start_event(input int number, inout logic reset_n, inout bit asserting);
    int kind;
    kind = event_kind[number];
    case (kind)
      EVENT_DRAIN: begin
        drain_target = int'(event_a[number]);
        drain_settle = int'(event_b[number]);
        feed_state = FEED_DRAIN;
      end
      EVENT_IDLE: begin
        idle_left = int'(event_a[number]);
        feed_state = FEED_IDLE;
      end
      EVENT_WRITE, EVENT_READ, EVENT_STATUS, EVENT_COLLIDE, EVENT_REG_RESET: begin
        csr_push(kind, event_a[number], event_b[number], event_c[number], event_d[number]);
        if (kind == EVENT_WRITE && event_c[number] != 0) begin
          feed_state = FEED_WAIT_CSR;
        end
      end
      EVENT_CORE_RESET: begin
        if (expect_next < int'(event_c[number])) begin
          report_error($sformatf("core reset at symbol %0d came before beat %0d left the block (%0d beats out)",
                                 stim_next, int'(event_c[number]), expect_next));
        end
        if (expect_next > int'(event_b[number])) begin
          report_error($sformatf("%0d beats out at the core reset, more than the %0d of the sets before it",
                                 expect_next, int'(event_b[number])));
        end
        if (expect_next % BEATS_PER_SET != 0) begin
          $display("core reset at symbol %0d during %s", stim_next, beat_place(expect_next));
        end else begin
          $display("core reset at symbol %0d with %0d beats out", stim_next, expect_next);
        end
        expect_next = int'(event_b[number]);
        reset_left = int'(event_a[number]);
        reset_return_state = FEED_RUN;
        reset_n = 1'b0;
        asserting = 1;
        feed_state = FEED_RESET;
      end
      EVENT_TREADY: begin
        ready_mode = int'(event_a[number]);
        ready_percent = int'(event_b[number]);
      end
      default: begin
        report_error($sformatf("unknown event kind %0d", kind));
      end
    endcase
  endtask

  task automatic run_feeder(output logic valid, output logic [31:0] word, inout logic reset_n, inout bit asserting);
    valid = 1'b0;
    word = '0;

    while (feed_state == FEED_RUN && !events_done) begin
      if (event_next < event_count && event_index[event_next] == stim_next) begin
        start_event(event_next, reset_n, asserting);
        event_next++;
      end else begin
        events_done = 1;
        gap_left = (stim_words[stim_next] === STIM_END) ? 0 : int'(stim_words[stim_next][31:24]);
      end
    end

    if (feed_state == FEED_RESET) begin
      junk_symbol(valid, word);
      return;
    end
    if (feed_state != FEED_RUN) begin
      return;
    end
    // Later passes send the repeated part's symbols alone, since events belong to the first
    if (stim_words[stim_next] === STIM_END) begin
      if (pass_next + 1 >= pass_count) begin
        feed_state = FEED_DONE;
        return;
      end
      pass_next++;
      stim_next = repeat_symbol;
      gap_left = int'(stim_words[stim_next][31:24]);
    end
    if (gap_left > 0) begin
      gap_left--;
      return;
    end

    valid = 1'b1;
    word = stim_words[stim_next];
    stim_next++;
    events_done = 0;
  endtask

  task automatic feed_step(output logic valid, output logic [31:0] word, inout logic reset_n, output bit asserting);
    feed_state_e entry_state;
    valid = 1'b0;
    word = '0;
    asserting = 0;

    // Resets asked for by the closing procedures
    if ((feed_state == FEED_DONE || feed_state == FEED_HOLD) && reset_request_cycles > 0) begin
      if (reset_request_delay > 0) begin
        reset_request_delay--;
      end else begin
        reset_left = reset_request_cycles;
        reset_request_cycles = 0;
        reset_return_state = feed_state;
        reset_n = 1'b0;
        asserting = 1;
        feed_state = FEED_RESET;
        junk_symbol(valid, word);
        return;
      end
    end

    entry_state = feed_state;
    case (feed_state)
      FEED_RESET: begin
        if (reset_left > 1) begin
          reset_left--;
          junk_symbol(valid, word);
        end else begin
          reset_n = 1'b1;
          feed_state = FEED_RELEASE;
        end
      end
      FEED_RELEASE: begin
        feed_state = reset_return_state;
        core_reset_count++;
      end
      FEED_DRAIN: begin
        if (expect_next >= drain_target) begin
          idle_left = drain_settle;
          feed_state = FEED_IDLE;
        end
      end
      FEED_IDLE: begin
        if (idle_left > 0) begin
          idle_left--;
        end else begin
          feed_state = FEED_RUN;
        end
      end
      FEED_WAIT_CSR: begin
        if (csr_queue_idle()) begin
          feed_state = FEED_RUN;
        end
      end
      default: begin
      end
    endcase

    if (entry_state == FEED_RUN) begin
      run_feeder(valid, word, reset_n, asserting);
    end
  endtask

  function automatic logic ready_step();
    case (ready_mode)
      READY_LOW: return 1'b0;
      READY_HIGH: return 1'b1;
      default: begin
        ready_random = next_random(ready_random);
        return (ready_random % 100) < ready_percent;
      end
    endcase
  endfunction

  // Beats of later passes repeat those of the first from repeat_beat on
  function automatic int expect_slot(input int index);
    if (index < expect_count) begin
      return index;
    end
    return repeat_beat + (index - repeat_beat) % (expect_count - repeat_beat);
  endfunction

  task automatic check_beat(input logic [40:0] got);
    logic [40:0] want;
    if (expect_next >= expect_total) begin
      report_error($sformatf("beat after the last expected one: tlast %0d tuser %02h tdata %08h", got[40],
                             got[39:32], got[31:0]));
      return;
    end
    want = expect_beats[expect_slot(expect_next)];
    if (got !== want) begin
      report_error($sformatf("beat %0d (%s): expected tlast %0d tuser %02h tdata %08h, got tlast %0d tuser %02h tdata %08h",
                             expect_next, beat_place(expect_next), want[40], want[39:32], want[31:0], got[40],
                             got[39:32], got[31:0]));
    end
    expect_next++;
    beats_checked++;
    if (got[40] === 1'b1) begin
      if (sets_seen < SET_END_DEPTH) begin
        set_end_cycle[sets_seen] = core_cycle;
      end
      sets_seen++;
    end
  endtask

  task automatic monitor_step(input logic next_ready, input bit asserting);
    logic [40:0] got;
    bit transfer;
    got = {m_axis_tlast, m_axis_tuser, m_axis_tdata};

    if (!monitor_armed) begin
      return;
    end

    if (scan_out !== 8'h00 && !scan_reported) begin
      report_error($sformatf("scan_out is %b in functional mode", scan_out));
      scan_reported = 1;
    end

    // Nothing leaves while the core is in reset
    if (core_quiet) begin
      if (m_axis_tvalid !== 1'b0) begin
        report_error($sformatf("m_axis_tvalid is %b while the core is in reset", m_axis_tvalid));
      end
      held_valid = 0;
      idle_known = 0;
      return;
    end

    // Between beats the payload keeps its last value
    if (m_axis_tvalid === 1'b0) begin
      if (idle_known && got !== idle_beat) begin
        report_error($sformatf("m_axis payload changed from %011h to %011h while m_axis_tvalid was low", idle_beat,
                               got));
      end
      idle_known = 1;
      idle_beat = got;
    end else begin
      idle_known = 0;
    end

    if (m_axis_tvalid !== 1'b0 && m_axis_tvalid !== 1'b1) begin
      report_error($sformatf("m_axis_tvalid is %b", m_axis_tvalid));
    end

    // A stalled beat holds
    if (held_valid) begin
      if (m_axis_tvalid !== 1'b1) begin
        report_error($sformatf("m_axis_tvalid fell before beat %0d was taken", expect_next));
      end else if (got !== held_beat) begin
        report_error($sformatf("beat %0d changed while m_axis_tready was low: %011h became %011h", expect_next,
                               held_beat, got));
      end
    end

    transfer = m_axis_tvalid === 1'b1 && next_ready && !asserting;
    held_valid = m_axis_tvalid === 1'b1 && !transfer && !asserting;
    held_beat = got;
    if (transfer) begin
      check_beat(got);
    end
  endtask

  task automatic quiet_step(input bit asserting, input logic reset_n);
    if (asserting) begin
      core_quiet = 1;
      quiet_tail = -1;
      reset_assert_cycle = core_cycle;
    end else if (reset_n === 1'b1 && core_rst_n === 1'b0) begin
      quiet_tail = 2;
    end else if (quiet_tail > 0) begin
      quiet_tail--;
      if (quiet_tail == 0) begin
        core_quiet = 0;
      end
    end
  endtask

  task automatic core_step();
    logic next_valid;
    logic [31:0] next_word;
    logic next_reset_n;
    logic next_ready;
    bit asserting;

    if (core_cycle > watchdog_cycles) begin
      report_error($sformatf("watchdog after %0d core cycles: %s", core_cycle, progress_text()));
      finish_run();
    end

    next_reset_n = core_rst_n;
    feed_step(next_valid, next_word, next_reset_n, asserting);
    next_ready = ready_step();
    monitor_step(next_ready, asserting);
    quiet_step(asserting, next_reset_n);
    scan_random = next_random(scan_random);

    rc_valid <= next_valid;
    rc_hard <= next_word[7:0];
    rc_second <= next_word[15:8];
    rc_reliability <= next_word[19:16];
    rc_row_start <= next_word[20];
    rc_set_start <= next_word[21];
    core_rst_n <= next_reset_n;
    m_axis_tready <= next_ready;
    scan_in <= scan_random[7:0];
  endtask

  always @(negedge core_clk) begin
    if (engine_enabled && !run_finished) begin
      core_step();
    end
  end

  // Register-port host: four-phase request and acknowledge on reg_clk falling edges
  task automatic csr_raise(input logic write, input logic [5:0] address, input logic [31:0] data);
    csr_write <= write;
    csr_addr <= address;
    csr_wdata <= data;
    csr_req <= 1'b1;
    host_write = write;
    host_address = address;
  endtask

  // Called on a reg_clk falling edge with the reg side idle. The reg side takes the request on the next
  // reg_clk rising edge and raises its request level two rising edges later. The task returns on the
  // first core_clk rising edge after the level rises, at which the core's first synchronizer stage
  // takes it.
  task automatic csr_raise_to_pickup(input logic write, input logic [5:0] address, input logic [31:0] data,
                                     output real raise_time, output real pickup_time);
    csr_raise(write, address, data);
    repeat (3) @(posedge reg_clk);
    raise_time = $realtime;
    @(posedge core_clk);
    pickup_time = $realtime;
  endtask

  task automatic csr_wait_ack(output logic [31:0] result, output bit ok);
    int waited;
    string access;
    access = host_write ? "write" : "read";
    waited = 0;
    ok = 0;
    result = '0;
    forever begin
      @(negedge reg_clk);
      if (csr_ack === 1'b1) begin
        break;
      end
      waited++;
      if (waited > CSR_TIMEOUT) begin
        report_error($sformatf("no csr_ack %0d reg cycles after a %s of address %02h", waited, access,
                               host_address));
        return;
      end
    end
    ok = 1;
    ack_cycle = core_cycle;
    result = csr_rdata;
    if (host_write && result !== 32'h0) begin
      report_error($sformatf("write of address %02h acknowledged with csr_rdata %08h", host_address, result));
    end
  endtask

  task automatic csr_drop();
    int waited;
    csr_req <= 1'b0;
    waited = 0;
    forever begin
      @(negedge reg_clk);
      if (csr_ack === 1'b0) begin
        break;
      end
      waited++;
      if (waited > 3) begin
        report_error($sformatf("csr_ack still high %0d reg cycles after csr_req fell", waited));
        break;
      end
    end
  endtask

  // Called on a reg_clk falling edge; returns on the one where csr_ack is seen low again
  task automatic csr_access(input logic write, input logic [5:0] address, input logic [31:0] data,
                            output logic [31:0] result);
    bit ok;
    csr_raise(write, address, data);
    csr_wait_ack(result, ok);
    csr_drop();
  endtask

  task automatic csr_read(input logic [5:0] address, output logic [31:0] result);
    csr_access(1'b0, address, '0, result);
  endtask

  task automatic csr_write_register(input logic [5:0] address, input logic [31:0] data);
    logic [31:0] result;
    csr_access(1'b1, address, data, result);
  endtask

  task automatic csr_expect(input logic [5:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] result;
    csr_read(address, result);
    if ((result & mask) !== (expected & mask)) begin
      report_error($sformatf("%s: address %02h read %08h, expected %08h (mask %08h)", what, address, result,
                             expected, mask));
    end
  endtask

  task automatic check_status(input logic [31:0] pairs, input logic [31:0] receiving);
    logic [31:0] value;
    logic [2:0] state [3];
    logic [2:0] swap;
    csr_read(ADDR_STATUS, value);
    state[0] = value[2:0];
    state[1] = value[5:3];
    state[2] = value[8:6];
    for (int pass = 0; pass < 2; pass++) begin
      for (int slot = 0; slot < 2; slot++) begin
        if (state[slot] > state[slot + 1]) begin
          swap = state[slot];
          state[slot] = state[slot + 1];
          state[slot + 1] = swap;
        end
      end
    end
    if ({state[0], state[1], state[2]} !== {pairs[10:8], pairs[6:4], pairs[2:0]} || value[9] !== receiving[0]
        || value[31:10] !== '0) begin
      report_error($sformatf("STATUS read %08h: pair states %0d %0d %0d and receiving %0d, expected %0d %0d %0d and %0d",
                             value, state[0], state[1], state[2], value[9], pairs[10:8], pairs[6:4], pairs[2:0],
                             receiving[0]));
    end
  endtask

  function automatic bit collide_stopped(input logic [31:0] stop_kind, input logic [31:0] stop_value);
    if (stop_kind == 0) begin
      return stim_next >= int'(stop_value) || feed_state == FEED_DONE;
    end
    return expect_next >= int'(stop_value);
  endfunction

  // Back-to-back clearing reads while the counter counts; no event may be lost or counted twice
  task automatic collide(input logic [5:0] address, input logic [31:0] stop_kind, input logic [31:0] stop_value,
                         input logic [31:0] expected);
    logic [31:0] value;
    int total;
    int reads;
    total = 0;
    reads = 0;
    while (!collide_stopped(stop_kind, stop_value)) begin
      csr_read(address, value);
      total += int'(value);
      reads++;
    end
    repeat (16) @(negedge reg_clk);
    csr_read(address, value);
    total += int'(value);
    if (total != int'(expected)) begin
      report_error($sformatf("%0d clearing reads of address %02h added up to %0d, expected %0d", reads + 1, address,
                             total, int'(expected)));
    end
    if (reads < 2) begin
      report_error($sformatf("only %0d reads of address %02h while it counted", reads, address));
    end
    $display("%0d clearing reads of address %02h while it counted, total %0d", reads + 1, address, total);
  endtask

  // Returns on the falling edge after the first rising edge of the release, so that the next request is
  // already raised at the rising edge that ends the reset
  task automatic reg_reset_pulse(input int cycles);
    reg_rst_n <= 1'b0;
    repeat (cycles) @(negedge reg_clk);
    reg_rst_n <= 1'b1;
    @(negedge reg_clk);
  endtask

  task automatic execute_csr_op(input int slot);
    case (csr_op_kind[slot])
      EVENT_WRITE: csr_write_register(csr_op_a[slot][5:0], csr_op_b[slot]);
      EVENT_READ: csr_expect(csr_op_a[slot][5:0], csr_op_b[slot], csr_op_c[slot], "event read");
      EVENT_STATUS: check_status(csr_op_a[slot], csr_op_b[slot]);
      EVENT_COLLIDE: collide(csr_op_a[slot][5:0], csr_op_b[slot], csr_op_c[slot], csr_op_d[slot]);
      EVENT_REG_RESET: reg_reset_pulse(int'(csr_op_a[slot]));
      default: report_error($sformatf("unknown register operation %0d", csr_op_kind[slot]));
    endcase
  endtask

  initial begin : csr_queue_process
    forever begin
      @(negedge reg_clk);
      if (csr_head != csr_tail && !run_finished) begin
        csr_op_busy = 1;
        execute_csr_op(csr_head % CSR_QUEUE_DEPTH);
        csr_head++;
        csr_op_busy = 0;
      end
    end
  end

  // Register-port monitor, on rising edges so that it sees what the block sampled there. csr_ack and
  // csr_rdata read here were set on the edge before, from the request seen on that edge.
  task automatic csr_monitor_step();
    bit rising;

    if (reg_rst_n === 1'b0) begin
      if (csr_ack !== 1'b0) begin
        report_error($sformatf("csr_ack is %b during the register-port reset", csr_ack));
      end
      rdata_known = 0;
      request_acked = 0;
      ack_last = csr_ack;
      req_last = csr_req;
      return;
    end

    if (core_rst_n === 1'b0) begin
      core_reset_reg_cycles++;
    end else begin
      core_reset_reg_cycles = 0;
    end

    if (csr_ack !== 1'b0 && csr_ack !== 1'b1) begin
      report_error($sformatf("csr_ack is %b", csr_ack));
    end

    rising = csr_ack === 1'b1 && ack_last !== 1'b1;
    if (rising) begin
      if (req_last !== 1'b1) begin
        report_error("csr_ack rose with no request");
      end else if (request_acked) begin
        report_error("csr_ack rose twice for one request");
      end
      // An acknowledge may still arrive early in the reset. The core decides it up to two core cycles after
      // the reset asserts, which adds one reg_clk edge to the five that it takes to cross.
      if (core_reset_reg_cycles > ACK_IN_FLIGHT) begin
        report_error($sformatf("csr_ack rose %0d reg cycles into a core reset", core_reset_reg_cycles));
      end
      request_acked = 1;
      rdata_known = 1;
      rdata_held = csr_rdata;
    end else if (csr_ack === 1'b0 && ack_last === 1'b1 && req_last === 1'b1) begin
      report_error("csr_ack fell while csr_req was still high");
    end

    if (rdata_known && !rising && csr_rdata !== rdata_held) begin
      report_error($sformatf("csr_rdata changed from %08h to %08h without an acknowledge", rdata_held, csr_rdata));
      rdata_held = csr_rdata;
    end

    if (csr_req === 1'b1 && req_last !== 1'b1) begin
      request_acked = 0;
    end
    ack_last = csr_ack;
    req_last = csr_req;
  endtask

  always @(posedge reg_clk) begin
    if (csr_monitor_armed && !run_finished) begin
      csr_monitor_step();
    end
  end

  // Core resets asked for from the register side; delay counts core cycles
  task automatic core_reset_pulse(input int delay, input int cycles);
    reset_request_delay = delay;
    reset_request_cycles = cycles;
  endtask

  task automatic wait_core_reset_done();
    while (reset_request_cycles > 0 || feed_state == FEED_RESET || feed_state == FEED_RELEASE || core_quiet) begin
      @(posedge core_clk);
    end
    @(negedge reg_clk);
  endtask

  // Counters at the end of the traffic, then cleared by the reads
  task automatic check_counters();
    logic [31:0] value;
    for (int index = 0; index < COUNTER_COUNT; index++) begin
      csr_read(ADDR_SETS_OUT + 6'(index), value);
      if (value < counter_words[2 * index] || value > counter_words[2 * index + 1]) begin
        if (counter_words[2 * index] == counter_words[2 * index + 1]) begin
          report_error($sformatf("%s read %0d, expected %0d", counter_names[index], value, counter_words[2 * index]));
        end else begin
          report_error($sformatf("%s read %0d, expected %0d to %0d", counter_names[index], value,
                                 counter_words[2 * index], counter_words[2 * index + 1]));
        end
      end
    end
    for (int index = 0; index < COUNTER_COUNT; index++) begin
      csr_expect(ADDR_SETS_OUT + 6'(index), 32'h0, 32'hFFFF_FFFF, {counter_names[index], " after a clearing read"});
    end
  endtask

  function automatic logic [31:0] reset_value(input int address);
    if (address == ADDR_ID) begin
      return ID_VALUE;
    end
    if (address == ADDR_CONTROL) begin
      return CONTROL_RESET;
    end
    return 32'h0;
  endfunction

  // Register map behaviour, before any traffic
  task automatic register_map_checks();
    logic [31:0] pattern;

    for (int address = 0; address < 64; address++) begin
      csr_expect(6'(address), reset_value(address), 32'hFFFF_FFFF, "reset value");
    end

    // CONTROL keeps bits 1:0
    csr_write_register(ADDR_CONTROL, 32'hFFFF_FFFF);
    csr_expect(ADDR_CONTROL, 32'h3, 32'hFFFF_FFFF, "CONTROL after writing all ones");
    csr_write_register(ADDR_CONTROL, 32'h0);
    csr_expect(ADDR_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after writing zero");
    csr_write_register(ADDR_CONTROL, 32'hFFFF_FFFE);
    csr_expect(ADDR_CONTROL, 32'h2, 32'hFFFF_FFFF, "CONTROL.COL_CORRECT alone");
    csr_write_register(ADDR_CONTROL, 32'h0000_0001);
    csr_expect(ADDR_CONTROL, 32'h1, 32'hFFFF_FFFF, "CONTROL.ROW_CORRECT alone");

    // SCRATCH keeps every bit
    pattern = 32'hFFFF_FFFF;
    csr_write_register(ADDR_SCRATCH, pattern);
    csr_expect(ADDR_SCRATCH, pattern, 32'hFFFF_FFFF, "SCRATCH");
    pattern = 32'hA5A5_A5A5;
    csr_write_register(ADDR_SCRATCH, pattern);
    csr_expect(ADDR_SCRATCH, pattern, 32'hFFFF_FFFF, "SCRATCH");
    pattern = 32'h5A5A_5A5A;
    csr_write_register(ADDR_SCRATCH, pattern);
    csr_expect(ADDR_SCRATCH, pattern, 32'hFFFF_FFFF, "SCRATCH");
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      pattern = 32'h1 << bit_index;
      csr_write_register(ADDR_SCRATCH, pattern);
      csr_expect(ADDR_SCRATCH, pattern, 32'hFFFF_FFFF, "SCRATCH walking one");
    end

    // Read-only and clear-on-read addresses ignore writes
    csr_write_register(ADDR_ID, 32'h0);
    csr_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    for (int address = ADDR_STATUS; address <= ADDR_LAST_COUNTER; address++) begin
      if (address != ADDR_SCRATCH) begin
        csr_write_register(6'(address), 32'hFFFF_FFFF);
        csr_expect(6'(address), 32'h0, 32'hFFFF_FFFF, "read-only register after a write");
      end
    end

    // Unmapped addresses read zero and alias nothing
    csr_write_register(ADDR_SCRATCH, 32'h0F1E_2D3C);
    csr_write_register(ADDR_CONTROL, 32'h2);
    for (int address = ADDR_LAST_COUNTER + 1; address < 64; address++) begin
      csr_write_register(6'(address), ~{26'h0, 6'(address)});
    end
    for (int address = ADDR_LAST_COUNTER + 1; address < 64; address++) begin
      csr_expect(6'(address), 32'h0, 32'hFFFF_FFFF, "unmapped address");
    end
    csr_expect(ADDR_SCRATCH, 32'h0F1E_2D3C, 32'hFFFF_FFFF, "SCRATCH after writes to unmapped addresses");
    csr_expect(ADDR_CONTROL, 32'h2, 32'hFFFF_FFFF, "CONTROL after writes to unmapped addresses");
    csr_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after writes to unmapped addresses");

    csr_write_register(ADDR_CONTROL, CONTROL_RESET);
    csr_write_register(ADDR_SCRATCH, 32'h0);
  endtask

  // Core reset at each phase of a register access, each followed by accesses in the first cycle after it
  task automatic core_reset_phases();
    logic [31:0] value;
    logic [31:0] pattern;
    bit ok;
    int latency;
    int assert_cycle;
    int done_before;
    int done_after;

    // Request-to-acknowledge latency in core cycles
    csr_write_register(ADDR_SCRATCH, 32'h0BAD_CAFE);
    latency = core_cycle;
    csr_raise(1'b0, ADDR_SCRATCH, '0);
    csr_wait_ack(value, ok);
    latency = core_cycle - latency;
    csr_drop();
    $display("register read acknowledged after %0d core cycles", latency);

    // Request raised, reset before the core can see it: carried out after the reset on the reset state
    csr_raise(1'b0, ADDR_SCRATCH, '0);
    core_reset_pulse(0, 24);
    csr_wait_ack(value, ok);
    csr_drop();
    if (value !== 32'h0) begin
      report_error($sformatf("read raised just before a core reset returned %08h, not the reset value", value));
    end
    wait_core_reset_done();
    csr_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after the reset");

    csr_raise(1'b1, ADDR_SCRATCH, 32'h2222_2222);
    core_reset_pulse(0, 24);
    csr_wait_ack(value, ok);
    csr_drop();
    wait_core_reset_done();
    csr_expect(ADDR_SCRATCH, 32'h2222_2222, 32'hFFFF_FFFF, "write raised just before a core reset");
    csr_expect(ADDR_CONTROL, CONTROL_RESET, 32'hFFFF_FFFF, "CONTROL after the reset");

    // Reset at every core cycle of the request's flight: done once, before or after the reset
    done_before = 0;
    done_after = 0;
    for (int delay = 0; delay <= latency + 4; delay++) begin
      pattern = 32'h3000_0000 | 32'(delay);
      csr_write_register(ADDR_SCRATCH, pattern);
      csr_raise(1'b0, ADDR_SCRATCH, '0);
      core_reset_pulse(delay, 16);
      csr_wait_ack(value, ok);
      csr_drop();
      wait_core_reset_done();
      assert_cycle = reset_assert_cycle;
      if (ack_cycle < assert_cycle && value !== pattern) begin
        report_error($sformatf("read acknowledged before a core reset returned %08h, expected %08h", value, pattern));
      end else if (value !== pattern && value !== 32'h0) begin
        report_error($sformatf("read met by a core reset after %0d cycles returned %08h, expected %08h or 0", delay,
                               value, pattern));
      end
      if (value === pattern) begin
        done_before++;
      end else begin
        done_after++;
      end
      csr_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID in the first cycle after a core reset");
      csr_expect(ADDR_SCRATCH, 32'h0, 32'hFFFF_FFFF, "SCRATCH after a core reset");

      pattern = 32'h4000_0000 | 32'(delay);
      csr_raise(1'b1, ADDR_SCRATCH, pattern);
      core_reset_pulse(delay, 16);
      csr_wait_ack(value, ok);
      csr_drop();
      wait_core_reset_done();
      assert_cycle = reset_assert_cycle;
      csr_read(ADDR_SCRATCH, value);
      if (ack_cycle < assert_cycle && value !== 32'h0) begin
        report_error($sformatf("write acknowledged before a core reset left SCRATCH at %08h", value));
      end else if (value !== pattern && value !== 32'h0) begin
        report_error($sformatf("write met by a core reset after %0d cycles left SCRATCH at %08h, expected %08h or 0",
                               delay, value, pattern));
      end
      csr_expect(ADDR_CONTROL, CONTROL_RESET, 32'hFFFF_FFFF, "CONTROL after a core reset");
    end

    $display("reads met by a core reset: %0d done before it, %0d carried out after it", done_before, done_after);
    if (done_before == 0 || done_after == 0) begin
      report_error("the core reset sweep did not reach both sides of the access");
    end

    // Reset while csr_ack is high and csr_req still held
    csr_write_register(ADDR_SCRATCH, 32'h5555_5555);
    csr_raise(1'b0, ADDR_SCRATCH, '0);
    csr_wait_ack(value, ok);
    if (value !== 32'h5555_5555) begin
      report_error($sformatf("SCRATCH read %08h before a core reset, expected 55555555", value));
    end
    core_reset_pulse(0, 24);
    repeat (3) @(negedge reg_clk);
    csr_drop();
    wait_core_reset_done();
    csr_expect(ADDR_SCRATCH, 32'h0, 32'hFFFF_FFFF, "SCRATCH in the first cycle after a reset during the acknowledge");
    csr_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a reset during the acknowledge");

    // Reset as csr_req falls
    csr_write_register(ADDR_SCRATCH, 32'h6666_6666);
    csr_raise(1'b0, ADDR_SCRATCH, '0);
    csr_wait_ack(value, ok);
    core_reset_pulse(0, 24);
    csr_drop();
    wait_core_reset_done();
    csr_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID in the first cycle after a reset as csr_req fell");
    csr_expect(ADDR_SCRATCH, 32'h0, 32'hFFFF_FFFF, "SCRATCH after a reset as csr_req fell");

    // Request raised while the core is in reset
    core_reset_pulse(0, 64);
    while (!core_quiet) begin
      @(posedge core_clk);
    end
    @(negedge reg_clk);
    csr_raise(1'b0, ADDR_CONTROL, '0);
    csr_wait_ack(value, ok);
    csr_drop();
    if (value !== CONTROL_RESET) begin
      report_error($sformatf("CONTROL read during a core reset returned %08h", value));
    end
    wait_core_reset_done();
    csr_expect(ADDR_SCRATCH, 32'h0, 32'hFFFF_FFFF, "SCRATCH after a request held through a core reset");
  endtask

  // Register-port reset at phases of an access; the core side keeps its registers and finishes its access
  task automatic reg_reset_phases();
    logic [31:0] value;
    bit ok;
    int latency;

    // Request-to-acknowledge latency in reg cycles
    csr_write_register(ADDR_SCRATCH, 32'h1357_9BDF);
    csr_raise(1'b0, ADDR_SCRATCH, '0);
    latency = 0;
    while (csr_ack !== 1'b1 && latency < CSR_TIMEOUT) begin
      @(negedge reg_clk);
      latency++;
    end
    csr_drop();
    $display("register read acknowledged after %0d reg cycles", latency);

    // Reset one cycle before the acknowledge: the core has taken the write and must keep it
    if (latency >= 4) begin
      csr_raise(1'b1, ADDR_SCRATCH, 32'h5555_AAAA);
      repeat (latency - 1) @(negedge reg_clk);
      csr_req <= 1'b0;
      reg_reset_pulse(3);
      @(negedge reg_clk);
      csr_expect(ADDR_SCRATCH, 32'h5555_AAAA, 32'hFFFF_FFFF, "write in flight at a register-port reset");
    end else begin
      $display("acknowledge after %0d reg cycles leaves no cycle for a reset in flight", latency);
      csr_write_register(ADDR_SCRATCH, 32'h5555_AAAA);
    end

    // Reset while csr_ack is high
    csr_raise(1'b0, ADDR_ID, '0);
    csr_wait_ack(value, ok);
    csr_req <= 1'b0;
    reg_reset_pulse(3);
    @(negedge reg_clk);
    csr_expect(ADDR_SCRATCH, 32'h5555_AAAA, 32'hFFFF_FFFF, "first read after a reset during the acknowledge");
    csr_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a register-port reset");

    // Reset in the cycle the request rises: never taken
    @(negedge reg_clk);
    csr_raise(1'b1, ADDR_SCRATCH, 32'h6666_6666);
    reg_rst_n <= 1'b0;
    @(negedge reg_clk);
    csr_req <= 1'b0;
    repeat (2) @(negedge reg_clk);
    reg_rst_n <= 1'b1;
    @(negedge reg_clk);
    @(negedge reg_clk);
    csr_expect(ADDR_SCRATCH, 32'h5555_AAAA, 32'hFFFF_FFFF, "write raised with a register-port reset");
    csr_expect(ADDR_CONTROL, CONTROL_RESET, 32'hFFFF_FFFF, "CONTROL after register-port resets");
  endtask

  // Register-port reset a few ns after the core's first synchronizer stage has taken a SCRATCH write,
  // or, in the last four trials, just after the reg side took the write and before its request level
  // rises. The held request has no reset, so the core carries a write that it picked up out as
  // requested, and the first read after the reset must return it. The request level clears at once
  // with the reset, so a write that the reg side took but had not yet passed to the core is never
  // carried out, and SCRATCH keeps its value. Idle cycles before each write move the core_clk phase
  // at the pickup.
  task automatic reg_reset_pickup();
    real offsets [4] = '{0.5, 2.0, 4.0, 7.0};
    real raise_time;
    real pickup_time;
    real assert_time;
    real phase_low;
    real phase_high;
    logic [31:0] previous;
    logic [31:0] pattern;
    logic [31:0] value;
    int late_cycles;
    int carried_out;

    carried_out = 0;
    csr_write_register(ADDR_CONTROL, 32'h2);
    phase_low = REG_PERIOD_NS;
    phase_high = 0.0;
    for (int trial = 0; trial < 20; trial++) begin
      previous = 32'h7700_0000 | 32'(trial);
      pattern = 32'hC0DE_0000 | 32'(trial);
      late_cycles = (trial / 4) % 2;
      csr_write_register(ADDR_SCRATCH, previous);
      repeat (4 + trial % 5) @(negedge reg_clk);

      if (trial >= 16) begin
        // Taken by the reg side, before the pickup
        csr_raise(1'b1, ADDR_SCRATCH, pattern);
        @(posedge reg_clk);
        raise_time = $realtime;
        #0.2;
      end else begin
        csr_raise_to_pickup(1'b1, ADDR_SCRATCH, pattern, raise_time, pickup_time);
        if (pickup_time - raise_time < phase_low) begin
          phase_low = pickup_time - raise_time;
        end
        if (pickup_time - raise_time > phase_high) begin
          phase_high = pickup_time - raise_time;
        end
        repeat (late_cycles) @(posedge core_clk);
        #(offsets[trial % 4]);
      end
      assert_time = $realtime;
      reg_rst_n = 1'b0;
      csr_req = 1'b0;

      repeat (1 + trial % 3) @(negedge reg_clk);
      reg_rst_n <= 1'b1;
      @(negedge reg_clk);
      csr_read(ADDR_SCRATCH, value);
      if (trial >= 16) begin
        if (value === pattern) begin
          carried_out++;
        end
        if (value !== previous) begin
          report_error($sformatf("reg reset %0.1f ns after the reg side took a write of %08h: SCRATCH read %08h, not %08h",
                                 assert_time - raise_time, pattern, value, previous));
        end
      end else if (value !== pattern) begin
        report_error($sformatf("reg reset %0.1f ns after the core picked up a write of %08h: SCRATCH read %08h",
                               assert_time - pickup_time, pattern, value));
      end
    end
    csr_expect(ADDR_CONTROL, 32'h2, 32'hFFFF_FFFF, "CONTROL after register-port resets during SCRATCH writes");
    csr_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after register-port resets during SCRATCH writes");
    csr_write_register(ADDR_CONTROL, CONTROL_RESET);
    $display("reg resets at SCRATCH writes: pickup %0.1f to %0.1f ns after the request level rose", phase_low,
             phase_high);
    $display("reg resets before the pickup: %0d of 4 writes carried out", carried_out);
  endtask

  // Core reset around the edge that serves an access, the third core_clk rising edge after the reg side
  // raised its request level (two synchronizer stages, then the access). A reset that begins on the
  // falling edge before it holds the access off, and one that begins 0.5, 1.5 or 2.5 cycles after it
  // is asserted at the acknowledging edge three cycles after the serving one, so the acknowledge is
  // withheld. Each carries the access out again after the reset, on the reset state. A reset that
  // begins 3.5 cycles or more after the serving edge must not repeat the access: a write leaves
  // SCRATCH at its reset value, and a read returns the value from before the reset.
  task automatic core_reset_after_service();
    string access;
    real raise_time;
    real pickup_time;
    logic [31:0] previous;
    logic [31:0] pattern;
    logic [31:0] expected;
    logic [31:0] value;
    bit ok;
    bit write;
    bit early;
    bit repeated;
    int cycles;
    int delay;

    for (int trial = 0; trial < 28; trial++) begin
      write = trial % 2 == 0;
      cycles = (trial / 2) % 2 == 0 ? 4 : 40;
      delay = trial / 4;
      early = delay == 6;
      repeated = early || delay <= 2;
      access = write ? "write" : "read";
      previous = 32'h5100_0000 | 32'(trial);
      pattern = 32'h5E00_0000 | 32'(trial);
      csr_write_register(ADDR_SCRATCH, previous);
      repeat (4 + trial % 3) @(negedge reg_clk);

      csr_raise_to_pickup(write, ADDR_SCRATCH, write ? pattern : '0, raise_time, pickup_time);
      if (early) begin
        @(posedge core_clk);
        core_reset_pulse(0, cycles);
      end else begin
        repeat (2) @(posedge core_clk);
        core_reset_pulse(delay, cycles);
      end
      csr_wait_ack(value, ok);
      csr_drop();
      wait_core_reset_done();

      if (!write && early && value !== 32'h0) begin
        report_error($sformatf("read held off by a %0d-cycle core reset returned %08h, not the reset value",
                               cycles, value));
      end else if (!write && repeated && value !== 32'h0) begin
        report_error($sformatf("read served %0d.5 cycles before a %0d-cycle core reset returned %08h, %s", delay,
                               cycles, value, "not the reset value"));
      end else if (!write && !repeated && value !== previous) begin
        report_error($sformatf("read served %0d.5 cycles before a %0d-cycle core reset returned %08h, not %08h",
                               delay, cycles, value, previous));
      end

      expected = (write && repeated) ? pattern : 32'h0;
      csr_read(ADDR_SCRATCH, value);
      if (write && !repeated && value === pattern) begin
        report_error($sformatf("write served %0d.5 cycles before a %0d-cycle core reset was repeated: SCRATCH %08h",
                               delay, cycles, value));
      end else if (write && repeated && !early && value !== pattern) begin
        report_error($sformatf("write served %0d.5 cycles before a %0d-cycle core reset was %s: SCRATCH %08h", delay,
                               cycles, "not carried out again", value));
      end else if (value !== expected) begin
        report_error($sformatf("SCRATCH read %08h after a %0d-cycle core reset at a %s, expected %08h", value, cycles,
                               access, expected));
      end
      csr_expect(ADDR_CONTROL, CONTROL_RESET, 32'hFFFF_FFFF, "CONTROL after a core reset at a served access");
    end
  endtask

  function automatic bit traffic_done();
    return feed_state == FEED_DONE && expect_next >= expect_total && csr_queue_idle();
  endfunction

  task automatic report_set_cycles();
    int span;
    int intervals;
    int figure;
    if (sets_seen < 3 || sets_seen > SET_END_DEPTH) begin
      report_error($sformatf("%0d sets out, too few for the set time", sets_seen));
      return;
    end
    span = set_end_cycle[sets_seen - 1] - set_end_cycle[1];
    intervals = sets_seen - 2;
    figure = (span + intervals - 1) / intervals;
    $display("FIGURE set_cycles %0d", figure);
    if (figure > SET_CYCLES_LIMIT) begin
      report_error($sformatf("sets end %0d core cycles apart, more than %0d", figure, SET_CYCLES_LIMIT));
    end
  endtask

  // Main sequence
  initial begin : main_sequence
    error_count = 0;
    run_finished = 0;
    core_cycle = 0;
    engine_enabled = 0;
    monitor_armed = 0;
    csr_monitor_armed = 0;
    feed_state = FEED_RESET;
    reset_return_state = FEED_HOLD;
    reset_left = 16;
    reset_request_cycles = 0;
    reset_request_delay = 0;
    reset_assert_cycle = 0;
    core_reset_count = 0;
    stim_next = 0;
    pass_next = 0;
    event_next = 0;
    events_done = 0;
    gap_left = 0;
    idle_left = 0;
    drain_target = 0;
    drain_settle = 0;
    junk_random = 32'h1234_5678;
    scan_random = 32'h9E37_79B9;
    ready_random = 32'h2545_F491;
    ready_mode = READY_HIGH;
    ready_percent = 100;
    core_quiet = 1;
    quiet_tail = -1;
    held_valid = 0;
    held_beat = '0;
    idle_known = 0;
    idle_beat = '0;
    expect_next = 0;
    beats_checked = 0;
    sets_seen = 0;
    scan_reported = 0;
    host_write = 1'b0;
    host_address = '0;
    csr_head = 0;
    csr_tail = 0;
    csr_op_busy = 0;
    ack_last = 1'b0;
    req_last = 1'b0;
    request_acked = 0;
    rdata_known = 0;
    rdata_held = '0;
    core_reset_reg_cycles = 0;
    ack_cycle = 0;
    for (int index = 0; index < SET_END_DEPTH; index++) begin
      set_end_cycle[index] = 0;
    end

    rc_valid = 1'b0;
    rc_hard = '0;
    rc_second = '0;
    rc_reliability = '0;
    rc_row_start = 1'b0;
    rc_set_start = 1'b0;
    m_axis_tready = 1'b1;
    csr_req = 1'b0;
    csr_write = 1'b0;
    csr_addr = '0;
    csr_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("ERROR: no +test=NAME given");
      $display("BENCH FAIL");
      $finish;
    end
    case_folder = {"tests/cases/", test_name};
    load_case();

    // Flops behind clock gates see no clock edge in reset, so they are reset only by a falling edge of
    // the synchronized reset. Whatever state the simulator starts in, asserting, releasing and asserting
    // the pins again gives every synchronized reset net one such edge.
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    #1;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (3) @(negedge reg_clk);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (3) @(negedge reg_clk);
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    engine_enabled = 1;

    // Outputs are judged once the reset has acted
    repeat (4) @(posedge core_clk);
    monitor_armed = 1;
    repeat (6) @(negedge reg_clk);
    reg_rst_n <= 1'b1;
    repeat (3) @(negedge reg_clk);
    csr_monitor_armed = 1;
    while (feed_state != FEED_HOLD || core_quiet) begin
      @(posedge core_clk);
    end

    if (test_name == "csr") begin
      @(negedge reg_clk);
      register_map_checks();
    end

    @(posedge core_clk);
    feed_state = FEED_RUN;
    while (!traffic_done()) begin
      @(posedge core_clk);
    end
    repeat (300) @(posedge core_clk);

    @(negedge reg_clk);
    check_counters();

    if (test_name == "core_reset") begin
      core_reset_phases();
    end else if (test_name == "reg_reset") begin
      reg_reset_phases();
      reg_reset_pickup();
    end else if (test_name == "core_reset_ack") begin
      core_reset_after_service();
    end
    repeat (100) @(posedge core_clk);

    if (test_name == "workload") begin
      report_set_cycles();
    end
    finish_run();
  end

endmodule
