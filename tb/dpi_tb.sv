// dpi top-level testbench

`timescale 1ns/1ps

module dpi_tb;

  // register map
  localparam logic [15:0] REG_ID          = 16'h0000;
  localparam logic [15:0] REG_CONTROL     = 16'h0004;
  localparam logic [15:0] REG_STATUS      = 16'h0008;
  localparam logic [15:0] REG_AGE_PERIOD  = 16'h000C;
  localparam logic [15:0] REG_SEED0       = 16'h0010;
  localparam logic [15:0] REG_SEED1       = 16'h0014;
  localparam logic [15:0] REG_STORE_COUNT = 16'h0018;
  localparam logic [15:0] REG_RULE_LO     = 16'h0020;
  localparam logic [15:0] REG_RULE_HI     = 16'h0024;
  localparam logic [15:0] REG_RULE_INDEX  = 16'h0028;
  localparam logic [15:0] REG_RULE_CMD    = 16'h002C;
  localparam logic [15:0] REG_RULE_RD_LO  = 16'h0030;
  localparam logic [15:0] REG_RULE_RD_HI  = 16'h0034;
  localparam logic [15:0] REG_COUNTER     = 16'h0100;
  localparam logic [15:0] REG_SESSION     = 16'h1000;
  localparam logic [15:0] REG_SEQ         = 16'h2000;

  // SESSION unblock bits, which clear the blocked bit of direction 0 and 1
  localparam logic [31:0] SESSION_UNBLOCK0 = 32'h20;
  localparam logic [31:0] SESSION_UNBLOCK1 = 32'h40;

  localparam logic [31:0] ID_VALUE    = 32'h44504901;
  localparam logic [31:0] SEED0_RESET = 32'h2545F491;
  localparam logic [31:0] SEED1_RESET = 32'h9E3779B9;

  // counter numbers
  localparam int CNT_SEGMENTS     = 0;
  localparam int CNT_ALLOWED      = 1;
  localparam int CNT_DENIED       = 2;
  localparam int CNT_SEQUENCE     = 3;
  localparam int CNT_BLOCKED      = 4;
  localparam int CNT_ITEMS        = 5;
  localparam int CNT_ITEMS_DENIED = 6;
  localparam int CNT_REQUESTS     = 7;
  localparam int CNT_MATCHED      = 8;
  localparam int CNT_UNSOLICITED  = 9;
  localparam int CNT_STORE_FULL   = 10;
  localparam int CNT_EVENTS_LOST  = 11;
  localparam int CNT_MALFORMED    = 12;
  localparam int NUM_COUNTERS     = 13;

  // reason codes
  localparam int RSN_NONE        = 0;
  localparam int RSN_NO_RULE     = 1;
  localparam int RSN_RANGE       = 3;
  localparam int RSN_UNSOLICITED = 6;
  localparam int RSN_MALFORMED   = 7;
  localparam int RSN_SEQUENCE    = 9;
  localparam int RSN_BLOCKED     = 10;
  localparam int RSN_CLOSED      = 11;

  // case file opcodes
  localparam logic [7:0] OP_END   = 8'h00;
  localparam logic [7:0] OP_BEAT  = 8'h01;
  localparam logic [7:0] OP_WRITE = 8'h02;
  localparam logic [7:0] OP_READ  = 8'h03;
  localparam logic [7:0] OP_IDLE  = 8'h04;
  localparam logic [7:0] OP_DRAIN = 8'h05;
  localparam logic [7:0] OP_WAIT  = 8'h06;
  localparam logic [7:0] OP_PEEK  = 8'h07;

  localparam int STIM_DEPTH    = 1 << 19;
  localparam int VERDICT_DEPTH = 1 << 18;
  localparam int EVENT_DEPTH   = 1 << 18;
  localparam int COUNT_DEPTH   = 1 << 16;

  localparam int SWEEP_CYCLES   = 512;
  localparam int WATCHDOG_LIMIT = 20000;
  localparam real CFG_PERIOD_NS = 20.0;

  // cycles before cfg_req rose in which a denial's verdict can still keep its blocked bit
  localparam int MARGIN = 11;

  // how a crossing SESSION write is presented
  typedef enum int {
    FROM_IDLE,
    BEHIND_READ,
    AFTER_RESET
  } approach_t;

  // checker modes
  localparam int MODE_CASE   = 0;
  localparam int MODE_QUEUE  = 1;
  localparam int MODE_RECORD = 2;

  // run options
  string       test_name = "";
  string       case_root = "tests/cases";
  real         period_ns = 8.0;
  int          seed = 1;
  int          gaps_pct = 0;
  int          vd_stall_pct = 0;
  int          ev_stall_pct = 0;
  int          ev_hold_cycles = 0;
  int          spacing = 0;
  int          saturate_from = -1;
  int          latency_limit = 12;
  longint      max_cycles = 20000000;
  bit          workload = 0;
  bit          verbose = 0;

  // clocks and resets
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;

  // dut ports
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;
  logic        in_tvalid = 1'b0;
  logic        in_tready;
  logic [31:0] in_tdata = '0;
  logic [3:0]  in_tkeep = '0;
  logic        in_tlast = 1'b0;
  logic [39:0] in_tuser = '0;
  logic        vd_valid;
  logic        vd_ready = 1'b1;
  logic [31:0] vd_data;
  logic        ev_valid;
  logic        ev_ready = 1'b1;
  logic [63:0] ev_data;
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;

  dpi dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_cfg    (clk_cfg),
    .rst_cfg_n  (rst_cfg_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .in_tvalid  (in_tvalid),
    .in_tready  (in_tready),
    .in_tdata   (in_tdata),
    .in_tkeep   (in_tkeep),
    .in_tlast   (in_tlast),
    .in_tuser   (in_tuser),
    .vd_valid   (vd_valid),
    .vd_ready   (vd_ready),
    .vd_data    (vd_data),
    .ev_valid   (ev_valid),
    .ev_ready   (ev_ready),
    .ev_data    (ev_data),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata)
  );

  // core clock from +period_ns
  initial begin
    real period;
    if (!$value$plusargs("period_ns=%f", period)) period = 8.0;
    forever begin
      #(period / 2.0);
      clk_core = ~clk_core;
    end
  end

  // register-port clock, phase unrelated to the core clock
  initial begin
    #3.7;
    forever begin
      #(CFG_PERIOD_NS / 2.0);
      clk_cfg = ~clk_cfg;
    end
  end

  // failure, random numbers, formatting

  bit          failed = 1'b0;
  int unsigned rng_state = 32'h1234_5678;

  function automatic string now();
    return $sformatf("%0.1f ns", $realtime);
  endfunction

  function automatic void fail(string message);
    if (failed) return;
    failed = 1'b1;
    $display("[%s] %s: %s", now(), test_name, message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic int unsigned rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic bit chance(int percent);
    return percent > 0 && (rand32() % 100) < percent;
  endfunction

  function automatic string vd_text(logic [31:0] v);
    return $sformatf("%h (allow %0d reason %0d session %0d dir %0d index %0d)",
                     v, v[31], v[30:27], v[26:20], v[19], v[15:0]);
  endfunction

  function automatic string ev_text(logic [63:0] e);
    return $sformatf("%h (reason %0d session %0d dir %0d kind %0d key %h offset %0d)",
                     e, e[63:60], e[59:53], e[52], e[51:50], e[49:21], e[20:0]);
  endfunction

  function automatic logic [31:0] vd_word(bit allow, int reason, int session, int dir, int index);
    return {allow, 4'(reason), 7'(session), 1'(dir), 3'b000, 16'(index)};
  endfunction

  function automatic logic [63:0] ev_word(int reason, int session, int dir, int kind,
                                          logic [28:0] key, logic [20:0] offset);
    return {4'(reason), 7'(session), 1'(dir), 2'(kind), key, offset};
  endfunction

  // core-side state

  typedef struct packed {
    logic [31:0] data;
    logic [3:0]  keep;
    logic        last;
    logic [39:0] user;
  } beat_t;

  typedef struct {
    logic [31:0] value;
    logic [31:0] mask;
  } vd_expect_t;

  typedef struct {
    logic [31:0] value;
    realtime     at;
  } vd_seen_t;

  typedef struct {
    logic [63:0] value;
    realtime     at;
  } ev_seen_t;

  beat_t       beat_q[$];
  beat_t       current_beat;
  bit          presenting = 1'b0;
  bit          vd_hold = 1'b0;
  bit          ev_block = 1'b0;
  int          spacing_left = 0;

  int          core_reset_cmd = 8;
  int          core_reset_age = 0;
  int          core_since_release = 0;
  bit          core_reset_acted = 1'b0;
  realtime     core_release_time = 0.0;
  longint      cycle = 0;
  int          watchdog = 0;
  bit          progress = 1'b0;
  string       waiting_for = "start";

  // counts since the last core reset
  int          firsts = 0;
  int          lasts = 0;
  int          verdicts = 0;
  int          events = 0;
  bit          in_segment = 1'b0;
  int          segment_beats = 0;
  longint      ready_cycle = 0;
  longint      first_accept_cycle = 0;
  longint      last_beat_cycle[int];
  bit          alone_at_last[int];
  realtime     first_beat_time[int];

  // totals over the run
  int          segments_total = 0;
  int          verdicts_checked = 0;
  int          events_checked = 0;

  // verdict and event checking
  int          vd_mode = MODE_QUEUE;
  int          ev_mode = MODE_QUEUE;
  bit          ev_subsequence = 1'b0;
  vd_expect_t  vd_expect_q[$];
  logic [63:0] ev_expect_q[$];
  vd_seen_t    vd_seen_q[$];
  ev_seen_t    ev_seen_q[$];

  // case data
  logic [127:0] stim [STIM_DEPTH];
  logic [31:0]  expect_vd [VERDICT_DEPTH];
  logic [63:0]  expect_ev [EVENT_DEPTH];
  logic [31:0]  meta [4];
  logic [31:0]  expect_cnt [COUNT_DEPTH];
  int           case_verdicts = 0;
  int           case_events = 0;
  int           case_rows = 0;
  int           peeks_checked = 0;
  int           ev_pointer = 0;

  // previous cycle, for the hold rules
  logic        vd_valid_prev = 1'b0;
  logic        vd_hold_prev = 1'b0;
  logic [31:0] vd_data_prev = '0;
  logic        ev_hold_prev = 1'b0;
  bit          ev_hold_started = 1'b0;
  int          ev_hold_left = 0;
  logic [63:0] ev_data_prev = '0;
  logic        core_rst_prev = 1'b0;

  // workload figures
  longint      stall_cycles = 0;
  int          refused_now = 0;
  int          refused_max = 0;
  int          gap_now = 0;
  int          gap_max = 0;
  bit          gap_open = 1'b0;
  int          latency_max = 0;
  int          latency_free_max = 0;
  int          latency_samples = 0;
  longint      vd_start_cycle = 0;
  bit          vd_start_free = 1'b0;
  longint      next_progress_cycle = 20000;

  // core cycle at the falling edge: checks, drivers, handshakes

  // Inputs change and outputs are sampled at the falling edge, half a period away from every
  // flop and gated clock of the design, so the bench never races the design in a delta cycle.

  always @(negedge clk_core) begin
    if (!failed) core_step();
  end

  function automatic void core_step();
    bit in_transfer;
    bit vd_transfer;
    bit ev_transfer;

    cycle++;

    // drive the core reset
    if (core_reset_cmd > 0) begin
      if (rst_core_n) $display("[%s] %s: core reset asserted", now(), test_name);
      rst_core_n = 1'b0;
      core_reset_cmd--;
    end else if (!rst_core_n) begin
      rst_core_n = 1'b1;
      core_since_release = 0;
      core_release_time = $realtime;
    end

    if (!rst_core_n) begin
      core_reset_age++;
      if (core_reset_age >= 2) core_reset_acted = 1'b1;
      firsts = 0;
      lasts = 0;
      verdicts = 0;
      events = 0;
      in_segment = 1'b0;
      gap_open = 1'b0;
      ready_cycle = 0;
      first_accept_cycle = 0;
      last_beat_cycle.delete();
      alone_at_last.delete();
      first_beat_time.delete();
    end else begin
      core_reset_age = 0;
      core_since_release++;
      if (ready_cycle == 0 && in_tready === 1'b1) ready_cycle = cycle;
    end

    // check the core outputs
    if (core_reset_acted && (rst_core_n ? core_since_release <= SWEEP_CYCLES : core_reset_age >= 2)) begin
      if (in_tready !== 1'b0) fail("in_tready high during core reset or initialization sweep, expected low");
      if (vd_valid !== 1'b0) fail("vd_valid high during core reset or initialization sweep, expected low");
      if (ev_valid !== 1'b0) fail("ev_valid high during core reset or initialization sweep, expected low");
    end
    if (core_reset_acted) begin
      if ($isunknown({in_tready, vd_valid, vd_data, ev_valid, ev_data}))
        fail($sformatf("unknown value on a core output: in_tready %b vd_valid %b vd_data %h ev_valid %b ev_data %h",
                       in_tready, vd_valid, vd_data, ev_valid, ev_data));
      if (!vd_valid && vd_data != 0) fail($sformatf("vd_data %h while vd_valid low, expected 0", vd_data));
      if (!ev_valid && ev_data != 0) fail($sformatf("ev_data %h while ev_valid low, expected 0", ev_data));
      if (rst_core_n && core_rst_prev) begin
        if (vd_hold_prev && (!vd_valid || vd_data != vd_data_prev))
          fail($sformatf("verdict not held until vd_ready: expected %s, got valid %b data %h",
                         vd_text(vd_data_prev), vd_valid, vd_data));
        if (ev_hold_prev && (!ev_valid || ev_data != ev_data_prev))
          fail($sformatf("event not held until ev_ready: expected %s, got valid %b data %h",
                         ev_text(ev_data_prev), ev_valid, ev_data));
      end
    end

    // drive the intake, with +spacing idle cycles after every segment
    if (!rst_core_n) begin
      presenting = 1'b0;
      spacing_left = 0;
    end else if (!presenting && spacing_left > 0) begin
      spacing_left--;
    end else if (!presenting && beat_q.size() > 0 && !chance(gaps_pct)) begin
      current_beat = beat_q.pop_front();
      presenting = 1'b1;
    end
    if (presenting) begin
      in_tvalid = 1'b1;
      in_tdata = current_beat.data;
      in_tkeep = current_beat.keep;
      in_tlast = current_beat.last;
      in_tuser = current_beat.user;
    end else begin
      in_tvalid = 1'b0;
      in_tdata = '0;
      in_tkeep = '0;
      in_tlast = 1'b0;
      in_tuser = '0;
    end

    // start the +ev_hold window at the first accepted beat
    if (ev_hold_cycles > 0 && !ev_hold_started && rst_core_n && in_tvalid && in_tready) begin
      ev_hold_started = 1'b1;
      ev_hold_left = ev_hold_cycles;
      $display("[%s] %s: ev_ready held low for %0d cycles from the first accepted beat", now(), test_name,
               ev_hold_cycles);
    end

    // drive the ready inputs
    vd_ready = !vd_hold && !chance(vd_stall_pct);
    ev_ready = !chance(ev_stall_pct) && !ev_block;

    // The stall draw above is made during the hold as well. The random sequence then stays as it is
    // without +ev_hold, and the events fall at the same cycles.
    if (ev_hold_left > 0) begin
      ev_ready = 1'b0;
      ev_hold_left--;
      if (ev_hold_left == 0)
        $display("[%s] %s: ev_ready hold ends, %0d events received so far", now(), test_name, events_checked);
    end

    // take the handshakes of this cycle
    in_transfer = rst_core_n && in_tvalid && in_tready;
    vd_transfer = rst_core_n && vd_valid && vd_ready;
    ev_transfer = rst_core_n && ev_valid && ev_ready;

    if (rst_core_n && vd_valid && (!vd_valid_prev || !vd_hold_prev)) begin
      vd_start_cycle = cycle;
      vd_start_free = !vd_valid_prev;
    end

    if (rst_core_n && in_tvalid && !in_tready && core_since_release > SWEEP_CYCLES && saturated()) begin
      refused_now++;
      if (refused_now > refused_max) refused_max = refused_now;
    end else begin
      refused_now = 0;
    end
    if (rst_core_n && in_tvalid && !in_tready && !saturated()) begin
      if (in_segment) begin
        stall_cycles++;
        if (verbose) $display("[%s] stall in segment %0d after %0d beats", now(), firsts - 1, segment_beats);
      end
      else if (gap_open) gap_now++;
    end

    if (in_transfer) take_beat();
    if (vd_transfer) take_verdict(vd_data);
    if (ev_transfer) take_event(ev_data);

    vd_valid_prev = rst_core_n && vd_valid;
    vd_hold_prev = rst_core_n && vd_valid && !vd_ready;
    vd_data_prev = vd_data;
    ev_hold_prev = rst_core_n && ev_valid && !ev_ready;
    ev_data_prev = ev_data;
    core_rst_prev = rst_core_n;

    // watch for a hang
    if (in_transfer || vd_transfer || ev_transfer || progress || !rst_core_n) watchdog = 0;
    else watchdog++;
    progress = 1'b0;
    if (watchdog > WATCHDOG_LIMIT)
      fail($sformatf("time-out: nothing moved for %0d cycles while waiting for %s (%0d segments, %0d verdicts, beats queued %0d)",
                     WATCHDOG_LIMIT, waiting_for, lasts, verdicts, beat_q.size()));
    if (cycle > max_cycles) fail($sformatf("time-out: run longer than %0d cycles", max_cycles));

    if (cycle >= next_progress_cycle) begin
      next_progress_cycle += 20000;
      $display("[%s] %s: %0d segments sent, %0d verdicts checked, %0d events", now(), test_name,
               segments_total, verdicts_checked, events_checked);
    end
  endfunction

  // The workload first sends at line rate, with +spacing idle cycles after
  // each segment, then from segment +saturate_from on with no idle at all.
  function automatic bit saturated();
    return saturate_from >= 0 && lasts >= saturate_from;
  endfunction

  function automatic void take_beat();
    presenting = 1'b0;
    if (!in_segment) begin
      if (firsts == 0) first_accept_cycle = cycle;
      in_segment = 1'b1;
      segment_beats = 0;
      first_beat_time[firsts] = $realtime;
      firsts++;
      segments_total++;
      if (gap_open && gap_now > gap_max) gap_max = gap_now;
      gap_open = 1'b0;
    end
    segment_beats++;
    if (in_tlast) begin
      in_segment = 1'b0;
      last_beat_cycle[lasts] = cycle;
      spacing_left = saturated() ? 0 : spacing;
      alone_at_last[lasts] = verdicts == lasts;
      lasts++;
      gap_open = 1'b1;
      gap_now = 0;
    end
  endfunction

  function automatic void take_verdict(logic [31:0] value);
    int segment = verdicts;

    // latency of a verdict with nothing queued ahead of it
    if (last_beat_cycle.exists(segment)) begin
      int latency = int'(vd_start_cycle - last_beat_cycle[segment]);
      if (alone_at_last[segment]) begin
        if (latency > latency_max) latency_max = latency;
        latency_samples++;
      end
      if (vd_start_free && latency > latency_free_max) latency_free_max = latency;
      if (verbose) $display("[%s] latency %0d cycles for segment %0d%s", now(), latency, segment,
                            alone_at_last[segment] ? ", nothing queued" : "");
      alone_at_last.delete(segment);
    end
    if (last_beat_cycle.exists(segment)) last_beat_cycle.delete(segment);
    if (verbose) $display("[%s] verdict %0d %s", now(), segment, vd_text(value));
    if (segment >= firsts)
      fail($sformatf("verdict %s for a segment that was never started, expected none", vd_text(value)));
    verdicts++;

    case (vd_mode)
      MODE_CASE: begin
        if (verdicts_checked >= case_verdicts)
          fail($sformatf("extra verdict %s, expected only %0d verdicts", vd_text(value), case_verdicts));
        else if (value !== expect_vd[verdicts_checked])
          fail($sformatf("verdict mismatch at verdict %0d: expected %s, got %s", verdicts_checked,
                         vd_text(expect_vd[verdicts_checked]), vd_text(value)));
        verdicts_checked++;
      end
      MODE_QUEUE: begin
        vd_expect_t entry;
        if (vd_expect_q.size() == 0) begin
          fail($sformatf("unexpected verdict %s", vd_text(value)));
        end else begin
          entry = vd_expect_q.pop_front();
          if ((value & entry.mask) !== (entry.value & entry.mask))
            fail($sformatf("verdict mismatch: expected %s (mask %h), got %s",
                           vd_text(entry.value), entry.mask, vd_text(value)));
        end
        verdicts_checked++;
      end
      default: begin
        vd_seen_q.push_back('{value: value, at: $realtime});
      end
    endcase
  endfunction

  function automatic void take_event(logic [63:0] value);
    if (verbose) $display("[%s] event %0d %s", now(), events, ev_text(value));
    events++;
    case (ev_mode)
      MODE_CASE: begin
        if (ev_subsequence) begin
          while (ev_pointer < case_events && expect_ev[ev_pointer] !== value) ev_pointer++;
          if (ev_pointer >= case_events)
            fail($sformatf("event %s is not in the expected order (after %0d events received)",
                           ev_text(value), events_checked));
          ev_pointer++;
        end else if (events_checked >= case_events) begin
          fail($sformatf("extra event %s, expected only %0d events", ev_text(value), case_events));
        end else if (value !== expect_ev[events_checked]) begin
          fail($sformatf("event mismatch at event %0d: expected %s, got %s", events_checked,
                         ev_text(expect_ev[events_checked]), ev_text(value)));
        end
        events_checked++;
      end
      MODE_QUEUE: begin
        if (ev_expect_q.size() == 0) begin
          fail($sformatf("unexpected event %s", ev_text(value)));
        end else begin
          logic [63:0] wanted = ev_expect_q.pop_front();
          if (value !== wanted)
            fail($sformatf("event mismatch: expected %s, got %s", ev_text(wanted), ev_text(value)));
        end
        events_checked++;
      end
      default: begin
        ev_seen_q.push_back('{value: value, at: $realtime});
      end
    endcase
  endfunction

  // register-port master at the falling clk_cfg edge

  typedef struct {
    int          id;
    bit          we;
    logic [15:0] addr;
    logic [31:0] wdata;
    logic [31:0] mask;
    logic [31:0] expected;
    bit          check;
    bit          after_ready;
    bit          peek;
  } cfg_op_t;

  cfg_op_t     cfg_q[$];
  cfg_op_t     cfg_current;
  bit          cfg_busy = 1'b0;
  bit          cfg_acked = 1'b0;
  int          cfg_next_id = 1;
  int          cfg_reset_cmd = 4;
  bit          cfg_reset_on_ack = 1'b0;
  int          cfg_resets_on_ack = 0;
  int          cfg_reset_age = 0;
  bit          cfg_reset_acted = 1'b0;
  logic        cfg_ack_prev = 1'b0;
  realtime     cfg_release_time = 0.0;

  // results by access id
  logic [31:0] cfg_result[int];
  bit          cfg_done[int];
  bit          cfg_dropped[int];
  realtime     cfg_req_time[int];
  realtime     cfg_ack_time[int];
  int          cfg_verdicts_at_req[int];
  int          cfg_firsts_at_ack[int];

  always @(negedge clk_cfg) begin
    if (!failed) cfg_step();
  end

  function automatic void cfg_step();
    // drive the register-port reset, on request in a cycle with cfg_ack high
    if (cfg_reset_on_ack && cfg_busy && cfg_ack === 1'b1) begin
      cfg_reset_on_ack = 1'b0;
      cfg_resets_on_ack++;
      cfg_reset_cmd = 3;
    end
    if (cfg_reset_cmd > 0) begin
      if (rst_cfg_n) $display("[%s] %s: register-port reset asserted", now(), test_name);
      rst_cfg_n = 1'b0;
      cfg_reset_cmd--;
    end else if (!rst_cfg_n) begin
      rst_cfg_n = 1'b1;
      cfg_release_time = $realtime;
    end

    // drop the access in progress during the reset
    if (!rst_cfg_n) begin
      cfg_reset_age++;
      if (cfg_reset_age >= 2) cfg_reset_acted = 1'b1;
      if (cfg_busy) begin
        cfg_dropped[cfg_current.id] = 1'b1;
        $display("[%s] %s: access %0d (%s %h) dropped by the register-port reset", now(), test_name,
                 cfg_current.id, cfg_current.we ? "write" : "read", cfg_current.addr);
      end
      cfg_busy = 1'b0;
      cfg_acked = 1'b0;
      cfg_req = 1'b0;
      cfg_we = 1'b0;
      cfg_addr = '0;
      cfg_wdata = '0;
      if (cfg_reset_age >= 2 && cfg_ack !== 1'b0)
        fail("cfg_ack high during register-port reset, expected low");
      if (cfg_reset_age >= 2 && cfg_rdata !== 32'h0)
        fail($sformatf("cfg_rdata %h during register-port reset, expected 0", cfg_rdata));
      cfg_ack_prev = 1'b0;
      return;
    end
    cfg_reset_age = 0;

    // check the register-port outputs
    if (cfg_reset_acted) begin
      if ($isunknown({cfg_ack, cfg_rdata}))
        fail($sformatf("unknown value on cfg_ack %b or cfg_rdata %h", cfg_ack, cfg_rdata));
      if (!cfg_ack && cfg_rdata != 0)
        fail($sformatf("cfg_rdata %h while cfg_ack low, expected 0", cfg_rdata));
      if (cfg_ack && cfg_ack_prev)
        fail("cfg_ack high for two cycles, expected a one-cycle pulse");
      if (cfg_ack && !cfg_busy)
        fail("cfg_ack with no access requested");
    end

    // complete the access, then release the port a cycle later
    if (cfg_busy && cfg_ack && !cfg_acked) begin
      cfg_complete();
      cfg_acked = 1'b1;
    end else if (cfg_busy && cfg_acked) begin
      cfg_busy = 1'b0;
      cfg_acked = 1'b0;
    end

    // present the next access
    if (!cfg_busy) begin
      if (cfg_q.size() > 0 && (!cfg_q[0].after_ready || in_tready === 1'b1)) begin
        cfg_current = cfg_q.pop_front();
        cfg_busy = 1'b1;
        cfg_req = 1'b1;
        cfg_we = cfg_current.we;
        cfg_addr = cfg_current.addr;
        cfg_wdata = cfg_current.we ? cfg_current.wdata : 32'h0;
        cfg_req_time[cfg_current.id] = $realtime;
        cfg_verdicts_at_req[cfg_current.id] = verdicts;
      end else begin
        cfg_req = 1'b0;
        cfg_we = 1'b0;
        cfg_addr = '0;
        cfg_wdata = '0;
      end
    end

    cfg_ack_prev = cfg_ack;
  endfunction

  // The register port resets asynchronously, so its outputs must be low well
  // before the next clk_cfg edge, even when the reset lands on an acknowledge.
  always @(negedge rst_cfg_n) begin
    #(CFG_PERIOD_NS / 4.0);
    if (!failed && cfg_reset_acted && !rst_cfg_n) begin
      if (cfg_ack !== 1'b0 || cfg_rdata !== 32'h0)
        fail($sformatf("cfg_ack %b cfg_rdata %h a quarter cycle after rst_cfg_n fell, expected both 0",
                       cfg_ack, cfg_rdata));
    end
  end

  function automatic void cfg_complete();
    int id = cfg_current.id;
    cfg_result[id] = cfg_rdata;
    cfg_done[id] = 1'b1;
    cfg_ack_time[id] = $realtime;
    cfg_firsts_at_ack[id] = firsts;
    progress = 1'b1;
    if (verbose) $display("[%s] access %0d %s %h data %h", now(), id, cfg_current.we ? "write" : "read",
                          cfg_current.addr, cfg_current.we ? cfg_current.wdata : cfg_rdata);
    if (!cfg_current.we && cfg_current.check &&
        ((cfg_rdata & cfg_current.mask) !== (cfg_current.expected & cfg_current.mask)))
      fail($sformatf("register read mismatch at %h: expected %h (mask %h), got %h",
                     cfg_current.addr, cfg_current.expected, cfg_current.mask, cfg_rdata));
    if (cfg_current.peek) check_peek(id, cfg_current.addr, cfg_rdata);
  endfunction

  // A counter read under traffic must equal the model's value after one of the verdicts made
  // between the request and the acknowledge. Each case segment moves a counter by at most one.
  function automatic void check_peek(int id, logic [15:0] addr, logic [31:0] value);
    int n = int'(addr - REG_COUNTER) / 4;
    int low = cfg_verdicts_at_req[id];
    int high = cfg_firsts_at_ack[id];
    bit found = 1'b0;
    if (high > case_rows - 1) high = case_rows - 1;
    for (int v = low; v <= high; v++) begin
      if (expect_cnt[v * NUM_COUNTERS + n] == value) found = 1'b1;
    end
    if (!found)
      fail($sformatf("counter %0d read %0d under traffic, expected the model's value after verdict %0d to %0d (%0d to %0d)",
                     n, value, low, high, expect_cnt[low * NUM_COUNTERS + n], expect_cnt[high * NUM_COUNTERS + n]));
    peeks_checked++;
  endfunction

  // count the core rising edges up to a time
  function automatic longint core_edges(realtime t);
    return longint'($floor((t - period_ns / 2.0) / period_ns)) + 1;
  endfunction

  typedef logic [7:0] bytes_t[$];

  logic [31:0] next_seq[256];
  int          sent_segments = 0;

  // The sequencer tasks sit in a class because Verilator inlines a module task at every call,
  // which made the bench take minutes to compile. Class methods are compiled once.
  class Sequencer;

    // waits and register accesses

    task automatic core_cycles(int count);
      repeat (count) begin
        @(negedge clk_core);
        progress = 1'b1;
      end
    endtask

    task automatic cfg_cycles(int count);
      repeat (count) @(negedge clk_cfg);
    endtask

    function automatic int cfg_post(bit we, logic [15:0] addr, logic [31:0] wdata,
                                    logic [31:0] expected, logic [31:0] mask, bit check,
                                    bit after_ready = 1'b0, bit peek = 1'b0);
      cfg_op_t op;
      op.peek = peek;
      op.id = cfg_next_id;
      cfg_next_id++;
      op.we = we;
      op.addr = addr;
      op.wdata = wdata;
      op.expected = expected;
      op.mask = mask;
      op.check = check;
      op.after_ready = after_ready;
      cfg_q.push_back(op);
      return op.id;
    endfunction

    task automatic cfg_wait(int id);
      waiting_for = $sformatf("register access %0d", id);
      while (!cfg_done.exists(id)) begin
        if (cfg_dropped.exists(id)) fail($sformatf("access %0d was dropped by a reset the test did not plan", id));
        @(negedge clk_core);
      end
    endtask

    task automatic cfg_write(logic [15:0] addr, logic [31:0] data);
      int id = cfg_post(1'b1, addr, data, 32'h0, 32'h0, 1'b0);
      cfg_wait(id);
    endtask

    task automatic cfg_check(logic [15:0] addr, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
      int id = cfg_post(1'b0, addr, 32'h0, expected, mask, 1'b1);
      cfg_wait(id);
    endtask

    task automatic cfg_read(logic [15:0] addr, output logic [31:0] value);
      int id = cfg_post(1'b0, addr, 32'h0, 32'h0, 32'h0, 1'b0);
      cfg_wait(id);
      value = cfg_result[id];
    endtask

    task automatic wait_intake_empty();
      waiting_for = "intake to empty";
      while (beat_q.size() != 0 || presenting) @(negedge clk_core);
    endtask

    // wait until every started segment has its verdict, then let events and counters settle
    task automatic drain(int settle = 64);
      wait_intake_empty();
      waiting_for = "verdicts of all segments sent";
      while (in_segment || verdicts != lasts) @(negedge clk_core);
      core_cycles(settle);
    endtask

    task automatic wait_ready();
      waiting_for = "in_tready after the initialization sweep";
      while (in_tready !== 1'b1) @(negedge clk_core);
    endtask

    task automatic wait_cycle(longint target);
      waiting_for = $sformatf("core cycle %0d", target);
      while (cycle < target) core_cycles(1);
    endtask

    task automatic wait_first_beats(int count);
      waiting_for = $sformatf("%0d segments started", count);
      while (firsts < count) @(negedge clk_core);
    endtask

    // case files

    function automatic bit file_exists(string path);
      int fd = $fopen(path, "r");
      if (fd == 0) return 1'b0;
      $fclose(fd);
      return 1'b1;
    endfunction

    task automatic run_case(string name);
      string folder = {case_root, "/", name};
      int    words;
      int    pc = 0;
      logic [31:0] lost_before = 0;
      logic [31:0] lost_after;

      foreach (meta[i]) meta[i] = '0;
      if (!file_exists({folder, "/meta.mem"}) || !file_exists({folder, "/stim.mem"}) ||
          !file_exists({folder, "/expect_vd.mem"}) || !file_exists({folder, "/expect_ev.mem"}))
      begin
        fail($sformatf("case files not found in %s, expected meta.mem, stim.mem, expect_vd.mem and expect_ev.mem", folder));
        return;
      end
      $readmemh({folder, "/meta.mem"}, meta);
      words = int'(meta[0]);
      case_verdicts = int'(meta[1]);
      case_events = int'(meta[2]);
      case_rows = int'(meta[3]);
      if (words < 1 || words > STIM_DEPTH || case_verdicts > VERDICT_DEPTH || case_events > EVENT_DEPTH ||
          case_rows * NUM_COUNTERS > COUNT_DEPTH) begin
        fail($sformatf("case %s does not fit the bench: %0d stimulus words, %0d verdicts, %0d events, %0d counter rows",
                       name, words, case_verdicts, case_events, case_rows));
        return;
      end
      $readmemh({folder, "/stim.mem"}, stim, 0, words - 1);

      // counter values after each verdict, for reads under traffic
      if (case_rows > 0) begin
        if (!file_exists({folder, "/expect_cnt.mem"})) begin
          fail($sformatf("case %s reads counters under traffic, but %s/expect_cnt.mem is missing", name, folder));
          return;
        end
        $readmemh({folder, "/expect_cnt.mem"}, expect_cnt, 0, case_rows * NUM_COUNTERS - 1);
      end
      if (case_verdicts > 0) $readmemh({folder, "/expect_vd.mem"}, expect_vd, 0, case_verdicts - 1);
      if (case_events > 0) $readmemh({folder, "/expect_ev.mem"}, expect_ev, 0, case_events - 1);
      $display("[%s] %s: case %s, %0d stimulus words, %0d verdicts and %0d events to check", now(), test_name,
               name, words, case_verdicts, case_events);

      vd_mode = MODE_CASE;
      ev_mode = MODE_CASE;
      ev_subsequence = ev_stall_pct > 0 || ev_hold_cycles > 0;

      while (pc < words) begin
        logic [127:0] word = stim[pc];
        case (word[127:120])
          OP_BEAT: begin
            beat_t beat;
            beat.data = word[31:0];
            beat.keep = word[107:104];
            beat.last = word[112];
            beat.user = word[103:64];
            waiting_for = "intake to take a beat";
            while (beat_q.size() >= 8) @(negedge clk_core);
            beat_q.push_back(beat);
          end
          OP_WRITE: begin
            drain();
            cfg_write(word[79:64], word[31:0]);
          end
          OP_READ: begin
            drain();
            if (ev_subsequence && word[79:64] == counter_addr(CNT_EVENTS_LOST)) begin
              logic [31:0] value;
              cfg_read(word[79:64], value);
              $display("[%s] %s: EVENTS_LOST reads %0d under event stalls, not compared", now(), test_name, value);
            end else begin
              cfg_check(word[79:64], word[31:0], word[63:32]);
            end
          end
          OP_IDLE, OP_WAIT: begin
            wait_intake_empty();
            core_cycles(int'(word[31:0]));
          end
          OP_DRAIN: begin
            drain();
          end
          OP_PEEK: begin
            if (case_rows == 0) fail($sformatf("counter read under traffic in stimulus word %0d, but the case has no counter rows", pc));
            void'(cfg_post(1'b0, word[79:64], 32'h0, 32'h0, 32'h0, 1'b0, 1'b0, 1'b1));
          end
          OP_END: begin
            pc = words;
          end
          default: begin
            fail($sformatf("unknown opcode %h in stimulus word %0d", word[127:120], pc));
          end
        endcase
        pc++;
      end

      drain();

      // let the event queue empty before counting
      if (ev_subsequence) begin
        int quiet = 0;
        waiting_for = "event queue to empty";
        while (quiet < 64) begin
          @(negedge clk_core);
          progress = 1'b1;
          quiet = ev_valid ? 0 : quiet + 1;
        end
      end

      if (verdicts_checked != case_verdicts)
        fail($sformatf("%0d verdicts arrived, expected %0d", verdicts_checked, case_verdicts));
      waiting_for = "counter reads under traffic";
      while (cfg_busy || cfg_q.size() != 0) @(negedge clk_core);
      if (case_rows > 0)
        $display("[%s] %s: %0d counter reads under traffic checked against the model", now(), test_name, peeks_checked);
      if (ev_subsequence) begin
        cfg_read(counter_addr(CNT_EVENTS_LOST), lost_after);
        $display("[%s] %s: %0d events received, EVENTS_LOST reports %0d lost, %0d expected in all", now(), test_name,
                 events_checked, lost_after - lost_before, case_events);
        if (events_checked + int'(lost_after - lost_before) != case_events)
          fail($sformatf("%0d events received and %0d counted lost, expected %0d in all",
                         events_checked, lost_after - lost_before, case_events));

        // check that the hold lost events
        if (ev_hold_cycles > 0 && !ev_hold_started)
          fail($sformatf("the ev_ready hold of %0d cycles never started, expected it at the first accepted beat",
                         ev_hold_cycles));
        else if (ev_hold_cycles > 0 && lost_after == lost_before)
          fail($sformatf("no event lost during the ev_ready hold of %0d cycles, expected at least one",
                         ev_hold_cycles));
      end else if (events_checked != case_events) begin
        fail($sformatf("%0d events arrived, expected %0d", events_checked, case_events));
      end
    endtask

    // traffic built in the bench


    function automatic logic [15:0] counter_addr(int n);
      return REG_COUNTER + 16'(4 * n);
    endfunction

    function automatic int sd(int session, int dir);
      return 2 * session + dir;
    endfunction

    function automatic logic [28:0] s7_key(int db, logic [7:0] area = 8'h84);
      return {5'b0, area, 16'(db)};
    endfunction

    // queue the beats of one segment
    function automatic void push_segment(int session, int dir, logic [31:0] seq, bytes_t data);
      int count = data.size();
      for (int i = 0; i < count; i += 4) begin
        beat_t beat;
        int    bytes = (count - i >= 4) ? 4 : count - i;
        beat.data = '0;
        for (int k = 0; k < bytes; k++) beat.data[8*k +: 8] = data[i + k];
        beat.keep = 4'((1 << bytes) - 1);
        beat.last = (i + 4 >= count);
        beat.user = {seq, 1'(dir), 7'(session)};
        beat_q.push_back(beat);
      end
      sent_segments++;
    endfunction

    // send at the expected sequence number and advance it
    function automatic int send(int session, int dir, bytes_t data);
      int index = sent_segments;
      int lane = sd(session, dir);
      push_segment(session, dir, next_seq[lane], data);
      next_seq[lane] = next_seq[lane] + 32'(data.size());
      return index;
    endfunction

    function automatic void expect_verdict(int index, bit allow, int reason, int session, int dir);
      vd_expect_q.push_back('{value: vd_word(allow, reason, session, dir, index), mask: 32'hFFFF_FFFF});
    endfunction

    function automatic void send_allowed(int session, int dir, bytes_t data);
      int index = send(session, dir, data);
      expect_verdict(index, 1'b1, RSN_NONE, session, dir);
    endfunction

    function automatic void send_denied(int session, int dir, bytes_t data, int reason);
      int index = send(session, dir, data);
      expect_verdict(index, 1'b0, reason, session, dir);
    endfunction

    // TPKT and COTP data TPDU with EOT around one S7comm PDU
    function automatic bytes_t tpkt(bytes_t pdu);
      bytes_t packet;
      int     length = pdu.size() + 7;
      packet = '{8'h03, 8'h00, 8'(length >> 8), 8'(length), 8'h02, 8'hF0, 8'h80};
      foreach (pdu[i]) packet.push_back(pdu[i]);
      return packet;
    endfunction

    function automatic bytes_t s7_pdu(logic [7:0] rosctr, logic [15:0] pdu_ref, bytes_t parameters, bytes_t data);
      bytes_t pdu;
      pdu = '{8'h32, rosctr, 8'h00, 8'h00, pdu_ref[15:8], pdu_ref[7:0],
              8'(parameters.size() >> 8), 8'(parameters.size()), 8'(data.size() >> 8), 8'(data.size())};
      if (rosctr == 8'h02 || rosctr == 8'h03) begin
        pdu.push_back(8'h00);
        pdu.push_back(8'h00);
      end
      foreach (parameters[i]) pdu.push_back(parameters[i]);
      foreach (data[i]) pdu.push_back(data[i]);
      return pdu;
    endfunction

    function automatic bytes_t s7_setup_job(logic [15:0] pdu_ref);
      bytes_t parameters = '{8'hF0, 8'h00, 8'h00, 8'h01, 8'h00, 8'h01, 8'h01, 8'hE0};
      bytes_t none = {};
      return tpkt(s7_pdu(8'h01, pdu_ref, parameters, none));
    endfunction

    function automatic bytes_t s7_setup_ack(logic [15:0] pdu_ref);
      bytes_t parameters = '{8'hF0, 8'h00, 8'h00, 8'h01, 8'h00, 8'h01, 8'h01, 8'hE0};
      bytes_t none = {};
      return tpkt(s7_pdu(8'h03, pdu_ref, parameters, none));
    endfunction

    // read job of byte items on data block db, item i at offset + i * stride
    function automatic bytes_t s7_read_job(logic [15:0] pdu_ref, int items, int db, int offset, int stride, int count);
      bytes_t parameters = '{8'h04, 8'(items)};
      bytes_t none = {};
      for (int i = 0; i < items; i++) begin
        logic [23:0] address = 24'((offset + i * stride) * 8);
        bytes_t item = '{8'h12, 8'h0A, 8'h10, 8'h02, 8'(count >> 8), 8'(count), 8'(db >> 8), 8'(db),
                         8'h84, address[23:16], address[15:8], address[7:0]};
        foreach (item[k]) parameters.push_back(item[k]);
      end
      return tpkt(s7_pdu(8'h01, pdu_ref, parameters, none));
    endfunction

    function automatic bytes_t s7_read_ack(logic [15:0] pdu_ref);
      bytes_t parameters = '{8'h04, 8'h01};
      bytes_t data = '{8'hFF, 8'h04, 8'h00, 8'h20, 8'h00, 8'h00, 8'h00, 8'h00};
      return tpkt(s7_pdu(8'h03, pdu_ref, parameters, data));
    endfunction

    // connection-management TPDU, skipped whole by the framer
    function automatic bytes_t cotp_filler(int length);
      bytes_t packet = '{8'h03, 8'h00, 8'(length >> 8), 8'(length), 8'h11, 8'hE0};
      while (packet.size() < length) packet.push_back(8'h00);
      return packet;
    endfunction

    function automatic bytes_t le32(logic [31:0] value);
      return '{value[7:0], value[15:8], value[23:16], value[31:24]};
    endfunction

    // OPC UA OPN request with the None policy and a certificate of the given length, after a HEL
    // chunk of 10 to 12 bytes that puts the certificate's first byte in lane 1 to 3
    function automatic bytes_t ua_hello_open(logic [31:0] request_id, int certificate, int hello = 10);
      string  policy = "http://opcfoundation.org/UA/SecurityPolicy#None";
      bytes_t body;
      bytes_t message = '{"H", "E", "L", "F", 8'(hello), 8'd0, 8'd0, 8'd0};
      while (message.size() < hello) message.push_back(8'd0);
      body = {body, le32(32'd0)};
      body = {body, le32(32'(policy.len()))};
      for (int k = 0; k < policy.len(); k++) body.push_back(policy[k]);
      body = {body, le32(32'(certificate))};
      for (int k = 0; k < certificate; k++) body.push_back(8'(k * 7));
      body = {body, le32(32'd0)};
      body = {body, le32(32'd1)};
      body = {body, le32(request_id)};
      body.push_back(8'h01);
      body.push_back(8'h00);
      body.push_back(8'hBE);
      body.push_back(8'h01);
      for (int k = 0; k < 20; k++) body.push_back(8'h00);
      message.push_back("O");
      message.push_back("P");
      message.push_back("N");
      message.push_back("F");
      message = {message, le32(32'(8 + body.size()))};
      foreach (body[k]) message.push_back(body[k]);
      return message;
    endfunction

    // OPC UA OPN response with the None policy and no certificates
    function automatic bytes_t ua_open_response(logic [31:0] request_id);
      string  policy = "http://opcfoundation.org/UA/SecurityPolicy#None";
      bytes_t body;
      bytes_t message = '{"O", "P", "N", "F"};
      body = {body, le32(32'd0)};
      body = {body, le32(32'(policy.len()))};
      for (int k = 0; k < policy.len(); k++) body.push_back(policy[k]);
      body = {body, le32(32'hFFFF_FFFF)};
      body = {body, le32(32'hFFFF_FFFF)};
      body = {body, le32(32'd1)};
      body = {body, le32(request_id)};
      body.push_back(8'h01);
      body.push_back(8'h00);
      body.push_back(8'hBE);
      body.push_back(8'h01);
      for (int k = 0; k < 20; k++) body.push_back(8'h00);
      message = {message, le32(32'(8 + body.size()))};
      foreach (body[k]) message.push_back(body[k]);
      return message;
    endfunction

    // OPC UA MSG chunk of a Write request with one WriteValue: the Value attribute of NodeId
    // ns=2;i=1001 set to a ByteString of the given length
    function automatic bytes_t ua_write_bytes(logic [31:0] request_id, int length);
      bytes_t header = '{8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'hD9, 8'h01};
      bytes_t node = '{8'h02, 8'h02, 8'h00, 8'hE9, 8'h03, 8'h00, 8'h00};
      bytes_t body = '{8'h01, 8'h00, 8'hA1, 8'h02};
      bytes_t message = '{"M", "S", "G", "F"};
      body = {body, header, le32(32'd1), le32(32'd0), le32(32'hFFFF_FFFF), le32(32'd10000)};
      body = {body, '{8'h00, 8'h00, 8'h01}, le32(32'd0), le32(32'd1), node, le32(32'd13), le32(32'hFFFF_FFFF)};
      body = {body, '{8'h01, 8'h0F}, le32(32'(length))};
      for (int k = 0; k < length; k++) body.push_back(8'(k * 5));
      message = {message, le32(32'(24 + body.size())), le32(32'd7), le32(32'd1), le32(32'd1), le32(request_id), body};
      return message;
    endfunction

    // OPC UA MSG chunk of a WriteResponse
    function automatic bytes_t ua_write_response(logic [31:0] request_id);
      bytes_t message = '{"M", "S", "G", "F"};
      message = {message, le32(32'd48), le32(32'd7), le32(32'd1), le32(32'd1), le32(request_id)};
      message = {message, '{8'h01, 8'h00, 8'hA4, 8'h02}};
      for (int k = 0; k < 20; k++) message.push_back(8'h00);
      return message;
    endfunction

    // OPC UA MSG chunk of a Write request with one WriteValue: the Value attribute of the
    // given NodeId set to an Int32
    function automatic bytes_t ua_write_int32(logic [31:0] request_id, bytes_t node);
      bytes_t header = '{8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'hD9, 8'h01};
      bytes_t body = '{8'h01, 8'h00, 8'hA1, 8'h02};
      bytes_t message = '{"M", "S", "G", "F"};
      body = {body, header, le32(32'd1), le32(32'd0), le32(32'hFFFF_FFFF), le32(32'd10000)};
      body = {body, '{8'h00, 8'h00, 8'h01}, le32(32'd0), le32(32'd1), node, le32(32'd13), le32(32'hFFFF_FFFF)};
      body = {body, '{8'h01, 8'h06}, le32(32'h0403_0201)};
      message = {message, le32(32'(24 + body.size())), le32(32'd7), le32(32'd1), le32(32'd1), le32(request_id), body};
      return message;
    endfunction

    function automatic bytes_t slice(bytes_t data, int first, int count);
      bytes_t part;
      for (int i = first; i < first + count && i < data.size(); i++) part.push_back(data[i]);
      return part;
    endfunction

    function automatic logic [63:0] rule_word(bit read, bit write, bit call, logic [28:0] key,
                                              int page, int first, int last);
      return {1'b1, call, write, read, key, 11'(page), 10'(first), 10'(last)};
    endfunction

    task automatic open_session(int session, bit opcua, bit allow, logic [31:0] seq0, logic [31:0] seq1);
      cfg_write(REG_SEQ + 16'(8 * session), seq0);
      cfg_write(REG_SEQ + 16'(8 * session + 4), seq1);
      cfg_write(REG_SESSION + 16'(4 * session), {29'b0, allow, opcua, 1'b1} | SESSION_UNBLOCK0 | SESSION_UNBLOCK1);
      next_seq[sd(session, 0)] = seq0;
      next_seq[sd(session, 1)] = seq1;
    endtask

    task automatic insert_rule(logic [63:0] rule, output logic [9:0] place);
      logic [31:0] index;
      cfg_write(REG_RULE_LO, rule[31:0]);
      cfg_write(REG_RULE_HI, rule[63:32]);
      cfg_write(REG_RULE_CMD, 32'd3);
      cfg_check(REG_STATUS, 32'h0, 32'h4);
      cfg_read(REG_RULE_INDEX, index);
      place = index[9:0];
      cfg_write(REG_RULE_CMD, 32'd2);
      cfg_check(REG_RULE_RD_LO, rule[31:0]);
      cfg_check(REG_RULE_RD_HI, rule[63:32]);
    endtask

    task automatic check_counters(int values[NUM_COUNTERS]);
      for (int n = 0; n < NUM_COUNTERS; n++)
        cfg_check(counter_addr(n), 32'(values[n]));
    endtask

    task automatic start_up(bit wait_for_ready = 1'b1);
      waiting_for = "reset";
      while (!rst_core_n || !rst_cfg_n) @(negedge clk_core);
      if (wait_for_ready) begin
        wait_ready();
        $display("[%s] %s: initialization sweep done after %0d cycles", now(), test_name, core_since_release);
      end
    endtask

    task automatic reset_core(int cycles);
      core_reset_cmd = cycles;
      beat_q.delete();
      waiting_for = "core reset";
      @(negedge clk_core);
      while (!rst_core_n) @(negedge clk_core);
      sent_segments = 0;
    endtask

    // directed run: core reset

    // hold a segment and an access ready for the first cycle after the sweep
    task automatic restart();
      int id;
      vd_expect_q.delete();
      ev_expect_q.delete();
      foreach (next_seq[i]) next_seq[i] = 32'd0;
      send_denied(1, 0, s7_setup_job(16'h0303), RSN_CLOSED);
      id = cfg_post(1'b0, REG_STATUS, 32'h0, 32'h1, 32'hFFFF_FFFF, 1'b1, 1'b1);
      wait_ready();
      $display("[%s] %s: sweep done after %0d cycles, first segment and access presented", now(), test_name,
               core_since_release);
      core_cycles(1);
      if (first_accept_cycle != ready_cycle)
        fail($sformatf("first beat after the sweep taken in cycle %0d, expected the first in_tready cycle %0d",
                       first_accept_cycle, ready_cycle));
      cfg_wait(id);
      drain();
    endtask

    task automatic test_reset_core();
      logic [9:0]  place;
      logic [31:0] value;
      int          values[NUM_COUNTERS];
      int          dropped;
      int          long_index;
      bytes_t      ack;
      bytes_t      ack_data;
      bytes_t      ack_parameters;
      bytes_t      opn;
      bytes_t      request;
      bytes_t      job_data;
      bytes_t      none;

      start_up();

      // load a session pair and one rule, and check plain traffic
      open_session(1, 1'b0, 1'b1, 32'd1000, 32'd5000);
      open_session(2, 1'b0, 1'b1, 32'd2000, 32'd6000);
      insert_rule(rule_word(1'b1, 1'b0, 1'b0, s7_key(1), 0, 0, 1023), place);

      send_allowed(1, 0, s7_read_job(16'h0101, 2, 1, 0, 100, 4));
      send_allowed(1, 1, s7_read_ack(16'h0101));
      send_allowed(2, 0, s7_setup_job(16'h0202));

      // Cut an acknowledgement after its data length and send a job in between, so that the
      // skip of its last 32 bytes is saved and restored, and its TPKT length of 49 borrows.
      send_allowed(1, 0, s7_read_job(16'h0111, 1, 1, 8, 0, 4));
      ack_parameters = '{8'h04, 8'h01};
      ack_data = '{8'hFF, 8'h04, 8'h00, 8'hC0};
      while (ack_data.size() < 28) ack_data.push_back(8'(ack_data.size()));
      ack = tpkt(s7_pdu(8'h03, 16'h0111, ack_parameters, ack_data));
      send_allowed(1, 1, slice(ack, 0, 17));
      send_allowed(1, 0, s7_setup_job(16'h0112));
      send_allowed(1, 1, slice(ack, 17, ack.size() - 17));
      send_allowed(1, 1, s7_setup_ack(16'h0112));
      drain();
      foreach (values[n]) values[n] = 0;
      values[CNT_SEGMENTS] = 8;
      values[CNT_ALLOWED] = 8;
      values[CNT_ITEMS] = 3;
      values[CNT_REQUESTS] = 4;
      values[CNT_MATCHED] = 3;
      check_counters(values);
      $display("[%s] %s: traffic before the reset checked, %0d verdicts", now(), test_name, verdicts_checked);

      // Send an OPN with a 64 KiB certificate in 45 segments, with S7comm pairs in between, so
      // that the framer's counts borrow across bits 4 to 16 as they run down and are restored.
      open_session(3, 1'b1, 1'b1, 32'd3000, 32'd7000);
      opn = ua_hello_open(32'h3344, 65536);
      for (int at = 0, part = 0; at < opn.size(); part++) begin
        int size = 1460 + part % 3;
        if (size > opn.size() - at) size = opn.size() - at;
        send_allowed(3, 0, slice(opn, at, size));
        at += size;
        if (part % 8 == 3) begin
          send_allowed(2, 0, s7_setup_job(16'h0500 + 16'(part)));
          send_allowed(2, 1, s7_setup_ack(16'h0500 + 16'(part)));
        end
      end
      send_allowed(3, 1, ua_open_response(32'h3344));

      // certificates of 32 KiB from lanes 1 to 3, whose counts keep bit 15 while the lower bits borrow
      for (int hello = 10; hello <= 12; hello++) begin
        opn = ua_hello_open(32'h3345 + 32'(hello), 32768, hello);
        for (int at = 0; at < opn.size(); at += 1460) begin
          send_allowed(3, 0, slice(opn, at, 1460));
        end
        send_allowed(3, 1, ua_open_response(32'h3345 + 32'(hello)));
      end
      drain();
      $display("[%s] %s: OPN of 64 KiB and 32 KiB certificates checked, %0d verdicts", now(), test_name,
               verdicts_checked);

      // An acknowledgement with 32 KiB to skip, cut after its data length and resumed after a job,
      // so that the saved skip count of 0x8000 borrows across bits 4 to 15.
      send_allowed(1, 0, s7_read_job(16'h0121, 1, 1, 16, 0, 4));
      ack_data = '{8'hFF, 8'h04, 8'h7F, 8'hE0};
      while (ack_data.size() < 32764) ack_data.push_back(8'(ack_data.size()));
      ack = tpkt(s7_pdu(8'h03, 16'h0121, ack_parameters, ack_data));
      send_allowed(1, 1, slice(ack, 0, 17));
      send_allowed(1, 0, s7_setup_job(16'h0122));
      for (int at = 17; at < ack.size(); at += 1460) begin
        send_allowed(1, 1, slice(ack, at, 1460));
      end
      send_allowed(1, 1, s7_setup_ack(16'h0122));
      drain();
      $display("[%s] %s: acknowledgement of %0d bytes in %0d segments checked, %0d verdicts", now(), test_name,
               ack.size(), (ack.size() - 17 + 1459) / 1460 + 1, verdicts_checked);

      // A Write of a 512 KiB ByteString, cut after the ByteString's length and resumed after
      // an S7comm pair, so that the aligner saves a count of 0x80000 that borrows into bit 19.
      open_session(4, 1'b1, 1'b0, 32'd4000, 32'd8000);
      insert_rule(rule_word(1'b0, 1'b1, 1'b0, 29'h1DA6CF3B, 0, 0, 1023), place);
      request = ua_write_bytes(32'h4455, 524288);
      send_allowed(4, 0, slice(request, 0, 86));
      send_allowed(2, 0, s7_setup_job(16'h0600));
      send_allowed(2, 1, s7_setup_ack(16'h0600));
      for (int at = 86; at < request.size(); at += 1460) begin
        send_allowed(4, 0, slice(request, at, 1460));
      end
      send_allowed(4, 1, ua_write_response(32'h4455));
      drain();
      $display("[%s] %s: Write of a 512 KiB ByteString checked, %0d verdicts", now(), test_name, verdicts_checked);

      // Jobs without parameters and with 1 to 3 data bytes, after COTP fillers of 7 to 10 bytes,
      // so that their data skips start in every lane and end in the same word or the next.
      for (int size = 1; size <= 3; size++) begin
        for (int filler = 7; filler <= 10; filler++) begin
          logic [15:0] reference = 16'h0700 + 16'(16 * size + filler);
          job_data.delete();
          for (int k = 1; k <= size; k++) job_data.push_back(8'(k));
          send_allowed(1, 0, {cotp_filler(filler), tpkt(s7_pdu(8'h01, reference, none, job_data))});
          send_allowed(1, 1, tpkt(s7_pdu(8'h03, reference, none, none)));
        end
      end
      drain();
      $display("[%s] %s: jobs with short data skips in every lane checked, %0d verdicts", now(), test_name,
               verdicts_checked);

      // move every writable register away from its reset value
      cfg_write(REG_CONTROL, 32'h1);
      waiting_for = "STATUS.drained";
      value = 0;
      for (int tries = 0; tries < 50 && !value[1]; tries++) cfg_read(REG_STATUS, value);
      if (!value[1]) fail($sformatf("STATUS %h, expected drained set with pause and no traffic", value));
      cfg_write(REG_AGE_PERIOD, 32'h0001_0000);
      cfg_write(REG_SEED0, 32'h1234_5678);
      cfg_write(REG_SEED1, 32'h0BAD_F00D);
      cfg_write(REG_RULE_LO, 32'hAAAA_5555);
      cfg_write(REG_RULE_HI, 32'h0000_1234);
      cfg_write(REG_RULE_INDEX, 32'h0000_0155);
      cfg_check(REG_AGE_PERIOD, 32'h0001_0000);
      cfg_check(REG_SEED0, 32'h1234_5678);
      cfg_check(REG_SEED1, 32'h0BAD_F00D);
      cfg_check(REG_RULE_LO, 32'hAAAA_5555);
      cfg_check(REG_RULE_HI, 32'h0000_1234);
      cfg_check(REG_RULE_INDEX, 32'h0000_0155, 32'h3FF);
      cfg_write(REG_CONTROL, 32'h0);

      // stream request and response pairs, then a long segment that the reset cuts
      for (int k = 0; k < 16; k++) begin
        send_allowed(1, 0, s7_setup_job(16'h1000 + 16'(k)));
        send_allowed(1, 1, s7_setup_ack(16'h1000 + 16'(k)));
      end
      long_index = send(2, 0, cotp_filler(400));
      wait_first_beats(long_index + 1);

      // pause holds the intake only at the next boundary, so the long segment keeps going
      cfg_write(REG_CONTROL, 32'h1);
      if (!in_segment || firsts != long_index + 1)
        fail("bench: the long segment ended before the core reset");
      core_cycles(4);
      dropped = vd_expect_q.size();
      $display("[%s] %s: core reset in segment %0d after %0d of its beats, %0d segments without verdict",
               now(), test_name, long_index, segment_beats, dropped + 1);

      reset_core(6);
      restart();
      // registers and counters back at reset values
      cfg_check(REG_ID, ID_VALUE);
      cfg_check(REG_CONTROL, 32'h0);
      cfg_check(REG_STATUS, 32'h1);
      cfg_check(REG_AGE_PERIOD, 32'h0);
      cfg_check(REG_SEED0, SEED0_RESET);
      cfg_check(REG_SEED1, SEED1_RESET);
      cfg_check(REG_STORE_COUNT, 32'h0);
      cfg_check(REG_RULE_LO, 32'h0);
      cfg_check(REG_RULE_HI, 32'h0);
      cfg_check(REG_RULE_INDEX, 32'h0);
      cfg_check(REG_RULE_CMD, 32'h0);
      cfg_check(REG_RULE_RD_LO, 32'h0);
      cfg_check(REG_RULE_RD_HI, 32'h0);
      cfg_check(REG_SESSION + 16'(4 * 1), 32'h0);
      cfg_check(REG_SESSION + 16'(4 * 2), 32'h0);
      foreach (values[n]) values[n] = 0;
      values[CNT_SEGMENTS] = 1;
      values[CNT_BLOCKED] = 1;
      check_counters(values);

      // a second reset with verdicts held back, so that several segments are in flight
      open_session(1, 1'b0, 1'b1, 32'd7000, 32'd8000);
      vd_hold = 1'b1;
      for (int k = 0; k < 8; k++) begin
        void'(send(1, 0, s7_setup_job(16'h2000 + 16'(k))));
        void'(send(1, 1, s7_setup_ack(16'h2000 + 16'(k))));
      end
      core_cycles(100);
      $display("[%s] %s: core reset with %0d segments in flight and their verdicts held back%s", now(), test_name,
               firsts - verdicts, in_segment ? ", in mid-segment" : "");
      reset_core(6);
      vd_hold = 1'b0;
      restart();
      check_counters(values);

      // the rule and the outstanding request are gone
      cfg_write(REG_RULE_INDEX, 32'(place));
      cfg_write(REG_RULE_CMD, 32'd2);
      cfg_check(REG_RULE_RD_HI, 32'h0, 32'h8000_0000);
      open_session(1, 1'b0, 1'b1, 32'd7000, 32'd8000);
      open_session(2, 1'b0, 1'b1, 32'd9000, 32'd10000);
      send_denied(2, 1, s7_setup_ack(16'h0202), RSN_UNSOLICITED);
      ev_expect_q.push_back(ev_word(RSN_UNSOLICITED, 2, 1, 3, 29'h0202, 21'd0));
      send_denied(1, 0, s7_read_job(16'h0404, 1, 1, 0, 0, 4), RSN_NO_RULE);
      ev_expect_q.push_back(ev_word(RSN_NO_RULE, 1, 0, 0, s7_key(1), 21'd0));
      send_denied(1, 0, s7_setup_job(16'h0505), RSN_BLOCKED);
      drain();
      cfg_check(REG_SESSION + 16'(4 * 1), 32'h0000_000D);
      cfg_check(REG_SESSION + 16'(4 * 2), 32'h0000_0015);
      foreach (values[n]) values[n] = 0;
      values[CNT_SEGMENTS] = 4;
      values[CNT_DENIED] = 2;
      values[CNT_BLOCKED] = 2;
      values[CNT_ITEMS] = 1;
      values[CNT_ITEMS_DENIED] = 1;
      values[CNT_UNSOLICITED] = 1;
      check_counters(values);
    endtask

    // directed run: register-port reset

    task automatic test_reset_cfg();
      int          held;
      int          id;
      int          pairs = 0;
      logic [31:0] first_value;
      realtime     sweep_end;

      // an access held by the sweep, cut by the register-port reset
      start_up(1'b0);
      held = cfg_post(1'b0, REG_ID, 32'h0, ID_VALUE, 32'hFFFF_FFFF, 1'b1);
      cfg_cycles(40);
      if (in_tready === 1'b1) fail("bench: the sweep ended before the register-port reset");
      if (cfg_done.exists(held)) fail("an access completed during the initialization sweep, expected it held");
      cfg_reset_cmd = 4;
      id = cfg_post(1'b1, REG_SESSION + 16'(4 * 9), 32'h5, 32'h0, 32'h0, 1'b0);
      cfg_wait(id);
      sweep_end = core_release_time + SWEEP_CYCLES * period_ns;
      if (cfg_ack_time[id] < sweep_end)
        fail($sformatf("write after the register-port reset acknowledged at %0.1f ns, before the sweep could end (%0.1f ns), expected it held",
                       cfg_ack_time[id], sweep_end));
      if (cfg_done.exists(held)) fail("the access cut by the register-port reset was acknowledged");
      cfg_check(REG_SESSION + 16'(4 * 9), 32'h5);
      cfg_check(REG_ID, ID_VALUE);
      $display("[%s] %s: access held by the sweep and cut by the reset checked", now(), test_name);

      // traffic that the register-port resets must not disturb
      cfg_write(REG_SEED0, 32'h0F0F_3C3C);
      open_session(3, 1'b0, 1'b1, 32'd100, 32'd200);

      // resets 0 to 15 cycles into an access, then three in the cycle of its acknowledge
      for (int step = 0; step < 19; step++) begin
        int          kind = step % 3;
        logic [15:0] addr = REG_SESSION + 16'(4 * (20 + step));
        for (int k = 0; k < 2; k++) begin
          send_allowed(3, 0, s7_setup_job(16'(pairs)));
          send_allowed(3, 1, s7_setup_ack(16'(pairs)));
          pairs++;
        end

        if (kind == 2) held = cfg_post(1'b0, REG_SEED0, 32'h0, 32'h0, 32'h0, 1'b0);
        else held = cfg_post(1'b1, addr, 32'h5, 32'h0, 32'h0, 1'b0);
        waiting_for = "access to start";
        while (!cfg_req_time.exists(held)) @(negedge clk_cfg);
        if (step < 16) begin
          cfg_cycles(step);
          cfg_reset_cmd = 3;
        end else begin
          cfg_reset_on_ack = 1'b1;
          waiting_for = "reset on the acknowledge";
          while (cfg_reset_on_ack || !rst_cfg_n) @(negedge clk_cfg);
        end

        // the access after the reset starts in its first cycle
        case (kind)
          0: begin
            id = cfg_post(1'b0, addr, 32'h0, 32'h0, 32'h0, 1'b0);
            cfg_wait(id);
            first_value = cfg_result[id];
            if (first_value != 32'h0 && first_value != 32'h5)
              fail($sformatf("SESSION read after a reset cut its write gave %h, expected 0 or 5", first_value));
            if (cfg_done.exists(held) && first_value != 32'h5)
              fail($sformatf("SESSION read %h after its write was acknowledged, expected 5", first_value));
            cfg_check(addr, first_value);
          end
          1: begin
            id = cfg_post(1'b1, addr, 32'h3, 32'h0, 32'h0, 1'b0);
            cfg_wait(id);
            cfg_check(addr, 32'h3);
          end
          default: begin
            id = cfg_post(1'b0, REG_ID, 32'h0, ID_VALUE, 32'hFFFF_FFFF, 1'b1);
            cfg_wait(id);
            cfg_check(REG_SEED0, 32'h0F0F_3C3C);
          end
        endcase
        if (step < 16)
          $display("[%s] %s: register-port reset %0d cycles into an access checked (%s before it)", now(), test_name,
                   step, cfg_done.exists(held) ? "acknowledged" : "not acknowledged");
        else
          $display("[%s] %s: register-port reset in the cycle of the acknowledge checked", now(), test_name);
      end

      if (cfg_resets_on_ack != 3)
        fail($sformatf("bench: %0d register-port resets fell in a cycle with cfg_ack high, expected 3", cfg_resets_on_ack));

      drain();
      cfg_check(counter_addr(CNT_SEGMENTS), 32'(2 * pairs));
      cfg_check(counter_addr(CNT_ALLOWED), 32'(2 * pairs));
      cfg_check(counter_addr(CNT_REQUESTS), 32'(pairs));
      cfg_check(counter_addr(CNT_MATCHED), 32'(pairs));
      cfg_check(REG_STORE_COUNT, 32'h0, 32'h3F);
    endtask

    // directed run: requests that meet

    task automatic test_race();
      logic [9:0]  place;
      logic [63:0] rule_old;
      logic [63:0] rule_new;
      bytes_t      job;
      int          id;
      int          first_rule_segment;
      int          allowed;
      int          denied;
      int          event_number;
      int          request;
      int          base;
      int          previous;
      int          reads;
      logic [31:0] value;
      realtime     sweep_end;
      int          misses;

      // accesses presented during the sweep wait and then complete
      start_up(1'b0);
      core_cycles(20);
      id = cfg_post(1'b1, REG_SEED1, 32'h1357_9BDF, 32'h0, 32'h0, 1'b0);
      request = cfg_post(1'b0, REG_STATUS, 32'h0, 32'h1, 32'h1, 1'b1);
      cfg_wait(request);
      sweep_end = core_release_time + SWEEP_CYCLES * period_ns;
      if (cfg_ack_time[id] < sweep_end || cfg_ack_time[request] < sweep_end)
        fail($sformatf("access during the sweep acknowledged at %0.1f ns, expected after %0.1f ns",
                       cfg_ack_time[id], sweep_end));
      cfg_check(REG_SEED1, 32'h1357_9BDF);
      $display("[%s] %s: accesses during the sweep checked", now(), test_name);

      meet_block_rewrite();
      meet_denial_while_crossing(FROM_IDLE, 87, 12, 29, 3);
      meet_denial_while_crossing(BEHIND_READ, 15, -7, 15, 5);
      meet_denial_while_crossing(AFTER_RESET, 15, 2, 15, 5);
      meet_denial_overflow();
      meet_denial_after_port_reset();
      meet_block_behind();

      // SEQ written while a segment of that session-direction is in flight
      open_session(5, 1'b0, 1'b1, 32'd1000, 32'd3000);
      insert_rule(rule_word(1'b1, 1'b0, 1'b0, s7_key(1), 0, 0, 1023), place);
      job = s7_read_job(16'h0, 18, 1, 0, 8, 4);
      for (int round = 0; round < 6; round++) begin
        int          delays[6] = '{0, 3, 10, 25, 45, 60};
        logic [31:0] written = 32'h4000_0000 + 32'(round) * 32'h1000;
        logic [31:0] old_seq = next_seq[sd(5, 0)];
        int          first;

        first = send(5, 0, slice(job, 0, 200));
        expect_verdict(first, 1'b1, RSN_NONE, 5, 0);
        wait_first_beats(first + 1);
        core_cycles(delays[round]);
        cfg_write(REG_SEQ + 16'(8 * 5), written);
        drain();

        // the old position is stale and the written one starts a fresh message
        push_segment(5, 0, old_seq + 200, slice(job, 200, job.size() - 200));
        expect_verdict(sent_segments - 1, 1'b0, RSN_SEQUENCE, 5, 0);
        next_seq[sd(5, 0)] = written;
        send_allowed(5, 0, s7_read_job(16'(16'h0100 + round), 2, 1, 40, 16, 2));
        send_allowed(5, 1, s7_read_ack(16'(16'h0100 + round)));
        send_allowed(5, 0, s7_read_job(16'(16'h0200 + round), 1, 1, 500, 0, 8));
        send_allowed(5, 1, s7_read_ack(16'(16'h0200 + round)));
        drain();
        $display("[%s] %s: SEQ write %0d cycles into an in-flight segment checked", now(), test_name, delays[round]);
      end
      cfg_check(REG_STORE_COUNT, 32'h0, 32'h3F);

      // SEQ written while short segments of one message, each behind a
      // one-beat segment of another session, wait in the fetch slot for the
      // previous write-back. Their verdicts may go either way, and a denial blocks
      // the session-direction, so a SESSION write with both unblock bits then
      // reopens it without touching the saved state. A fresh message at the written
      // position must start from a cleared state.
      begin
        bytes_t      long_job = s7_read_job(16'h0300, 18, 1, 0, 8, 4);
        logic [31:0] written = 32'h5000_0000;
        int          first_short;

        open_session(7, 1'b0, 1'b1, 32'd500, 32'd900);
        first_short = sent_segments;
        vd_mode = MODE_RECORD;
        ev_mode = MODE_RECORD;
        vd_seen_q.delete();
        ev_seen_q.delete();
        for (int k = 0; k < 14; k++) begin
          void'(send(5, 0, slice(long_job, 16 * k, 16)));
          void'(send(7, 0, slice(long_job, 4 * k, 4)));
        end
        wait_first_beats(first_short + 8);
        cfg_write(REG_SEQ + 16'(8 * 5), written);
        drain();
        if (vd_seen_q.size() != 28) fail($sformatf("%0d verdicts for the short segments, expected 28", vd_seen_q.size()));
        verdicts_checked += vd_seen_q.size();
        events_checked += ev_seen_q.size();
        vd_mode = MODE_QUEUE;
        ev_mode = MODE_QUEUE;
        cfg_write(REG_SESSION + 16'(4 * 5), 32'h5 | SESSION_UNBLOCK0 | SESSION_UNBLOCK1);
        next_seq[sd(5, 0)] = written;
        send_allowed(5, 0, s7_read_job(16'h0301, 1, 1, 500, 0, 8));
        send_allowed(5, 1, s7_read_ack(16'h0301));
        drain();
        $display("[%s] %s: SEQ write over segments waiting for a write-back checked", now(), test_name);
      end

      meet_seq_held();
      meet_seq_first_beat();
      meet_seq_chained();

      // rule rewritten under traffic
      for (int s = 0; s < 24; s++) open_session(20 + s, 1'b0, 1'b1, 32'(1000 * s), 32'd0);
      rule_old = rule_word(1'b1, 1'b0, 1'b0, s7_key(7), 0, 0, 1023);
      rule_new = rule_word(1'b1, 1'b0, 1'b0, s7_key(7), 0, 0, 15);
      insert_rule(rule_old, place);
      cfg_write(REG_RULE_LO, rule_new[31:0]);
      cfg_write(REG_RULE_HI, rule_new[63:32]);
      cfg_write(REG_RULE_INDEX, 32'(place));
      vd_mode = MODE_RECORD;
      ev_mode = MODE_RECORD;
      vd_seen_q.delete();
      ev_seen_q.delete();
      first_rule_segment = sent_segments;
      for (int s = 0; s < 24; s++) void'(send(20 + s, 0, s7_read_job(16'(s), 1, 7, 100, 0, 4)));
      wait_first_beats(first_rule_segment + 8);
      id = cfg_post(1'b1, REG_RULE_CMD, 32'd1, 32'h0, 32'h0, 1'b0);
      cfg_wait(id);
      drain();

      if (vd_seen_q.size() != 24) fail($sformatf("%0d verdicts under the rule write, expected 24", vd_seen_q.size()));
      allowed = 0;
      denied = 0;
      event_number = 0;
      foreach (vd_seen_q[i]) begin
        logic [31:0] got = vd_seen_q[i].value;
        logic [31:0] allow_word = vd_word(1'b1, RSN_NONE, 20 + i, 0, first_rule_segment + i);
        logic [31:0] deny_word = vd_word(1'b0, RSN_RANGE, 20 + i, 0, first_rule_segment + i);
        if (got == allow_word) begin
          if (denied > 0) fail($sformatf("verdict %s allowed after a lookup saw the new rule, expected RANGE", vd_text(got)));
          if (first_beat_time[first_rule_segment + i] > cfg_ack_time[id])
            fail($sformatf("verdict %s allowed for a segment started after the rule write completed, expected RANGE", vd_text(got)));
          allowed++;
        end else if (got == deny_word) begin
          if (vd_seen_q[i].at < cfg_req_time[id])
            fail($sformatf("verdict %s denied before the rule write was requested, expected allow", vd_text(got)));
          if (event_number >= ev_seen_q.size())
            fail($sformatf("no event for the denied verdict %s, expected one", vd_text(got)));
          else if (ev_seen_q[event_number].value != ev_word(RSN_RANGE, 20 + i, 0, 0, s7_key(7), 21'd100))
            fail($sformatf("event mismatch: expected %s, got %s",
                           ev_text(ev_word(RSN_RANGE, 20 + i, 0, 0, s7_key(7), 21'd100)),
                           ev_text(ev_seen_q[event_number].value)));
          event_number++;
          denied++;
        end else begin
          fail($sformatf("verdict mismatch under the rule write: expected %s or %s, got %s",
                         vd_text(allow_word), vd_text(deny_word), vd_text(got)));
        end
        verdicts_checked++;
      end
      if (event_number != ev_seen_q.size())
        fail($sformatf("%0d events under the rule write, expected %0d", ev_seen_q.size(), event_number));
      events_checked += event_number;
      $display("[%s] %s: rule write under traffic checked, %0d lookups saw the old rule and %0d the new",
               now(), test_name, allowed, denied);
      vd_mode = MODE_QUEUE;
      ev_mode = MODE_QUEUE;

      // counter read against its increments
      open_session(6, 1'b0, 1'b1, 32'd50, 32'd60);
      cfg_read(counter_addr(CNT_SEGMENTS), value);
      base = int'(value) - verdicts;
      previous = int'(value);
      for (int k = 0; k < 30; k++) begin
        send_allowed(6, 0, s7_setup_job(16'(16'h0600 + k)));
        send_allowed(6, 1, s7_setup_ack(16'(16'h0600 + k)));
      end
      reads = 0;
      while (beat_q.size() > 0 || verdicts != lasts || in_segment) begin
        int low;
        int high;
        request = cfg_post(1'b0, counter_addr(CNT_SEGMENTS), 32'h0, 32'h0, 32'h0, 1'b0);
        cfg_wait(request);
        value = cfg_result[request];
        low = base + cfg_verdicts_at_req[request];
        high = base + cfg_firsts_at_ack[request];
        if (int'(value) < low || int'(value) > high || int'(value) < previous)
          fail($sformatf("SEGMENTS read %0d during traffic, expected between %0d and %0d and not below %0d",
                         value, low, high, previous));
        previous = int'(value);
        reads++;
      end
      drain();
      cfg_check(counter_addr(CNT_SEGMENTS), 32'(base + verdicts));
      $display("[%s] %s: %0d counter reads against increments checked", now(), test_name, reads);

      meet_session_block();
      meet_blocked_in_flight(1'b0, misses);
      meet_block_behind_queue();
      meet_denial_under_unblock();
      meet_set_under_traffic();
      meet_event_loss();
      meet_failed_reopen();
      meet_aging_response();
      meet_aging_store();
    endtask

    // SEQ written while segment A of that session-direction waits in the
    // intake, with B of it right behind (C5 of the pipeline model). Sixteen
    // segments of another session fill the verdict queue while vd_ready is low,
    // so the next segment waits at the issue point. In the first round of each
    // lane that is A, and in the next five it is a filler X, with A behind it in
    // the record queue. The write must wait for A, A must be parsed from the old
    // state and B from the reset state. The two lanes differ in every bit of
    // their session-direction. In direction 0, A continues a read job and B is a
    // setup job. In direction 1, A continues a long connection-management TPDU,
    // which only the old state skips, and B is a short one.
    task automatic meet_seq_held();
      int          lanes[2][2] = '{'{85, 0}, '{42, 1}};
      logic [31:0] written;
      bytes_t      job;
      int          session;
      int          dir;
      int          held;
      int          write;
      bit          early;

      open_session(9, 1'b0, 1'b1, 32'd4000, 32'd4500);
      for (int lane = 0; lane < 2; lane++) begin
        session = lanes[lane][0];
        dir = lanes[lane][1];
        open_session(session, 1'b0, 1'b1, 32'd2000, 32'd2500);
        for (int round = 0; round < 6; round++) begin
          written = 32'h6000_0000 + 32'(8 * lane + round) * 32'h1000;
          job = dir == 0 ? s7_read_job(16'h0400 + 16'(8 * lane + round), 18, 1, 0, 8, 4) : cotp_filler(400);

          // The record queue takes one entry per segment, in turn over its
          // five, so padding moves A to entry round - 1.
          if (round > 0) begin
            while ((sent_segments + 18) % 5 != round - 1) send_allowed(9, 1, cotp_filler(8));
          end
          send_allowed(session, dir, slice(job, 0, 10));
          drain();

          // fill the verdict queue, hold A behind it and request the write
          vd_hold = 1'b1;
          for (int k = 0; k < 8; k++) begin
            send_allowed(9, 0, s7_setup_job(16'h0900 + 16'(8 * round + k)));
            send_allowed(9, 1, s7_setup_ack(16'h0900 + 16'(8 * round + k)));
          end
          if (round > 0) send_allowed(9, 0, cotp_filler(8));
          held = sent_segments;
          send_allowed(session, dir, slice(job, 10, 140));
          wait_first_beats(held + 1);
          core_cycles(4);
          write = cfg_post(1'b1, REG_SEQ + 16'(8 * session + 4 * dir), written, 32'h0, 32'h0, 1'b0);
          core_cycles(80);
          early = cfg_done.exists(write);
          vd_hold = 1'b0;
          cfg_wait(write);

          // B right behind A, at the written position
          next_seq[sd(session, dir)] = written;
          if (dir == 0) begin
            send_allowed(session, 0, s7_setup_job(16'h0401 + 16'(round)));
            send_allowed(session, 1, s7_setup_ack(16'h0401 + 16'(round)));
          end else begin
            send_allowed(session, 1, cotp_filler(8));
          end
          drain();
          if (early)
            fail($sformatf("SEQ write acknowledged while segment %0d of its session-direction waited in the intake, expected it held",
                           held));
        end
        cfg_check(REG_SESSION + 16'(4 * session), 32'h5);
      end
      $display("[%s] %s: SEQ write against a segment held in the slot and in each record entry checked", now(), test_name);
    endtask

    // The old connection stops three bytes into a TPKT header, and A, a
    // connection-management TPDU of six words at the written position, is
    // queued one cycle later in each round after the SEQ write starts to
    // cross. A falls on
    // either side of the write. Before it, A is dropped with reason SEQUENCE.
    // After it, A must be parsed from the reset state and is allowed, while
    // the old state would read A's first byte as a TPKT length of 3 and deny
    // it as malformed. Both lanes of the previous task are used.
    task automatic meet_seq_first_beat();
      int          lanes[2][2] = '{'{85, 0}, '{42, 1}};
      logic [31:0] written;
      logic [31:0] value;
      bytes_t      job = cotp_filler(24);
      int          session;
      int          dir;
      int          segment;
      int          write;
      bit          fell_after[$];
      int          behind;

      for (int round = 0; round < 32; round++) begin
        session = lanes[round % 2][0];
        dir = lanes[round % 2][1];
        written = 32'h7000_0000 + 32'(round) * 32'h1000;
        send_allowed(session, dir, slice(job, 0, 3));
        drain();

        // A at the written position, round / 2 cycles behind the write
        vd_mode = MODE_RECORD;
        vd_seen_q.delete();
        write = cfg_post(1'b1, REG_SEQ + 16'(8 * session + 4 * dir), written, 32'h0, 32'h0, 1'b0);
        waiting_for = "SEQ write to start";
        while (!cfg_req_time.exists(write)) @(negedge clk_core);
        core_cycles(round / 2);
        segment = sent_segments;
        push_segment(session, dir, written, job);
        cfg_wait(write);
        drain();
        vd_mode = MODE_QUEUE;

        // A on one side of the write
        if (vd_seen_q.size() != 1) fail($sformatf("%0d verdicts in round %0d, expected 1", vd_seen_q.size(), round));
        value = vd_seen_q[0].value;
        verdicts_checked++;
        if (value == vd_word(1'b0, RSN_SEQUENCE, session, dir, segment)) begin
          fell_after.push_back(1'b0);
          next_seq[sd(session, dir)] = written;
        end else if (value == vd_word(1'b1, RSN_NONE, session, dir, segment)) begin
          fell_after.push_back(1'b1);
          next_seq[sd(session, dir)] = written + 32'(job.size());
        end else begin
          fail($sformatf("verdict mismatch in round %0d: expected %s or %s, got %s", round,
                         vd_text(vd_word(1'b0, RSN_SEQUENCE, session, dir, segment)),
                         vd_text(vd_word(1'b1, RSN_NONE, session, dir, segment)), vd_text(value)));
        end
      end

      // Count the rounds from a queue, because the simulator folds a local counter of this loop to its start value.
      behind = fell_after.sum() with (int'(item));
      if (behind == 0 || behind == 32)
        fail($sformatf("bench: A fell %0d times before the SEQ write and %0d times after it, expected both",
                       32 - behind, behind));
      cfg_check(REG_SESSION + 16'(4 * 85), 32'h5);
      cfg_check(REG_SESSION + 16'(4 * 42), 32'h5);
      $display("[%s] %s: SEQ write against a first beat checked in 32 rounds, %0d before it and %0d after it", now(),
               test_name, 32 - behind, behind);
    endtask

    // SESSION writes to one group of eight sessions while verdicts block every session-direction
    // of the group below it. Each round spreads the blocks at another rate over the writes.
    task automatic meet_session_block();
      bytes_t      broken = '{8'h04, 8'h00, 8'h00, 8'h07};
      logic [31:0] written[8];
      int          ids[$];

      for (int round = 0; round < 6; round++) begin
        for (int s = 40; s < 48; s++)
          open_session(s, 1'b0, 1'b1, 32'(20000 * round + 100 * s), 32'(20000 * round + 100 * s + 50));

        // default deny in every write, against default allow in the blocked group
        ids.delete();
        for (int k = 0; k < 16; k++) begin
          int session = 48 + (k + round) % 8;
          written[session - 48] = (k % 2 == 0) ? 32'h1 : 32'h3;
          ids.push_back(cfg_post(1'b1, REG_SESSION + 16'(4 * session), written[session - 48], 32'h0, 32'h0, 1'b0));
        end

        for (int k = 0; k < 16; k++) begin
          int session = 40 + k % 8;
          int dir = k / 8;
          send_denied(session, dir, broken, RSN_MALFORMED);
          ev_expect_q.push_back(ev_word(RSN_MALFORMED, session, dir, 3, 29'h0, 21'h0));
          core_cycles(2 + round);
        end
        foreach (ids[i]) cfg_wait(ids[i]);
        drain();

        // both blocked bits set, open and default allow untouched
        for (int s = 40; s < 48; s++) cfg_check(REG_SESSION + 16'(4 * s), 32'h1D);
        for (int s = 48; s < 56; s++) cfg_check(REG_SESSION + 16'(4 * s), written[s - 48]);
        $display("[%s] %s: SESSION writes against blocks of another group checked, blocks %0d cycles apart", now(),
                 test_name, 3 + round);
      end
    endtask

    // Both entries of the set of session 0 and references 0 mod 4 are taken when a sweep reaches
    // it, and the response for the second entry reaches the tracker one cycle later in each round,
    // from before that aging step to after it. The step only marks the entry, so the response
    // must match every time. The sweep takes this set first, so the rounds wait from its start.
    task automatic meet_aging_response();
      longint      period = 2500;
      longint      lead = 26;
      longint      start;
      logic [31:0] unsolicited;

      open_session(0, 1'b0, 1'b1, 32'd100, 32'd200);
      cfg_read(counter_addr(CNT_UNSOLICITED), unsolicited);
      cfg_write(REG_AGE_PERIOD, 32'(period));
      start = cycle;
      for (int round = 0; round < 16; round++) begin
        logic [15:0] first = 16'h2000 + 16'(8 * round);
        logic [15:0] second = first + 16'h4;

        send_allowed(0, 0, s7_setup_job(first));
        send_allowed(0, 0, s7_setup_job(second));
        drain();

        wait_cycle(start + period * (longint'(round) + 1) - lead + longint'(round));
        send_allowed(0, 1, s7_setup_ack(second));
        drain();
        send_allowed(0, 1, s7_setup_ack(first));
        drain();
      end
      cfg_write(REG_AGE_PERIOD, 32'h0);
      cfg_check(counter_addr(CNT_UNSOLICITED), unsolicited);
      $display("[%s] %s: responses around the aging step of their set checked in 16 rounds", now(), test_name);
    endtask

    // The same set is full when a sweep reaches it, and a third request of the set, which goes to
    // the collision store and changes no entry, follows the aging step with a response of session 1
    // two cycles behind it. The aging write of the set then waits while both pass, and must still
    // land. Each round shifts the pair by a cycle. A response after the next sweep, which removes
    // the marked entries, is unsolicited. A sweep takes about 2,048 cycles, so it has ended 2,300
    // cycles after its start.
    task automatic meet_aging_store();
      longint      period = 3000;
      longint      lead = 25;
      longint      start;
      logic [31:0] unsolicited;
      bytes_t      ack;

      open_session(1, 1'b0, 1'b1, 32'd300, 32'd400);
      cfg_read(counter_addr(CNT_UNSOLICITED), unsolicited);
      cfg_write(REG_AGE_PERIOD, 32'(period));
      start = cycle;
      for (int round = 0; round < 12; round++) begin
        logic [15:0] first = 16'h3000 + 16'(16 * round);
        logic [15:0] second = first + 16'h4;
        logic [15:0] third = first + 16'h8;
        logic [15:0] other = 16'h4000 + 16'(round);
        longint      sweep = start + period * longint'(2 * round + 1);

        send_allowed(0, 0, s7_setup_job(first));
        send_allowed(0, 0, s7_setup_job(second));
        send_allowed(1, 0, s7_setup_job(other));
        ack = s7_setup_ack(other);
        send_allowed(1, 1, slice(ack, 0, ack.size() - 1));
        drain();

        wait_cycle(sweep - lead + longint'(round));
        send_allowed(0, 0, s7_setup_job(third));
        send_allowed(1, 1, slice(ack, ack.size() - 1, 1));
        drain();

        // after the next sweep, before the one after it
        wait_cycle(sweep + period + 2300);
        send_denied(0, 1, s7_setup_ack(first), RSN_UNSOLICITED);
        ev_expect_q.push_back(ev_word(RSN_UNSOLICITED, 0, 1, 3, 29'(first), 21'h0));
        drain();
        cfg_write(REG_SESSION, 32'h5 | SESSION_UNBLOCK1);
        $display("[%s] %s: request into the store around the aging step, round %0d checked", now(), test_name, round);
      end
      cfg_write(REG_AGE_PERIOD, 32'h0);
      cfg_check(counter_addr(CNT_UNSOLICITED), unsolicited + 32'd12);
    endtask


    // S7comm write job of one item of count bytes on an area (0x84 unless given) of data block
    // db, with a data block of the given length, which the block does not inspect
    function automatic bytes_t s7_write_job(logic [15:0] pdu_ref, int db, int count, int length,
                                            logic [7:0] area = 8'h84);
      bytes_t parameters = '{8'h05, 8'h01, 8'h12, 8'h0A, 8'h10, 8'h02, 8'(count >> 8), 8'(count), 8'(db >> 8), 8'(db),
                             area, 8'h00, 8'h00, 8'h00};
      bytes_t data = '{8'h00, 8'h04, 8'(count >> 5), 8'(count << 3)};
      while (data.size() < length) data.push_back(8'(data.size()));
      return tpkt(s7_pdu(8'h01, pdu_ref, parameters, data));
    endfunction

    // A denial sets a blocked bit after software read SESSION, and software then writes the
    // value it read with the default action changed. The write must leave the blocked bit, so
    // the rest of the denied PDU is dropped with BLOCKED. Software then reopens the
    // session-direction with its unblock bit, writing the blocked bit as it reads it, and the
    // session works again. S7comm on session 20 (a write job cut after its item), then OPC UA
    // on session 21 (a Write cut after the attributeId of its WriteValue, byte 76).
    task automatic meet_block_rewrite();
      int          sessions[2] = '{20, 21};
      logic [31:0] opened[2] = '{32'h05, 32'h07};
      bytes_t      message;
      int          cut;

      for (int lane = 0; lane < 2; lane++) begin
        int          session = sessions[lane];
        logic [15:0] addr = REG_SESSION + 16'(4 * session);
        logic [31:0] read_value;

        cfg_write(REG_SEQ + 16'(8 * session), 32'd100);
        cfg_write(REG_SEQ + 16'(8 * session + 4), 32'd200);
        cfg_write(addr, opened[lane]);
        next_seq[sd(session, 0)] = 32'd100;
        next_seq[sd(session, 1)] = 32'd200;
        cfg_read(addr, read_value);
        if (read_value != opened[lane]) fail($sformatf("SESSION %0d reads %h, expected %h", session, read_value, opened[lane]));

        // segment 1 ends with the item, which has no rule
        if (lane == 0) begin
          message = s7_write_job(16'h0009, 200, 2, 40);
          cut = 31;
          ev_expect_q.push_back(ev_word(RSN_NO_RULE, session, 0, 1, s7_key(200), 21'd0));
        end else begin
          message = ua_write_bytes(32'h0000_2100, 30);
          cut = 76;
          ev_expect_q.push_back(ev_word(RSN_NO_RULE, session, 0, 1, 29'h1DA6CF3B, 21'd13));
        end
        send_denied(session, 0, slice(message, 0, cut), RSN_NO_RULE);
        drain();
        cfg_check(addr, read_value | 32'h08);

        // the default action changed from the value read, then the rest of the PDU
        cfg_write(addr, read_value & ~32'h04);
        send_denied(session, 0, slice(message, cut, message.size() - cut), RSN_BLOCKED);
        drain();
        cfg_check(addr, (read_value & ~32'h04) | 32'h08);

        // reopen at a new sequence number with the unblock bit, the blocked bit written as read
        next_seq[sd(session, 0)] = 32'd5000;
        cfg_write(REG_SEQ + 16'(8 * session), 32'd5000);
        cfg_write(addr, (read_value & ~32'h04) | 32'h08 | SESSION_UNBLOCK0);
        cfg_check(addr, read_value & ~32'h04);
        if (lane == 0) begin
          send_allowed(session, 0, s7_setup_job(16'h0A00));
          send_allowed(session, 1, s7_setup_ack(16'h0A00));
        end else begin
          send_allowed(session, 0, ua_hello_open(32'h0000_2101, 16));
          send_allowed(session, 1, ua_open_response(32'h0000_2101));
        end
        drain();
        $display("[%s] %s: SESSION write from a value read before a denial checked on session %0d (%s)", now(), test_name,
                 session, lane == 0 ? "S7comm" : "OPC UA");
      end
    endtask

    // Segment A of session 30 ends with the item of a write job on area 0x31, DB 11, which has
    // no rule, and a SESSION write that clears the blocked bit of direction 0 is posted offset
    // cycles after A's first beat, or -offset cycles before A is sent. A's start moves by a
    // delay of a few cycles from round to round, so that its verdict meets cfg_req in each
    // cycle of the pattern of five that the two clocks repeat. B, the 40 data bytes that
    // complete the PDU, follows the acknowledge. A verdict that leaves in or after the cycle in
    // which cfg_req rose comes while the write crosses to the core, and must keep the bit, so B
    // is dropped with BLOCKED. A verdict more than MARGIN cycles before it was seen by
    // software, so the bit is cleared and B is allowed. In between either may happen, and B's
    // verdict must follow SESSION as read. Each round is judged from the cycles in which A's
    // verdict left and cfg_req rose, not from its offset.
    // The write is presented from an idle port, in the clk_cfg cycle after the acknowledge of
    // a read of ID, or as the first access after a register-port reset. The last two cross to
    // the core most slowly, so their short sweeps stay within a few cycles of cfg_req.
    task automatic meet_denial_while_crossing(approach_t approach, int rounds, int offset_first, int offsets, int delays);
      string       how = approach == FROM_IDLE ? "from an idle port" :
                         approach == BEHIND_READ ? "behind a read" : "after a register-port reset";
      int          session = 30;
      logic [15:0] addr = REG_SESSION + 16'(4 * session);
      bytes_t      message = s7_write_job(16'h0005, 11, 2, 40, 8'h31);
      logic [63:0] item = ev_word(RSN_NO_RULE, session, 0, 1, s7_key(11, 8'h31), 21'd0);
      bytes_t      ack_parameters = '{8'h05, 8'h01};
      bytes_t      ack_data = '{8'hFF};
      bytes_t      ack = tpkt(s7_pdu(8'h03, 16'h0005, ack_parameters, ack_data));
      int          kept = 0;
      int          cleared = 0;
      int          lead_min = 1 << 30;
      int          lead_max = -(1 << 30);

      for (int round = 0; round < rounds; round++) begin
        int          delay = round % delays;
        int          offset = offset_first + round % offsets;
        string       label = $sformatf("%s, delay %0d, offset %0d", how, delay, offset);
        int          first;
        int          second;
        int          previous;
        int          write;
        int          lead;
        logic [31:0] value;
        logic [31:0] wanted;
        bit          blocked;

        open_session(session, 1'b0, 1'b0, 32'd1000, 32'd2000);
        vd_mode = MODE_RECORD;
        ev_mode = MODE_RECORD;
        vd_seen_q.delete();
        ev_seen_q.delete();

        // move A's start by delay, and let the port finish its last access before a slow crossing
        core_cycles(delay);
        if (approach != FROM_IDLE) core_cycles(offset < 0 ? 30 + offset : 30);

        // A and the unblock write, which goes first for a negative offset, then B
        if (offset >= 0) begin
          first = send(session, 0, slice(message, 0, 31));
          wait_first_beats(first + 1);
          core_cycles(offset);
        end
        if (approach == BEHIND_READ) begin
          previous = cfg_post(1'b0, REG_ID, 32'h0, ID_VALUE, 32'hFFFF_FFFF, 1'b1);
        end else if (approach == AFTER_RESET) begin
          // reset only an idle port, so that the write is held until the release and not dropped
          waiting_for = "register port to go idle";
          while (cfg_busy || cfg_q.size() != 0) @(negedge clk_cfg);
          cfg_reset_cmd = 3;
        end
        write = cfg_post(1'b1, addr, 32'h01 | SESSION_UNBLOCK0, 32'h0, 32'h0, 1'b0);
        if (offset < 0) begin
          core_cycles(-offset);
          first = send(session, 0, slice(message, 0, 31));
        end
        cfg_wait(write);
        cfg_read(addr, value);

        // check that the write was presented as planned
        if (approach == BEHIND_READ && int'((cfg_req_time[write] - cfg_ack_time[previous]) / CFG_PERIOD_NS) != 1)
          fail($sformatf("bench: %s: write presented at %0.1f ns, expected one clk_cfg cycle after the read's acknowledge at %0.1f ns",
                         label, cfg_req_time[write], cfg_ack_time[previous]));
        if (approach == AFTER_RESET && cfg_req_time[write] != cfg_release_time)
          fail($sformatf("bench: %s: write presented at %0.1f ns, expected as the first access, when rst_cfg_n rose at %0.1f ns",
                         label, cfg_req_time[write], cfg_release_time));
        second = send(session, 0, slice(message, 31, 40));
        drain();
        vd_mode = MODE_QUEUE;
        ev_mode = MODE_QUEUE;

        // check A's denial and its event
        if (vd_seen_q.size() != 2 || ev_seen_q.size() != 1) begin
          fail($sformatf("%s: %0d verdicts and %0d events, expected 2 and 1", label, vd_seen_q.size(), ev_seen_q.size()));
          return;
        end
        if (vd_seen_q[0].value != vd_word(1'b0, RSN_NO_RULE, session, 0, first))
          fail($sformatf("%s: verdict of A %s, expected NO_RULE", label, vd_text(vd_seen_q[0].value)));
        if (ev_seen_q[0].value != item)
          fail($sformatf("%s: event mismatch: expected %s, got %s", label, ev_text(item), ev_text(ev_seen_q[0].value)));

        // check the bit against the cycles by which A's verdict led cfg_req
        lead = int'(core_edges(cfg_req_time[write]) - core_edges(vd_seen_q[0].at));
        if (lead < lead_min) lead_min = lead;
        if (lead > lead_max) lead_max = lead;
        if (verbose)
          $display("[%s] %s: %s, A's verdict %0d cycles before cfg_req, SESSION %0d reads %h", now(), test_name, label,
                   lead, session, value);
        if ((value & ~32'h08) != 32'h01)
          fail($sformatf("%s: SESSION %0d reads %h, expected 01 or 09", label, session, value));
        blocked = value[3];
        if (lead <= 0 && !blocked)
          fail($sformatf("%s: A's verdict left %0d cycles after cfg_req rose, and SESSION %0d reads %h, expected 09",
                         label, -lead, session, value));
        if (lead > MARGIN && blocked)
          fail($sformatf("%s: A's verdict left %0d cycles before cfg_req rose, and SESSION %0d reads %h, expected 01",
                         label, lead, session, value));

        // check B against the bit
        if (blocked) wanted = vd_word(1'b0, RSN_BLOCKED, session, 0, second);
        else wanted = vd_word(1'b1, RSN_NONE, session, 0, second);
        if (vd_seen_q[1].value != wanted)
          fail($sformatf("%s: SESSION %0d reads %h, and the verdict of B is %s, expected %s", label, session, value,
                         vd_text(vd_seen_q[1].value), vd_text(wanted)));
        verdicts_checked += 2;
        events_checked += 1;

        // answer the write job that B completed, so that the tracker does not fill
        if (blocked) begin
          kept++;
        end else begin
          send_allowed(session, 1, ack);
          drain();
          cleared++;
        end
      end
      cfg_check(REG_STORE_COUNT, 32'h0, 32'h3F);
      if (kept == 0 || (approach == FROM_IDLE && cleared == 0))
        fail($sformatf("bench: %s: the blocked bit was kept in %0d rounds and cleared in %0d, expected %s", how, kept, cleared,
                       approach == FROM_IDLE ? "both" : "some kept"));
      if (lead_min >= 0 || lead_max <= 0)
        fail($sformatf("bench: %s: A's verdict from %0d cycles after to %0d before cfg_req rose, expected both sides of it",
                       how, -lead_min, lead_max));
      $display("[%s] %s: SESSION unblock write %s against a denial while it crossed checked in %0d rounds, A's verdict from %0d cycles after to %0d before cfg_req rose, bit kept in %0d and cleared in %0d",
               now(), test_name, how, rounds, -lead_min, lead_max, kept, cleared);
    endtask

    // Both directions of session 60 are denied long before a SESSION write that clears both
    // blocked bits, and denials of other session-directions leave around the cycle in which
    // cfg_req rose, one every third cycle when they follow each other. The session's own
    // denials are far older than the margin, so the write must clear both bits, however many
    // other denials the core holds. Twelve denials put at least five in the 20 cycles before
    // the write reaches the core for every crossing of 4 to 19 cycles, and a run of three
    // falls within four cycles of cfg_req. Each round is judged from the cycles in which the
    // verdicts left. The burst rounds then deny direction 0 alone about 150 cycles before a
    // write that clears it, and five to eight one-beat segments of sessions 61 to 64 are
    // denied back to back. A burst starts in each cycle of the pattern of five that the two
    // clocks repeat, and cfg_req follows its first beat by 14, 17 or 20 cycles, so that two
    // to four of its verdicts leave before cfg_req rose.
    task automatic meet_denial_overflow();
      int          session = 60;
      logic [15:0] addr = REG_SESSION + 16'(4 * session);
      bytes_t      broken = '{8'h04, 8'h00, 8'h00, 8'h07};
      string       names[2] = '{"many", "few"};
      int          counts[2] = '{12, 3};
      int          waits[2] = '{24, 14};
      int          bursts = 30;
      int          leading[$];
      int          own_leads[$];
      realtime     own_denial;

      // deny both directions of the session
      open_session(session, 1'b0, 1'b1, 32'd100, 32'd200);
      vd_mode = MODE_RECORD;
      vd_seen_q.delete();
      for (int dir = 0; dir < 2; dir++) begin
        void'(send(session, dir, broken));
        ev_expect_q.push_back(ev_word(RSN_MALFORMED, session, dir, 3, 29'h0, 21'h0));
      end
      drain();
      if (vd_seen_q.size() != 2) fail($sformatf("%0d verdicts for session %0d, expected 2", vd_seen_q.size(), session));
      own_denial = vd_seen_q[1].at;
      verdicts_checked += 2;
      cfg_check(addr, 32'h1D);

      for (int round = 0; round < 2; round++) begin
        int          first;
        int          write;
        int          lags[$];
        int          near = 0;
        int          held_min = 1 << 30;
        int          held_max = 0;
        int          own_lead;
        logic [31:0] value;

        for (int s = 61; s < 67; s++) open_session(s, 1'b0, 1'b1, 32'd100, 32'd200);
        drain();

        // Start the denials in the first core cycle after a clk_cfg edge, so that cfg_req rises
        // in the same cycle of their run, give or take one, wherever the run falls.
        cfg_cycles(1);
        core_cycles(1);
        vd_seen_q.delete();
        first = sent_segments;
        for (int k = 0; k < counts[round]; k++) begin
          void'(send(61 + k / 2, k % 2, broken));
          ev_expect_q.push_back(ev_word(RSN_MALFORMED, 61 + k / 2, k % 2, 3, 29'h0, 21'h0));
        end
        core_cycles(waits[round]);
        write = cfg_post(1'b1, addr, 32'h05 | SESSION_UNBLOCK0 | SESSION_UNBLOCK1, 32'h0, 32'h0, 1'b0);
        cfg_wait(write);
        drain();

        // check the verdicts and the cycles in which they left
        if (vd_seen_q.size() != counts[round]) begin
          fail($sformatf("%s: %0d verdicts, expected %0d", names[round], vd_seen_q.size(), counts[round]));
          return;
        end
        foreach (vd_seen_q[k]) begin
          lags.push_back(int'(core_edges(vd_seen_q[k].at) - core_edges(cfg_req_time[write])));
          if (vd_seen_q[k].value != vd_word(1'b0, RSN_MALFORMED, 61 + k / 2, k % 2, first + k))
            fail($sformatf("%s: verdict %s, expected MALFORMED", names[round], vd_text(vd_seen_q[k].value)));
          if (lags[k] >= -4 && lags[k] <= 0) near++;
          if (verbose) $display("[%s] %s: %s: verdict %0d left %0d cycles after cfg_req rose", now(), test_name,
                                names[round], k, lags[k]);
        end
        verdicts_checked += counts[round];

        // count the denials the core holds for each crossing time
        for (int crossing = 4; crossing <= 19; crossing++) begin
          int held = 0;
          foreach (lags[k]) if (lags[k] >= crossing - 20 && lags[k] < crossing) held++;
          if (held < held_min) held_min = held;
          if (held > held_max) held_max = held;
        end
        own_lead = int'(core_edges(cfg_req_time[write]) - core_edges(own_denial));
        if (round == 0 && held_min < 5)
          fail($sformatf("bench: many: %0d denials in the 20 cycles before a write that crosses in 4 to 19 cycles, expected at least 5",
                         held_min));
        if (round == 1 && (lags[0] < -4 || lags[2] > 3))
          fail($sformatf("bench: few: denials left from %0d to %0d cycles after cfg_req rose, expected from -4 to 3",
                         lags[0], lags[2]));
        if (own_lead <= 40)
          fail($sformatf("bench: %s: the denial of session %0d left %0d cycles before cfg_req rose, expected more than 40",
                         names[round], session, own_lead));

        cfg_read(addr, value);
        if (value != 32'h05) begin
          fail($sformatf("%s: %0d to %0d other denials in the history of the write, and SESSION %0d reads %h after it cleared both blocked bits, expected 05",
                         names[round], held_min, held_max, session, value));
          return;
        end
        $display("[%s] %s: unblock write of session %0d against %0d other denials checked (%s), verdicts from %0d to %0d cycles after cfg_req rose, %0d of them from 4 before to it, %0d to %0d in the history of a write that crosses in 4 to 19 cycles, its own denial %0d cycles before",
                 now(), test_name, session, counts[round], names[round], lags[0], lags[$], near, held_min, held_max,
                 own_lead);
      end

      // deny bursts of five to eight around the rise of cfg_req
      for (int round = 0; round < bursts; round++) begin
        int          count = 5 + round % 4;
        int          phase = round % 5;
        int          shift = 14 + 3 * (round % 3);
        string       label = $sformatf("burst of %0d, phase %0d, shift %0d", count, phase, shift);
        int          first;
        int          write;
        int          lags[$];
        int          own_lead;
        logic [31:0] value;

        for (int s = 60; s < 65; s++) open_session(s, 1'b0, 1'b1, 32'd100, 32'd200);
        vd_seen_q.delete();
        void'(send(session, 0, broken));
        ev_expect_q.push_back(ev_word(RSN_MALFORMED, session, 0, 3, 29'h0, 21'h0));
        waiting_for = "verdict of session 60";
        while (vd_seen_q.size() == 0) @(negedge clk_core);
        own_denial = vd_seen_q[0].at;
        if (vd_seen_q[0].value != vd_word(1'b0, RSN_MALFORMED, session, 0, sent_segments - 1))
          fail($sformatf("%s: verdict %s, expected MALFORMED", label, vd_text(vd_seen_q[0].value)));
        verdicts_checked++;
        core_cycles(125);

        // send the burst from one phase of the two clocks, then the unblock write of direction 0
        cfg_cycles(1);
        core_cycles(1 + phase);
        vd_seen_q.delete();
        first = sent_segments;
        for (int k = 0; k < count; k++) begin
          void'(send(61 + k / 2, k % 2, broken));
          ev_expect_q.push_back(ev_word(RSN_MALFORMED, 61 + k / 2, k % 2, 3, 29'h0, 21'h0));
        end
        wait_first_beats(first + 1);
        core_cycles(shift);
        write = cfg_post(1'b1, addr, 32'h01 | SESSION_UNBLOCK0, 32'h0, 32'h0, 1'b0);
        cfg_wait(write);
        drain();

        // check the verdicts and count those that left before cfg_req rose
        if (vd_seen_q.size() != count) begin
          fail($sformatf("%s: %0d verdicts, expected %0d", label, vd_seen_q.size(), count));
          return;
        end
        foreach (vd_seen_q[k]) begin
          lags.push_back(int'(core_edges(vd_seen_q[k].at) - core_edges(cfg_req_time[write])));
          if (vd_seen_q[k].value != vd_word(1'b0, RSN_MALFORMED, 61 + k / 2, k % 2, first + k))
            fail($sformatf("%s: verdict %s, expected MALFORMED", label, vd_text(vd_seen_q[k].value)));
        end
        verdicts_checked += count;
        leading.push_back(lags.sum() with (int'(item < 0)));
        own_lead = int'(core_edges(cfg_req_time[write]) - core_edges(own_denial));
        own_leads.push_back(own_lead);
        if (own_lead <= 100)
          fail($sformatf("bench: %s: the denial of session %0d left %0d cycles before cfg_req rose, expected more than 100",
                         label, session, own_lead));

        cfg_read(addr, value);
        if (verbose)
          $display("[%s] %s: %s: verdicts from %0d to %0d cycles after cfg_req rose, %0d before it, SESSION %0d reads %h",
                   now(), test_name, label, lags[0], lags[$], leading[round], session, value);
        if (value != 32'h01) begin
          fail($sformatf("%s: %0d other denials, %0d of them before cfg_req rose, and SESSION %0d reads %h after it cleared the blocked bit of direction 0 denied %0d cycles before, expected 01",
                         label, count, leading[round], session, value, own_lead));
          return;
        end
      end
      if (leading.max()[0] < 3)
        fail($sformatf("bench: bursts: at most %0d denials left before cfg_req rose, expected three or more in some rounds",
                       leading.max()[0]));
      $display("[%s] %s: unblock write of session %0d against bursts of 5 to 8 other denials checked in %0d rounds, %0d to %0d of them before cfg_req rose, three or more in %0d rounds, its own denial %0d to %0d cycles before",
               now(), test_name, session, bursts, leading.min()[0], leading.max()[0],
               leading.sum() with (int'(item >= 3)), own_leads.min()[0], own_leads.max()[0]);

      // reopen every session at new sequence numbers
      vd_mode = MODE_QUEUE;
      for (int s = 60; s < 67; s++) open_session(s, 1'b0, 1'b1, 32'd5000, 32'd6000);
      send_allowed(session, 0, s7_setup_job(16'h0D00));
      send_allowed(session, 1, s7_setup_ack(16'h0D00));
      drain();
      cfg_check(addr, 32'h05);
    endtask

    // Session 90 streams one-beat segments of direction 0 back to back, which hold a SEQ write
    // of that session-direction in the core, and a register-port reset then drops the write.
    // The first access after the reset, a SESSION write that clears the blocked bit of session
    // 30, direction 0, reaches the core only when the dropped write is done, at the end of the
    // stream. A, the last of eight one-beat segments with the first 31 bytes of a write job
    // between the stream's segments, ends with the item on area 0x31, which has no rule, and is
    // denied while the write waits. The write must keep the bit, so B, the 40 data bytes that
    // complete the PDU, is dropped with BLOCKED. Each round moves the reset and its length.
    task automatic meet_denial_after_port_reset();
      int          session = 30;
      int          stream = 90;
      int          segments = 280;
      logic [15:0] addr = REG_SESSION + 16'(4 * session);
      bytes_t      message = s7_write_job(16'h0005, 11, 2, 40, 8'h31);
      logic [63:0] item = ev_word(RSN_NO_RULE, session, 0, 1, s7_key(11, 8'h31), 21'd0);
      int          rounds = 6;
      int          to_denial[$];
      int          to_ack[$];

      for (int round = 0; round < rounds; round++) begin
        int          length = 1 + round % 3;
        int          moment = 40 + 4 * round;
        string       label = $sformatf("reset of length %0d, %0d cycles after the SEQ write", length, moment);
        int          first;
        int          denied;
        int          held;
        int          write;
        realtime     denial;
        logic [31:0] written;
        logic [31:0] value;

        open_session(session, 1'b0, 1'b0, 32'd1000, 32'd2000);
        open_session(stream, 1'b0, 1'b1, 32'd3000, 32'd4000);
        vd_mode = MODE_RECORD;
        vd_seen_q.delete();

        // queue the stream of connection requests, with the job's segments after the 100th
        first = sent_segments;
        for (int k = 0; k < segments; k++) begin
          bytes_t request = '{8'h03, 8'h00, 8'h00, 8'h08, 8'h03, 8'hE0, 8'(k >> 9), 8'(k >> 1)};
          send_allowed(stream, 0, slice(request, 4 * (k % 2), 4));
          if (k >= 99 && k <= 113 && k % 2 == 1) begin
            int part = (k - 99) / 2;
            denied = send(session, 0, slice(message, 4 * part, part < 7 ? 4 : 3));
            expect_verdict(denied, part < 7, part < 7 ? RSN_NONE : RSN_NO_RULE, session, 0);
          end
        end
        ev_expect_q.push_back(item);

        // The dropped write still lands in the core, after the stream's last segment has issued,
        // so it writes the sequence number that the stream reaches at its end.
        written = next_seq[sd(stream, 0)];
        wait_first_beats(first + 1);
        core_cycles(20);
        held = cfg_post(1'b1, REG_SEQ + 16'(8 * stream), written, 32'h0, 32'h0, 1'b0);
        waiting_for = "SEQ write to start";
        while (!cfg_req_time.exists(held)) @(negedge clk_core);
        core_cycles(moment);
        if (cfg_done.exists(held))
          fail($sformatf("bench: %s: SEQ write acknowledged before the reset, expected it held by the stream", label));

        // cut the held write and present the unblock write first after the reset
        cfg_reset_cmd = length;
        write = cfg_post(1'b1, addr, 32'h01 | SESSION_UNBLOCK0, 32'h0, 32'h0, 1'b0);
        cfg_wait(write);
        if (!cfg_dropped.exists(held) || cfg_done.exists(held))
          fail($sformatf("bench: %s: SEQ write %s, expected it dropped by the reset", label,
                         cfg_done.exists(held) ? "acknowledged" : "not dropped"));
        if (cfg_req_time[write] != cfg_release_time)
          fail($sformatf("bench: %s: write presented at %0.1f ns, expected as the first access, when rst_cfg_n rose at %0.1f ns",
                         label, cfg_req_time[write], cfg_release_time));
        drain();

        // check the stream and the job's segments
        if (vd_seen_q.size() != segments + 8) begin
          fail($sformatf("%s: %0d verdicts, expected %0d", label, vd_seen_q.size(), segments + 8));
          return;
        end
        foreach (vd_seen_q[k]) begin
          vd_expect_t entry = vd_expect_q.pop_front();
          if (vd_seen_q[k].value !== entry.value)
            fail($sformatf("%s: verdict mismatch: expected %s, got %s", label, vd_text(entry.value),
                           vd_text(vd_seen_q[k].value)));
        end
        verdicts_checked += vd_seen_q.size();
        if (ev_expect_q.size() != 0) fail($sformatf("%s: no event for A's denial, expected %s", label, ev_text(item)));

        // check that A was denied while the write waited
        denial = vd_seen_q[denied - first].at;
        to_denial.push_back(int'(core_edges(denial) - core_edges(cfg_req_time[write])));
        to_ack.push_back(int'(core_edges(cfg_ack_time[write]) - core_edges(denial)));
        if (to_denial[round] <= 0)
          fail($sformatf("bench: %s: A's verdict left %0d cycles before cfg_req rose, expected after it", label,
                         -to_denial[round]));
        if (to_ack[round] <= 40)
          fail($sformatf("bench: %s: cfg_ack %0d cycles after A's verdict, expected more than 40, with the write behind the dropped one",
                         label, to_ack[round]));

        // read the bit, which must stay set, and see B dropped
        cfg_read(addr, value);
        if (value != 32'h09) begin
          fail($sformatf("%s: A denied %0d cycles after cfg_req rose and %0d before cfg_ack, and SESSION %0d reads %h, expected 09",
                         label, to_denial[round], to_ack[round], session, value));
          return;
        end
        vd_mode = MODE_QUEUE;
        send_denied(session, 0, slice(message, 31, 40), RSN_BLOCKED);
        drain();
        cfg_check(REG_SEQ + 16'(8 * stream), next_seq[sd(stream, 0)]);
        $display("[%s] %s: %s: A denied %0d cycles after cfg_req rose and %0d before cfg_ack", now(), test_name, label,
                 to_denial[round], to_ack[round]);
      end

      // reopen both sessions
      open_session(session, 1'b0, 1'b0, 32'd1000, 32'd2000);
      open_session(stream, 1'b0, 1'b1, 32'd3000, 32'd4000);
      send_allowed(stream, 0, s7_setup_job(16'h0E00));
      send_allowed(stream, 1, s7_setup_ack(16'h0E00));
      drain();
      cfg_check(addr, 32'h01);
      cfg_check(REG_SESSION + 16'(4 * stream), 32'h05);
      cfg_check(REG_STORE_COUNT, 32'h0, 32'h3F);
      $display("[%s] %s: SESSION unblock write after a register-port reset that dropped a held SEQ write checked in %0d rounds, A denied %0d to %0d cycles after cfg_req rose and %0d to %0d before cfg_ack",
               now(), test_name, rounds, to_denial.min()[0], to_denial.max()[0], to_ack.min()[0], to_ack.max()[0]);
    endtask

    // A is denied at its last byte, and B, the rest of its PDU, streams 150 beats right behind
    // it, so B's first beat is accepted before A's verdict. Software clears the blocked bit
    // MARGIN + 1 cycles after A's verdict leaves, while B still arrives. B must be dropped
    // with BLOCKED, and the write waits for B's verdict. S7comm on session 40 (a write job
    // with 600 data bytes in B), then OPC UA on session 41 (a Write whose ByteString of 600
    // bytes is in B).
    task automatic meet_block_behind();
      int          sessions[2] = '{40, 41};
      logic [31:0] opened[2] = '{32'h05, 32'h07};
      bytes_t      message;
      int          cut;

      for (int lane = 0; lane < 2; lane++) begin
        int          session = sessions[lane];
        logic [15:0] addr = REG_SESSION + 16'(4 * session);
        int          first;
        int          second;
        int          write;
        bit          early;

        cfg_write(REG_SEQ + 16'(8 * session), 32'd1000);
        cfg_write(REG_SEQ + 16'(8 * session + 4), 32'd2000);
        cfg_write(addr, opened[lane]);
        next_seq[sd(session, 0)] = 32'd1000;
        next_seq[sd(session, 1)] = 32'd2000;
        if (lane == 0) begin
          message = s7_write_job(16'h0028, 400, 596, 600);
          cut = 31;
          ev_expect_q.push_back(ev_word(RSN_NO_RULE, session, 0, 1, s7_key(400), 21'd0));
        end else begin
          message = ua_write_bytes(32'h0000_4100, 600);
          cut = 76;
          ev_expect_q.push_back(ev_word(RSN_NO_RULE, session, 0, 1, 29'h1DA6CF3B, 21'd13));
        end
        first = send(session, 0, slice(message, 0, cut));
        expect_verdict(first, 1'b0, RSN_NO_RULE, session, 0);
        second = send(session, 0, slice(message, cut, message.size() - cut));
        expect_verdict(second, 1'b0, RSN_BLOCKED, session, 0);

        // clear the bit once A's denial is older than the margin of a crossing write
        waiting_for = "verdict of A";
        while (verdicts <= first) @(negedge clk_core);
        core_cycles(MARGIN + 1);
        if (!in_segment || firsts != second + 1)
          fail($sformatf("bench: B (segment %0d) was not arriving when the write was presented", second));
        write = cfg_post(1'b1, addr, opened[lane] | SESSION_UNBLOCK0, 32'h0, 32'h0, 1'b0);
        cfg_wait(write);
        early = verdicts <= second;
        drain();
        if (early)
          fail($sformatf("SESSION write that clears the blocked bit acknowledged at %0.1f ns before the verdict of segment %0d, expected it to wait",
                         cfg_ack_time[write], second));
        cfg_check(addr, opened[lane]);

        // the session-direction reopened at a new sequence number
        next_seq[sd(session, 0)] = 32'd9000;
        cfg_write(REG_SEQ + 16'(8 * session), 32'd9000);
        if (lane == 0) begin
          send_allowed(session, 0, s7_setup_job(16'h0B00));
          send_allowed(session, 1, s7_setup_ack(16'h0B00));
        end else begin
          send_allowed(session, 0, ua_hello_open(32'h0000_4101, 16));
          send_allowed(session, 1, ua_open_response(32'h0000_4101));
        end
        drain();
        $display("[%s] %s: segment behind a denial, with the blocked bit cleared before its verdict, checked on session %0d (%s)",
                 now(), test_name, session, lane == 0 ? "S7comm" : "OPC UA");
      end
    endtask

    // Four one-beat segments follow segment A so closely that their first beats are accepted
    // before A is denied, and they wait at the issue point behind a full verdict queue while
    // the blocked bit is cleared. The write must wait for all four verdicts, and each of them
    // must be BLOCKED, so that the count of segments ahead of the write is checked through
    // more than its low bit.
    task automatic meet_block_behind_queue();
      int          filler = 13;
      int          session = 42;
      logic [15:0] addr = REG_SESSION + 16'(4 * session);
      bytes_t      message = s7_write_job(16'h0029, 400, 596, 600);
      int          first;
      int          behind[4];
      int          write;
      bit          held;

      open_session(filler, 1'b0, 1'b1, 32'd100, 32'd200);
      open_session(session, 1'b0, 1'b1, 32'd1000, 32'd2000);

      // fill the verdict queue up to A, so that the four segments behind A wait
      vd_hold = 1'b1;
      for (int k = 0; k < 15; k++) void'(send(filler, 0, cotp_filler(8)));
      first = send(session, 0, slice(message, 0, 31));
      ev_expect_q.push_back(ev_word(RSN_NO_RULE, session, 0, 1, s7_key(400), 21'd0));
      for (int k = 0; k < 4; k++) behind[k] = send(session, 0, slice(message, 31 + 4 * k, 4));
      wait_first_beats(behind[3] + 1);
      core_cycles(40);
      cfg_check(addr, 32'h0D);

      // clear the bit while the four wait
      write = cfg_post(1'b1, addr, 32'h05 | SESSION_UNBLOCK0, 32'h0, 32'h0, 1'b0);
      core_cycles(80);
      held = !cfg_done.exists(write);

      // release the queue and take the verdicts
      vd_mode = MODE_RECORD;
      vd_seen_q.delete();
      vd_hold = 1'b0;
      cfg_wait(write);
      drain();
      vd_mode = MODE_QUEUE;
      if (!held) fail("SESSION write with the unblock bit acknowledged while four segments behind a denial waited, expected it held");
      if (vd_seen_q.size() != 20) fail($sformatf("block behind a queue: %0d verdicts, expected 20", vd_seen_q.size()));
      if (vd_seen_q[15].value != vd_word(1'b0, RSN_NO_RULE, session, 0, first))
        fail($sformatf("block behind a queue: verdict of A %s, expected NO_RULE", vd_text(vd_seen_q[15].value)));
      for (int k = 0; k < 4; k++)
        if (vd_seen_q[16 + k].value != vd_word(1'b0, RSN_BLOCKED, session, 0, behind[k]))
          fail($sformatf("block behind a queue: verdict of segment %0d of 4 behind A %s, expected BLOCKED", k + 1,
                         vd_text(vd_seen_q[16 + k].value)));
      verdicts_checked += 20;
      cfg_check(addr, 32'h05);

      // reopen at a new sequence number
      next_seq[sd(session, 0)] = 32'd9000;
      cfg_write(REG_SEQ + 16'(8 * session), 32'd9000);
      send_allowed(session, 0, s7_setup_job(16'h0B01));
      drain();
      $display("[%s] %s: four segments behind a denial, with the blocked bit cleared while they waited, checked", now(), test_name);
    endtask

    // A SESSION write that sets or clears the blocked bit while an inspected segment of that
    // session-direction waits at the issue point, behind a full verdict queue. In C1 of the
    // message model, A is accepted and the bit is then set: A was accepted before the write,
    // so it is inspected and allowed. In C2, A is denied while B waits, and the bit is then
    // cleared: B was accepted before the denial, so it is dropped with BLOCKED. Either write
    // waits for the verdict of the segment that waits. With report set, as in run epoch, a
    // verdict that misses the model's rule is printed and counted instead of failing the run.
    task automatic meet_blocked_in_flight(bit report, output int misses);
      int          filler = 11;
      int          session = 12;
      int          segment[2];
      logic [31:0] wanted[2];
      string       names[2] = '{"C1", "C2"};

      misses = 0;
      open_session(filler, 1'b0, 1'b1, 32'd100, 32'd200);
      open_session(session, 1'b0, 1'b1, 32'd300, 32'd400);
      for (int scenario = 0; scenario < 2; scenario++) begin
        int first_filler;
        int write;
        bit held;

        // fill the verdict queue, so that the last segment below waits at the issue point
        vd_hold = 1'b1;
        first_filler = sent_segments;
        for (int k = 0; k < 16 - scenario; k++) void'(send(filler, 0, cotp_filler(8)));

        // C2 sends A, a read of DB 11 that has no rule, as the last segment that issues
        if (scenario == 1) begin
          void'(send(session, 0, s7_read_job(16'h0C00, 1, 11, 0, 0, 4)));
          ev_expect_q.push_back(ev_word(RSN_NO_RULE, session, 0, 0, s7_key(11), 21'd0));
        end
        segment[scenario] = send(session, 0, cotp_filler(12));
        wait_first_beats(segment[scenario] + 1);
        core_cycles(40);

        // set the bit (C1), or see that A set it and clear it (C2)
        if (scenario == 0) begin
          write = cfg_post(1'b1, REG_SESSION + 16'(4 * session), 32'h0D, 32'h0, 32'h0, 1'b0);
          wanted[0] = vd_word(1'b1, RSN_NONE, session, 0, segment[0]);
        end else begin
          cfg_check(REG_SESSION + 16'(4 * session), 32'h0D);
          write = cfg_post(1'b1, REG_SESSION + 16'(4 * session), 32'h05 | SESSION_UNBLOCK0, 32'h0, 32'h0, 1'b0);
          wanted[1] = vd_word(1'b0, RSN_BLOCKED, session, 0, segment[1]);
        end
        core_cycles(80);
        held = !cfg_done.exists(write);

        // release the queue and take the verdicts
        vd_mode = MODE_RECORD;
        vd_seen_q.delete();
        vd_hold = 1'b0;
        cfg_wait(write);
        drain();
        vd_mode = MODE_QUEUE;
        if (vd_seen_q.size() != 17) fail($sformatf("%s: %0d verdicts, expected 17", names[scenario], vd_seen_q.size()));
        for (int k = 0; k < 16 - scenario; k++)
          if (vd_seen_q[k].value != vd_word(1'b1, RSN_NONE, filler, 0, first_filler + k))
            fail($sformatf("%s: filler verdict %s, expected allow", names[scenario], vd_text(vd_seen_q[k].value)));
        if (scenario == 1 && vd_seen_q[15].value != vd_word(1'b0, RSN_NO_RULE, session, 0, segment[1] - 1))
          fail($sformatf("C2: verdict of A %s, expected NO_RULE", vd_text(vd_seen_q[15].value)));
        verdicts_checked += 17;
        if (vd_seen_q[16].value != wanted[scenario]) begin
          misses++;
          if (!report)
            fail($sformatf("%s: verdict mismatch: expected %s, got %s", names[scenario], vd_text(wanted[scenario]),
                           vd_text(vd_seen_q[16].value)));
          $display("[%s] %s: MISS %s: expected %s, got %s", now(), test_name, names[scenario],
                   vd_text(wanted[scenario]), vd_text(vd_seen_q[16].value));
        end else begin
          $display("[%s] %s: %s checked, %s", now(), test_name, names[scenario], vd_text(wanted[scenario]));
        end
        if (!report && !held)
          fail($sformatf("%s: SESSION write acknowledged while segment %0d waited at the issue point, expected it held",
                         names[scenario], segment[scenario]));

        // the set bit drops the next segment, and the unblock bit reopens the session-direction
        if (scenario == 0) begin
          cfg_check(REG_SESSION + 16'(4 * session), 32'h0D);
          send_denied(session, 0, cotp_filler(12), RSN_BLOCKED);
          drain();
        end
        cfg_write(REG_SESSION + 16'(4 * session), 32'h05 | SESSION_UNBLOCK0);
        cfg_check(REG_SESSION + 16'(4 * session), 32'h05);
        next_seq[sd(session, 0)] = next_seq[sd(session, 0)] + 32'd1000;
        cfg_write(REG_SEQ + 16'(8 * session), next_seq[sd(session, 0)]);
      end
    endtask

    // A SESSION write with the unblock bit waits for segment A, a malformed TPKT that waits at
    // the issue point behind a full verdict queue and is denied once the queue drains, and for a segment of
    // another session behind A. The denial comes after the write reached the block, so
    // software has not seen it, and the blocked bit stays set: the next segment of the
    // session-direction is dropped with BLOCKED.
    task automatic meet_denial_under_unblock();
      int     filler = 15;
      int     session = 14;
      bytes_t broken = '{8'h04, 8'h00, 8'h00, 8'h07};
      int     denied;
      int     write;
      bit     held;

      open_session(filler, 1'b0, 1'b1, 32'd100, 32'd200);
      open_session(session, 1'b0, 1'b1, 32'd300, 32'd400);
      vd_hold = 1'b1;
      for (int k = 0; k < 16; k++) send_allowed(filler, 0, cotp_filler(8));
      denied = send(session, 0, broken);
      expect_verdict(denied, 1'b0, RSN_MALFORMED, session, 0);
      ev_expect_q.push_back(ev_word(RSN_MALFORMED, session, 0, 3, 29'h0, 21'h0));
      send_allowed(filler, 0, cotp_filler(8));
      wait_first_beats(denied + 2);
      core_cycles(40);

      write = cfg_post(1'b1, REG_SESSION + 16'(4 * session), 32'h05 | SESSION_UNBLOCK0, 32'h0, 32'h0, 1'b0);
      core_cycles(80);
      held = !cfg_done.exists(write);
      vd_hold = 1'b0;
      cfg_wait(write);
      drain();
      if (!held)
        fail($sformatf("SESSION write acknowledged while segment %0d waited at the issue point, expected it held", denied));
      cfg_check(REG_SESSION + 16'(4 * session), 32'h0D);
      send_denied(session, 0, cotp_filler(12), RSN_BLOCKED);
      drain();

      cfg_write(REG_SESSION + 16'(4 * session), 32'h05 | SESSION_UNBLOCK0);
      cfg_check(REG_SESSION + 16'(4 * session), 32'h05);
      $display("[%s] %s: denial while a SESSION write with the unblock bit waited checked", now(), test_name);
    endtask

    // A SESSION write sets the blocked bit while A, which ends a connection-management TPDU in
    // one to three words, waits at the issue point behind a full verdict queue, and C, a
    // malformed TPKT of two to four words, arrives while the write waits. A was accepted before
    // the write and is allowed. C, accepted while the write waits, may be taken either way, but
    // never both: dropped with BLOCKED and no event, or denied as malformed with its event. The
    // lengths move C's first word across the cycle in which the write is made.
    task automatic meet_set_under_traffic();
      int     filler = 17;
      int     session = 18;
      bytes_t broken = '{8'h04, 8'h00, 8'h00, 8'h07};
      int     blocked = 0;
      int     malformed = 0;

      open_session(filler, 1'b0, 1'b1, 32'd100, 32'd200);
      open_session(session, 1'b0, 1'b1, 32'd300, 32'd400);
      for (int round = 0; round < 9; round++) begin
        int     a_words = 1 + round / 3;
        int     c_words = 2 + round % 3;
        bytes_t packet = cotp_filler(8 + 4 * a_words);
        bytes_t c_data = broken;
        int     first;
        int     a;
        int     c;
        int     write;
        bit     held;

        while (c_data.size() < 4 * c_words) c_data.push_back(8'h00);
        send_allowed(session, 0, slice(packet, 0, 8));
        drain();

        // A waits behind a full verdict queue, the write waits for A, and C follows the write
        vd_mode = MODE_RECORD;
        ev_mode = MODE_RECORD;
        vd_seen_q.delete();
        ev_seen_q.delete();
        vd_hold = 1'b1;
        first = sent_segments;
        for (int k = 0; k < 16; k++) void'(send(filler, 0, cotp_filler(8)));
        a = send(session, 0, slice(packet, 8, 4 * a_words));
        wait_first_beats(a + 1);
        core_cycles(40);
        write = cfg_post(1'b1, REG_SESSION + 16'(4 * session), 32'h0D, 32'h0, 32'h0, 1'b0);
        core_cycles(80);
        held = !cfg_done.exists(write);
        c = send(session, 0, c_data);
        wait_first_beats(c + 1);
        vd_hold = 1'b0;
        cfg_wait(write);
        drain();
        vd_mode = MODE_QUEUE;
        ev_mode = MODE_QUEUE;
        if (!held)
          fail($sformatf("round %0d: SESSION write acknowledged while segment %0d waited at the issue point, expected it held",
                         round, a));

        // the fillers and A allowed, and C on one side of the write
        if (vd_seen_q.size() != 18) fail($sformatf("round %0d: %0d verdicts, expected 18", round, vd_seen_q.size()));
        for (int k = 0; k < 16; k++)
          if (vd_seen_q[k].value != vd_word(1'b1, RSN_NONE, filler, 0, first + k))
            fail($sformatf("round %0d: filler verdict %s, expected allow", round, vd_text(vd_seen_q[k].value)));
        if (vd_seen_q[16].value != vd_word(1'b1, RSN_NONE, session, 0, a))
          fail($sformatf("round %0d: verdict of A %s, expected allow", round, vd_text(vd_seen_q[16].value)));
        verdicts_checked += 18;
        if (vd_seen_q[17].value == vd_word(1'b0, RSN_BLOCKED, session, 0, c) && ev_seen_q.size() == 0) begin
          blocked++;
        end else if (vd_seen_q[17].value == vd_word(1'b0, RSN_MALFORMED, session, 0, c) && ev_seen_q.size() == 1 &&
                     ev_seen_q[0].value == ev_word(RSN_MALFORMED, session, 0, 3, 29'h0, 21'h0)) begin
          malformed++;
          events_checked++;
        end else begin
          fail($sformatf("round %0d: verdict %s and %0d events for C, expected BLOCKED without an event or MALFORMED with one",
                         round, vd_text(vd_seen_q[17].value), ev_seen_q.size()));
        end

        // reopen at a message start
        cfg_write(REG_SESSION + 16'(4 * session), 32'h05 | SESSION_UNBLOCK0);
        next_seq[sd(session, 0)] = next_seq[sd(session, 0)] + 32'd1000;
        cfg_write(REG_SEQ + 16'(8 * session), next_seq[sd(session, 0)]);
      end
      $display("[%s] %s: SESSION write setting the blocked bit under traffic checked in 9 rounds, C blocked in %0d and malformed in %0d",
               now(), test_name, blocked, malformed);
    endtask

    // C5 of the pipeline model, cycle by cycle. A of a session-direction (two words) and B (one
    // word) right behind it, so that B chains to A, are queued one cycle later in each round
    // after a SEQ write of that session-direction starts to cross. A write that arrives while
    // B waits in the intake must wait for it: B is then parsed from A's end state, inside the
    // S7comm header, and the write cancels the write-backs of both. B parsed from a message
    // start would be malformed. C, a connection-management TPDU at the written position, must
    // start from a message start, which a write-back that landed after the write would spoil.
    // A write that arrives before a segment's check drops it with SEQUENCE.
    task automatic meet_seq_chained();
      int          session = 13;
      bytes_t      job = s7_read_job(16'h0D00, 1, 1, 0, 0, 4);
      bytes_t      next = cotp_filler(24);
      int          both = 0;
      int          only_a = 0;
      int          neither = 0;

      open_session(session, 1'b0, 1'b1, 32'd5000, 32'd6000);
      for (int round = 0; round < 24; round++) begin
        logic [31:0] written = 32'h8000_0000 + 32'(round) * 32'h1000;
        logic [31:0] old_seq = next_seq[sd(session, 0)];
        logic [31:0] allow_a;
        logic [31:0] allow_b;
        int          first;
        int          write;

        vd_mode = MODE_RECORD;
        vd_seen_q.delete();
        write = cfg_post(1'b1, REG_SEQ + 16'(8 * session), written, 32'h0, 32'h0, 1'b0);
        waiting_for = "SEQ write to start";
        while (!cfg_req_time.exists(write)) @(negedge clk_core);
        core_cycles(round);
        first = sent_segments;
        push_segment(session, 0, old_seq, slice(job, 0, 8));
        push_segment(session, 0, old_seq + 8, slice(job, 8, 4));
        cfg_wait(write);
        push_segment(session, 0, written, next);
        drain();
        vd_mode = MODE_QUEUE;

        // A and B on either side of the write, in order, and C always allowed
        if (vd_seen_q.size() != 3) fail($sformatf("%0d verdicts in round %0d, expected 3", vd_seen_q.size(), round));
        allow_a = vd_word(1'b1, RSN_NONE, session, 0, first);
        allow_b = vd_word(1'b1, RSN_NONE, session, 0, first + 1);
        if (vd_seen_q[0].value == allow_a && vd_seen_q[1].value == allow_b) both++;
        else if (vd_seen_q[0].value == allow_a && vd_seen_q[1].value == vd_word(1'b0, RSN_SEQUENCE, session, 0, first + 1)) only_a++;
        else if (vd_seen_q[0].value == vd_word(1'b0, RSN_SEQUENCE, session, 0, first) &&
                 vd_seen_q[1].value == vd_word(1'b0, RSN_SEQUENCE, session, 0, first + 1)) neither++;
        else fail($sformatf("round %0d: verdicts %s and %s for A and B, expected both allowed, or SEQUENCE from the write on",
                            round, vd_text(vd_seen_q[0].value), vd_text(vd_seen_q[1].value)));
        if (vd_seen_q[2].value != vd_word(1'b1, RSN_NONE, session, 0, first + 2))
          fail($sformatf("round %0d: verdict of C %s, expected allow from a message start", round, vd_text(vd_seen_q[2].value)));
        verdicts_checked += 3;
        next_seq[sd(session, 0)] = written + 32'(next.size());
      end
      if (both == 0 || neither == 0)
        fail($sformatf("bench: A and B passed the SEQ write in %0d rounds, only A in %0d, neither in %0d, expected the first and the last",
                       both, only_a, neither));
      $display("[%s] %s: SEQ write against two chained segments checked in 24 rounds: both before it in %0d, A alone in %0d, neither in %0d",
               now(), test_name, both, only_a, neither);
    endtask

    // Sixteen denials fill the event queue while ev_ready is low, and then one record carries
    // two events: an unsolicited response, and a bad TPKT version in the same word right after
    // it. Both events are lost in one cycle, and EVENTS_LOST must count two.
    task automatic meet_event_loss();
      bytes_t      broken = '{8'h04, 8'h00, 8'h00, 8'h07};
      bytes_t      pair = s7_setup_ack(16'h0E00);
      logic [31:0] start[NUM_COUNTERS];
      int          last;

      pair.push_back(8'h00);
      for (int n = 0; n < NUM_COUNTERS; n++) cfg_read(counter_addr(n), start[n]);
      for (int s = 100; s < 117; s++) open_session(s, 1'b0, 1'b1, 32'(1000 * s), 32'(1000 * s + 500));
      ev_block = 1'b1;
      for (int s = 100; s < 116; s++) begin
        send_denied(s, 0, broken, RSN_MALFORMED);
        ev_expect_q.push_back(ev_word(RSN_MALFORMED, s, 0, 3, 29'h0, 21'h0));
      end
      drain();
      last = send(116, 1, pair);
      expect_verdict(last, 1'b0, RSN_UNSOLICITED, 116, 1);
      drain();
      ev_block = 1'b0;
      drain();
      cfg_check(counter_addr(CNT_EVENTS_LOST), start[CNT_EVENTS_LOST] + 32'd2);
      cfg_check(counter_addr(CNT_UNSOLICITED), start[CNT_UNSOLICITED] + 32'd1);
      cfg_check(counter_addr(CNT_MALFORMED), start[CNT_MALFORMED] + 32'd17);
      cfg_check(counter_addr(CNT_DENIED), start[CNT_DENIED] + 32'd17);
      cfg_check(counter_addr(CNT_SEGMENTS), start[CNT_SEGMENTS] + 32'd17);
      $display("[%s] %s: two events lost in one cycle counted as two", now(), test_name);
    endtask

    // A stream that failed cannot be resumed, so after a SESSION write that clears its blocked
    // bit alone, every later segment of it must be denied as malformed, with one event each,
    // until SEQ is written. Each case fails the stream, clears the bit twice in the reopen
    // procedure without a SEQ write and sends a Write request each time, then writes SEQ as
    // well and sends it once more: it must then be inspected, and its item has no rule. The
    // S7comm protocol id and the OPC UA type id fail the walk, and the TPKT version and the
    // OPC UA message type fail the framer.
    task automatic meet_failed_reopen();
      string       names[6] = '{"S7comm protocol id, default deny", "S7comm protocol id, default allow",
                                "OPC UA message type, default deny", "OPC UA message type, default allow",
                                "TPKT version, default allow", "OPC UA type id namespace, default deny"};
      bit          opcua[6] = '{1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1};
      bit          allow[6] = '{1'b0, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0};
      int          sessions[6] = '{10, 14, 15, 16, 17, 18};
      bytes_t      s7_bad = '{8'h31, 8'h01, 8'h00, 8'h00, 8'h00, 8'h03, 8'h00, 8'h08, 8'h00, 8'h00,
                              8'hF0, 8'h00, 8'h00, 8'h01, 8'h00, 8'h01, 8'h03, 8'hC0};
      bytes_t      s7_item = '{8'h05, 8'h01, 8'h12, 8'h0A, 8'h10, 8'h02, 8'h00, 8'h02, 8'h00, 8'h63,
                               8'h84, 8'h00, 8'h00, 8'h00};
      bytes_t      s7_data = '{8'h01, 8'h02};
      bytes_t      node = '{8'h02, 8'h03, 8'h00, 8'h4D, 8'h00, 8'h00, 8'h00};
      bytes_t      ua_head = '{"M", "S", "G", "F"};
      bytes_t      ua_bad_type = '{"M", "S", "X", "F"};
      bytes_t      ua_bad_id = '{8'h01, 8'h01, 8'hA1, 8'h02};
      bytes_t      setup;
      bytes_t      bad;
      bytes_t      request;
      logic [28:0] node_key = 29'h141D_0023;
      logic [31:0] bits;
      logic [31:0] blocked;
      logic [63:0] malformed;
      logic [63:0] item;
      logic [31:0] value;
      int          session;
      int          segment;
      int          misses = 0;

      for (int k = 0; k < 6; k++) begin
        session = sessions[k];
        bits = {29'd0, allow[k], opcua[k], 1'b1};
        blocked = bits | 32'h8;
        malformed = ev_word(RSN_MALFORMED, session, 0, 3, 29'h0, 21'h0);

        // build the failing segment and the request
        case (k)
          0, 1: bad = tpkt(s7_bad);
          2, 3: bad = {ua_bad_type, le32(32'd32), le32(32'd7), le32(32'd1), le32(32'd1), le32(32'h31)};
          4: begin
            setup = s7_setup_job(16'h1100);
            bad = {'{8'h04}, slice(setup, 1, setup.size() - 1)};
          end
          default: begin
            bad = {ua_head, le32(32'd48), le32(32'd7), le32(32'd1), le32(32'd1), le32(32'h31), ua_bad_id};
            while (bad.size() < 48) bad.push_back(8'h00);
          end
        endcase
        if (opcua[k]) begin
          request = ua_write_int32(32'h32, node);
          item = ev_word(RSN_NO_RULE, session, 0, 1, node_key, 21'd13);
        end else begin
          request = tpkt(s7_pdu(8'h01, 16'h0005, s7_item, s7_data));
          item = ev_word(RSN_NO_RULE, session, 0, 1, s7_key(99), 21'd0);
        end

        // fail the stream
        open_session(session, opcua[k], allow[k], 32'd100, 32'd200);
        vd_mode = MODE_RECORD;
        ev_mode = MODE_RECORD;
        vd_seen_q.delete();
        ev_seen_q.delete();
        segment = send(session, 0, bad);
        drain();
        cfg_read(REG_SESSION + 16'(4 * session), value);
        misses += reopen_misses({names[k], ", failing segment"}, vd_word(1'b0, RSN_MALFORMED, session, 0, segment),
                                malformed, blocked, value);

        // clear the blocked bit alone, twice
        for (int round = 0; round < 2; round++) begin
          reopen_session(session, bits, 1'b0, 32'd0);
          segment = send(session, 0, request);
          drain();
          cfg_read(REG_SESSION + 16'(4 * session), value);
          misses += reopen_misses($sformatf("%s, request %0d after a reopen without SEQ", names[k], round + 1),
                                  vd_word(1'b0, RSN_MALFORMED, session, 0, segment), malformed, blocked, value);
        end

        // reopen with SEQ, from a message start
        reopen_session(session, bits, 1'b1, 32'h0001_0000);
        next_seq[sd(session, 0)] = 32'h0001_0000;
        segment = send(session, 0, request);
        drain();
        cfg_read(REG_SESSION + 16'(4 * session), value);
        misses += reopen_misses({names[k], ", request after a reopen with SEQ"},
                                vd_word(1'b0, RSN_NO_RULE, session, 0, segment), item, blocked, value);
        vd_mode = MODE_QUEUE;
        ev_mode = MODE_QUEUE;
      end

      // A segment right behind the failing one is in flight when the block lands, so it is
      // dropped as blocked and reports no event of its own.
      open_session(19, 1'b0, 1'b0, 32'd100, 32'd200);
      open_session(8, 1'b1, 1'b1, 32'd100, 32'd200);
      send_denied(19, 0, tpkt(s7_bad), RSN_MALFORMED);
      send_denied(19, 0, tpkt(s7_pdu(8'h01, 16'h0005, s7_item, s7_data)), RSN_BLOCKED);
      send_denied(8, 0, {ua_bad_type, le32(32'd32), le32(32'd7), le32(32'd1), le32(32'd1), le32(32'h31)}, RSN_MALFORMED);
      send_denied(8, 0, ua_write_int32(32'h32, node), RSN_BLOCKED);
      ev_expect_q.push_back(ev_word(RSN_MALFORMED, 19, 0, 3, 29'h0, 21'h0));
      ev_expect_q.push_back(ev_word(RSN_MALFORMED, 8, 0, 3, 29'h0, 21'h0));
      drain();
      cfg_check(REG_SESSION + 16'(4 * 19), 32'h9);
      cfg_check(REG_SESSION + 16'(4 * 8), 32'hF);

      if (misses > 0)
        fail($sformatf("%0d misses in the reopen of failed streams without a SEQ write (see the MISS lines)", misses));
      else
        $display("[%s] %s: reopen of failed streams with and without a SEQ write checked in 6 cases", now(), test_name);
    endtask

    // pause and drain, clear the blocked bits of a session, and with_seq also write SEQ of direction 0
    task automatic reopen_session(int session, logic [31:0] bits, bit with_seq, logic [31:0] seq);
      logic [31:0] value = 0;
      cfg_write(REG_CONTROL, 32'h1);
      waiting_for = "STATUS.drained";
      for (int tries = 0; tries < 50 && !value[1]; tries++) cfg_read(REG_STATUS, value);
      if (!value[1]) fail($sformatf("STATUS %h, expected drained set with pause and no traffic", value));
      if (with_seq) cfg_write(REG_SEQ + 16'(8 * session), seq);
      cfg_write(REG_SESSION + 16'(4 * session), bits | SESSION_UNBLOCK0 | SESSION_UNBLOCK1);
      cfg_write(REG_CONTROL, 32'h0);
    endtask

    // compare the verdict, the events and SESSION after one segment, and return the misses
    function automatic int reopen_misses(string label, logic [31:0] wanted_vd, logic [63:0] wanted_ev,
                                         logic [31:0] wanted_session, logic [31:0] session_read);
      int    misses = 0;
      string got;

      if (vd_seen_q.size() != 1 || vd_seen_q[0].value != wanted_vd) begin
        got = vd_seen_q.size() == 1 ? vd_text(vd_seen_q[0].value) : $sformatf("%0d verdicts", vd_seen_q.size());
        $display("[%s] %s: MISS %s: expected verdict %s, got %s", now(), test_name, label, vd_text(wanted_vd), got);
        misses++;
      end
      if (ev_seen_q.size() != 1 || ev_seen_q[0].value != wanted_ev) begin
        got = ev_seen_q.size() == 1 ? ev_text(ev_seen_q[0].value) : $sformatf("%0d events", ev_seen_q.size());
        $display("[%s] %s: MISS %s: expected one event %s, got %s", now(), test_name, label, ev_text(wanted_ev), got);
        misses++;
      end
      if (session_read != wanted_session) begin
        $display("[%s] %s: MISS %s: expected SESSION %h, got %h", now(), test_name, label, wanted_session, session_read);
        misses++;
      end
      verdicts_checked += vd_seen_q.size();
      events_checked += ev_seen_q.size();
      vd_seen_q.delete();
      ev_seen_q.delete();
      return misses;
    endfunction

    // run: the orders of C1 and C2 against the message model's rule
    task automatic test_epoch();
      int misses;
      start_up();
      meet_blocked_in_flight(1'b1, misses);
      if (misses > 0)
        fail($sformatf("%0d of 2 cases of the message model miss its rule (see the MISS lines)", misses));
    endtask

    // run: Write requests whose ByteString value has 2^24 - 1 bytes, the longest that the
    // interface specification supports, and 2^24 bytes, each sent whole in a C and an F chunk,
    // as no chunk may reach 2^24 bytes. The first must be allowed, and the second is malformed
    // at its end. About 8.4 million cycles, so the run is left out of the twelve.
    task automatic test_limit();
      logic [9:0]  place;
      longint      lengths[2] = '{(64'd1 << 24) - 1, 64'd1 << 24};
      bytes_t      node = '{8'h02, 8'h02, 8'h00, 8'hE9, 8'h03, 8'h00, 8'h00};
      int          misses = 0;

      start_up();
      open_session(3, 1'b1, 1'b0, 32'd3000, 32'd7000);
      insert_rule(rule_word(1'b0, 1'b1, 1'b0, 29'h1DA6CF3B, 0, 0, 1023), place);
      for (int m = 0; m < 2; m++) begin
        logic [31:0] request_id = 32'h5100 + 32'(m);
        bytes_t      head = '{8'h01, 8'h00, 8'hA1, 8'h02};
        bytes_t      header_c;
        bytes_t      header_f;
        longint      body;
        longint      first;
        longint      total;
        logic [31:0] wanted;
        logic [31:0] got;
        int          last;

        // message head up to the ByteString's length, as ua_write_bytes builds it
        head = {head, '{8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'hD9, 8'h01}};
        head = {head, le32(32'd1), le32(32'd0), le32(32'hFFFF_FFFF), le32(32'd10000)};
        head = {head, '{8'h00, 8'h00, 8'h01}, le32(32'd0), le32(32'd1), node, le32(32'd13), le32(32'hFFFF_FFFF)};
        head = {head, '{8'h01, 8'h0F}, le32(32'(lengths[m]))};
        body = longint'(head.size()) + lengths[m];
        first = body / 2;
        total = body + 48;
        header_c = {'{"M", "S", "G", "C"}, le32(32'(24 + first)), le32(32'd7), le32(32'd1), le32(32'd1), le32(request_id)};
        header_f = {'{"M", "S", "G", "F"}, le32(32'(24 + body - first)), le32(32'd7), le32(32'd1), le32(32'd2),
                      le32(request_id)};

        // stream it in segments of 1,460 bytes
        vd_mode = MODE_RECORD;
        ev_mode = MODE_RECORD;
        vd_seen_q.delete();
        ev_seen_q.delete();
        for (longint at = 0; at < total; at += 1460) begin
          bytes_t part;
          for (longint k = at; k < at + 1460 && k < total; k++) begin
            longint     b = k < 24 + first ? k - 24 : k - 48;
            int         index;
            logic [7:0] value;
            if (k < 24) begin
              index = int'(k);
              value = header_c[index];
            end else if (k >= 24 + first && k < 48 + first) begin
              index = int'(k - 24 - first);
              value = header_f[index];
            end else if (b < head.size()) begin
              index = int'(b);
              value = head[index];
            end else begin
              value = 8'((b - head.size()) * 5);
            end
            part.push_back(value);
          end
          last = send(3, 0, part);
          waiting_for = "intake to take the long message";
          while (beat_q.size() > 64) @(negedge clk_core);
        end
        drain();
        vd_mode = MODE_QUEUE;
        ev_mode = MODE_QUEUE;

        // every segment but the last is allowed, and the last as the specification says
        got = vd_seen_q[vd_seen_q.size() - 1].value;
        wanted = m == 0 ? vd_word(1'b1, RSN_NONE, 3, 0, last) : vd_word(1'b0, RSN_MALFORMED, 3, 0, last);
        for (int i = 0; i < vd_seen_q.size() - 1; i++)
          if (vd_seen_q[i].value[31] !== 1'b1)
            fail($sformatf("ByteString of %0d bytes: verdict %s before the last segment, expected allow", lengths[m],
                           vd_text(vd_seen_q[i].value)));
        verdicts_checked += vd_seen_q.size();
        events_checked += ev_seen_q.size();
        if (got != wanted) begin
          misses++;
          $display("[%s] %s: MISS ByteString of %0d bytes: expected %s, got %s", now(), test_name, lengths[m],
                   vd_text(wanted), vd_text(got));
        end else begin
          $display("[%s] %s: ByteString of %0d bytes checked, %s", now(), test_name, lengths[m], vd_text(got));
        end

        // answer an allowed request, or reopen the blocked direction
        if (got[31]) send_allowed(3, 1, ua_write_response(request_id));
        else open_session(3, 1'b1, 1'b0, next_seq[sd(3, 0)], next_seq[sd(3, 1)]);
        drain();
      end
      if (misses > 0) fail($sformatf("%0d of 2 ByteStrings at the limit of 2^24 miss the interface specification", misses));
    endtask

    // Stream one request of session 3 whose body is head followed by units copies of unit,
    // in chunks of at most 8 MiB of body and segments of 1,460 bytes. An 8-byte segment of
    // session 4 follows each one, so that every segment of session 3 starts from the saved
    // state. last is the index of the request's last segment.
    task automatic send_counted(logic [31:0] request_id, bytes_t head, bytes_t unit, longint units, output int last);
      longint body = longint'(head.size()) + longint'(unit.size()) * units;
      longint chunk = 64'd1 << 23;
      longint head_size = longint'(head.size());
      longint unit_size = longint'(unit.size());
      bytes_t header;
      bytes_t part;

      for (longint start = 0; start < body; start += chunk) begin
        longint     size = body - start < chunk ? body - start : chunk;
        logic [7:0] kind = start + size == body ? "F" : "C";
        header = {'{"M", "S", "G", kind}, le32(32'(24 + size)), le32(32'd7), le32(32'd1), le32(32'(start / chunk + 1)),
                  le32(request_id)};
        for (longint k = -24; k < size; k++) begin
          longint b = start + k;
          int     index;
          if (k < 0) begin
            index = int'(k + 24);
            part.push_back(header[index]);
          end else if (b < head_size) begin
            index = int'(b);
            part.push_back(head[index]);
          end else begin
            index = int'((b - head_size) % unit_size);
            part.push_back(unit[index]);
          end
          if (part.size() == 1460 || b + 1 == body) begin
            last = send(3, 0, part);
            void'(send(4, 0, cotp_filler(8)));
            part.delete();
            waiting_for = "intake to take the long message";
            while (beat_q.size() > 64) @(negedge clk_core);
          end
        end
      end
    endtask

    // run: counts at the limit of 2^24 in messages sent whole, with their outcome from the
    // interface specification. Call arguments and LocalizedText array elements of one byte
    // each, and CallMethodRequests of eight bytes, at 2^24 - 1 items each, must be allowed,
    // and 2^24 call arguments are malformed at the end. Arrays of a fixed-size type and
    // array dimensions of 2^24 bytes or more but fewer than 2^24 elements must be allowed.
    // About 55 million cycles, so the run is left out of the twelve.
    task automatic test_counts();
      typedef struct {
        string  name;
        bit     call;
        bytes_t value;
        bytes_t unit;
        longint units;
        bit     allowed;
      } counted_t;

      logic [9:0] place;
      longint     most = (64'd1 << 24) - 1;
      bytes_t     header = '{8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'hD9, 8'h01};
      bytes_t     node = '{8'h02, 8'h02, 8'h00, 8'hE9, 8'h03, 8'h00, 8'h00};
      bytes_t     method = '{8'h00, 8'h55, 8'h00, 8'h56};
      counted_t   runs[6];
      int         misses = 0;

      // request header, as ua_write_bytes builds it
      header = {header, le32(32'd1), le32(32'd0), le32(32'hFFFF_FFFF), le32(32'd10000), '{8'h00, 8'h00, 8'h01},
                le32(32'd0)};

      // the count kinds, each after the request header of a Write of one WriteValue or a Call
      runs[0] = '{"call arguments", 1'b1, {le32(32'd1), method, le32(32'(most))}, '{8'h00}, most, 1'b1};
      runs[1] = '{"call arguments", 1'b1, {le32(32'd1), method, le32(32'(most + 1))}, '{8'h00}, most + 1, 1'b0};
      runs[2] = '{"LocalizedText array elements", 1'b0, {'{8'h01, 8'h95}, le32(32'(most))}, '{8'h00}, most, 1'b1};
      runs[3] = '{"Int16 array elements", 1'b0, {'{8'h01, 8'h84}, le32(32'h0080_0000)}, '{8'h34, 8'h12},
                  64'h0080_0000, 1'b1};
      runs[4] = '{"array dimensions", 1'b0, {'{8'h01, 8'hC3}, le32(32'd0), le32(32'h0040_0400)},
                  '{8'h01, 8'h00, 8'h00, 8'h00}, 64'h0040_0400, 1'b1};
      runs[5] = '{"CallMethodRequests", 1'b1, le32(32'(most)), {method, le32(32'd0)}, most, 1'b1};

      start_up();
      open_session(3, 1'b1, 1'b0, 32'd3000, 32'd7000);
      open_session(4, 1'b0, 1'b1, 32'd4000, 32'd8000);
      insert_rule(rule_word(1'b0, 1'b1, 1'b0, 29'h1DA6CF3B, 0, 0, 1023), place);
      insert_rule(rule_word(1'b0, 1'b0, 1'b1, 29'h19CEB096, 0, 0, 1023), place);
      foreach (runs[m]) begin
        logic [31:0] request_id = 32'h5200 + 32'(m);
        bytes_t      head;
        logic [31:0] wanted;
        logic [31:0] got;
        int          last;
        int          at;
        longint      started = cycle;

        // service, request header and the count
        if (runs[m].call) head = {'{8'h01, 8'h00, 8'hC8, 8'h02}, header, runs[m].value};
        else head = {'{8'h01, 8'h00, 8'hA1, 8'h02}, header, le32(32'd1), node, le32(32'd13), le32(32'hFFFF_FFFF),
                     runs[m].value};
        $display("[%s] %s: %s, %0d of them, sending", now(), test_name, runs[m].name, runs[m].units);

        vd_mode = MODE_RECORD;
        ev_mode = MODE_RECORD;
        vd_seen_q.delete();
        ev_seen_q.delete();
        send_counted(request_id, head, runs[m].unit, runs[m].units, last);
        drain();
        vd_mode = MODE_QUEUE;
        ev_mode = MODE_QUEUE;

        // every segment but the request's last is allowed, and that one as the specification says
        // The index wraps at 2^16 segments, so the last verdict of session 3 is found by its place.
        wanted = runs[m].allowed ? vd_word(1'b1, RSN_NONE, 3, 0, last) : vd_word(1'b0, RSN_MALFORMED, 3, 0, last);
        at = -1;
        foreach (vd_seen_q[i]) if (vd_seen_q[i].value[26:20] == 7'd3) at = i;
        got = at < 0 ? '0 : vd_seen_q[at].value;
        foreach (vd_seen_q[i])
          if (i != at && vd_seen_q[i].value[31] !== 1'b1)
            fail($sformatf("%s: verdict %s before the last segment, expected allow", runs[m].name,
                           vd_text(vd_seen_q[i].value)));
        verdicts_checked += vd_seen_q.size();
        events_checked += ev_seen_q.size();
        if (got != wanted) begin
          misses++;
          $display("[%s] %s: MISS %s, %0d of them: expected %s, got %s", now(), test_name, runs[m].name,
                   runs[m].units, vd_text(wanted), vd_text(got));
        end else begin
          $display("[%s] %s: %s, %0d of them, checked in %0d cycles, %s", now(), test_name, runs[m].name,
                   runs[m].units, cycle - started, vd_text(got));
        end

        // answer an allowed request, or reopen the blocked direction
        if (got[31]) send_allowed(3, 1, ua_write_response(request_id));
        else open_session(3, 1'b1, 1'b0, next_seq[sd(3, 0)], next_seq[sd(3, 1)]);
        drain();
      end
      if (misses > 0) fail($sformatf("%0d of 6 counts at the limit of 2^24 miss the interface specification", misses));
    endtask

  endclass

  Sequencer sequencer;

  // run

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "s7";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("gaps=%d", gaps_pct)) gaps_pct = 0;
    if (!$value$plusargs("vd_stall=%d", vd_stall_pct)) vd_stall_pct = 0;
    if (!$value$plusargs("ev_stall=%d", ev_stall_pct)) ev_stall_pct = 0;
    if (!$value$plusargs("ev_hold=%d", ev_hold_cycles)) ev_hold_cycles = 0;
    if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases";
    if (!$value$plusargs("spacing=%d", spacing)) spacing = 0;
    if (!$value$plusargs("saturate_from=%d", saturate_from)) saturate_from = -1;
    if (!$value$plusargs("latency_limit=%d", latency_limit)) latency_limit = 12;
    void'($value$plusargs("max_cycles=%d", max_cycles));
    verbose = $test$plusargs("verbose");
    rng_state = 32'(seed) * 32'h9E37_79B1 + 32'h7F4A_7C15;
    if (rng_state == 0) rng_state = 1;
    workload = test_name == "workload";
    sequencer = new;
    foreach (next_seq[i]) next_seq[i] = 32'd0;
    $display("dpi_tb: test %s, seed %0d, core period %0.3f ns, gaps %0d%%, spacing %0d, vd stall %0d%%, ev stall %0d%%, ev hold %0d",
             test_name, seed, period_ns, gaps_pct, spacing, vd_stall_pct, ev_stall_pct, ev_hold_cycles);

    case (test_name)
      "reset_core": sequencer.test_reset_core();
      "reset_cfg":  sequencer.test_reset_cfg();
      "race":       sequencer.test_race();
      "epoch":      sequencer.test_epoch();
      "limit":      sequencer.test_limit();
      "counts":     sequencer.test_counts();
      default: begin
        sequencer.start_up(1'b0);
        sequencer.run_case(test_name);
      end
    endcase

    sequencer.drain();
    if (vd_expect_q.size() != 0)
      fail($sformatf("%0d verdicts missing, expected next %s", vd_expect_q.size(), vd_text(vd_expect_q[0].value)));
    if (ev_expect_q.size() != 0)
      fail($sformatf("%0d events missing, expected next %s", ev_expect_q.size(), ev_text(ev_expect_q[0])));
    while (cfg_busy || cfg_q.size() != 0) @(negedge clk_core);

    $display("[%s] %s: %0d segments sent, %0d verdicts checked, %0d events checked, %0d cycles", now(), test_name,
             segments_total, verdicts_checked, events_checked, cycle);
    // latency of every run, against the limit for a segment with nothing queued
    if (latency_samples > 0) begin
      $display("[%s] %s: verdict latency %0d cycles over %0d segments with nothing queued, %0d over all that found vd_valid low",
               now(), test_name, latency_max, latency_samples, latency_free_max);
      $display("FIGURE verdict_latency_cycles %0d", latency_max);
      if (latency_max > latency_limit)
        fail($sformatf("verdict latency %0d cycles with nothing queued, expected at most %0d", latency_max, latency_limit));
    end
    if (workload) begin
      $display("[%s] %s: in_tready fell for at most %0d consecutive cycles while in_tvalid was high", now(), test_name,
               refused_max);
      $display("FIGURE decoder_stall_cycles %0d", stall_cycles);
      $display("FIGURE decoder_gap_cycles %0d", saturate_from >= 0 ? refused_max : gap_max);
    end
    if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule

