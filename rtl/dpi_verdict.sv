// Verdicts and events

module dpi_verdict
  import dpi_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    check_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  rec_t                    check_rec,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                    item_deny,
  input  logic [3:0]              item_reason,
  input  logic                    trk_full,
  input  logic                    trk_unsolicited,
  output logic                    insert_ok,

  output logic [7:0]              look_sd,
  input  logic                    look_blocked,
  output logic                    block_valid,
  output logic [7:0]              block_sd,

  output logic                    vd_valid,
  input  logic                    vd_ready,
  output logic [31:0]             vd_data,

  output logic                    ev_valid,
  input  logic                    ev_ready,
  output logic [63:0]             ev_data,

  output logic [4:0]              vd_free,
  output logic                    seg_done,
  output logic [NUM_COUNTERS-1:0] cnt_inc
);

  // Both queues hold 15 words behind their output register, 16 in all.
  // Their pointers are one-hot to keep the wide read multiplexers shallow.
  localparam int DEPTH = 15;
  localparam logic [DEPTH-1:0] FIRST = DEPTH'(1);

  // Record register. The policy shows each record a cycle ahead of its
  // rule result, so the record is registered here with its class and
  // flags decoded, and the blocked bit is looked up meanwhile.
  /* verilator lint_off UNUSEDSIGNAL */
  rec_t       in_rec;
  /* verilator lint_on UNUSEDSIGNAL */
  logic       in_valid;
  logic       inspect;
  logic       in_seq;
  logic       in_blocked;
  logic       in_closed;
  logic       active_item;
  logic       active_request;
  logic       active_response;
  logic       active_deny;
  logic       in_end;

  always_ff @(posedge clk) begin
    in_rec <= check_rec;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid        <= 1'b0;
      inspect         <= 1'b0;
      in_seq          <= 1'b0;
      in_blocked      <= 1'b0;
      in_closed       <= 1'b0;
      active_item     <= 1'b0;
      active_request  <= 1'b0;
      active_response <= 1'b0;
      active_deny     <= 1'b0;
      in_end          <= 1'b0;
    end else begin
      in_valid        <= check_valid;
      inspect         <= check_rec.seg.cls == CLS_INSPECT;
      in_seq          <= check_rec.seg.cls == CLS_SEQ;
      in_blocked      <= check_rec.seg.cls == CLS_BLOCKED;
      in_closed       <= check_rec.seg.cls == CLS_CLOSED;
      active_item     <= check_valid & (check_rec.seg.cls == CLS_INSPECT) & check_rec.item;
      active_request  <= check_valid & (check_rec.seg.cls == CLS_INSPECT) & check_rec.request;
      active_response <= check_valid & (check_rec.seg.cls == CLS_INSPECT) & check_rec.response;
      active_deny     <= check_valid & (check_rec.seg.cls == CLS_INSPECT) & check_rec.deny;
      in_end          <= check_valid & check_rec.seg_end;
    end
  end

  logic [7:0] sd;
  logic       sd_blocked;

  assign sd = {in_rec.seg.session, in_rec.seg.dir};

  // The intake registers the blocked bit of look_sd, the session-direction
  // of the next record. A block made by this record reaches the intake's
  // table too late for that look-up, so it is compared here.
  logic block_again;

  assign look_sd = {check_rec.seg.session, check_rec.seg.dir};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_again <= 1'b0;
    end else begin
      block_again <= block_valid & (block_sd == look_sd);
    end
  end

  assign sd_blocked = look_blocked | block_again;

  // Denials in stream order: the item, or the request or response that
  // ends the message, then the parser's own denial, after which nothing
  // more of the session-direction is parsed.
  logic       seg_denied;
  logic       parser_deny;
  logic       policy_deny;
  logic       full_deny;
  logic       unsolicited_deny;
  logic       first_deny;
  logic [3:0] first_reason;
  logic       record_deny;
  logic [3:0] record_reason;

  logic full_hit;
  logic unsolicited_hit;

  assign parser_deny = active_deny;
  assign policy_deny = active_item & item_deny;
  assign full_hit = active_request & trk_full;
  assign unsolicited_hit = active_response & trk_unsolicited;
  assign full_deny = active_request & trk_full & !seg_denied & !policy_deny;
  assign unsolicited_deny = active_response & trk_unsolicited & !seg_denied & !policy_deny;
  assign first_deny = policy_deny | ((full_hit | unsolicited_hit) & !seg_denied);
  assign record_deny = first_deny | parser_deny;

  always_comb begin
    if (policy_deny) begin
      first_reason = item_reason;
    end else if (full_hit) begin
      first_reason = RSN_STORE_FULL;
    end else begin
      first_reason = RSN_UNSOLICITED;
    end
  end

  assign record_reason = first_deny ? first_reason : in_rec.reason;

  // first denial of the current segment
  logic [3:0] seg_reason;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_denied <= 1'b0;
      seg_reason <= RSN_NONE;
    end else if (in_valid) begin
      if (in_rec.seg_end) begin
        seg_denied <= 1'b0;
        seg_reason <= RSN_NONE;
      end else if (record_deny && !seg_denied) begin
        seg_denied <= 1'b1;
        seg_reason <= record_reason;
      end
    end
  end

  // Tracker commit, written out flat because it reaches the tracker's last
  // stage. A parser denial in the same record comes later in the stream,
  // so it does not stop the commit.
  assign insert_ok = (active_request | active_response) & !sd_blocked & !seg_denied & !policy_deny
                   & !(active_request & trk_full) & !(active_response & trk_unsolicited);

  // verdict of the segment ending in this record
  logic        verdict_push;
  logic        verdict_denied;
  logic [3:0]  verdict_reason;
  logic [27:0] verdict_word;

  assign verdict_push = in_end;
  assign verdict_denied = inspect & !sd_blocked & (seg_denied | record_deny);

  // The reason is settled by flops alone unless the segment is inspected
  // and neither blocked nor denied before, and only then do the late rule
  // and tracker results choose it.
  logic       settled;
  logic [3:0] settled_reason;
  logic       open_deny;
  logic [3:0] open_reason;

  assign settled = !inspect | sd_blocked | seg_denied;
  assign open_deny = policy_deny | full_hit | unsolicited_hit | parser_deny;

  always_comb begin
    if (in_seq) begin
      settled_reason = RSN_SEQUENCE;
    end else if (in_blocked) begin
      settled_reason = RSN_BLOCKED;
    end else if (in_closed) begin
      settled_reason = RSN_CLOSED;
    end else if (sd_blocked) begin
      settled_reason = RSN_BLOCKED;
    end else begin
      settled_reason = seg_reason;
    end

    if (policy_deny) begin
      open_reason = item_reason;
    end else if (full_hit) begin
      open_reason = RSN_STORE_FULL;
    end else if (unsolicited_hit) begin
      open_reason = RSN_UNSOLICITED;
    end else if (parser_deny) begin
      open_reason = in_rec.reason;
    end else begin
      open_reason = RSN_NONE;
    end
  end

  assign verdict_reason = settled ? settled_reason : open_reason;

  // allowed flag of the verdict word, found without its reason
  logic verdict_allowed;

  assign verdict_allowed = !settled & !open_deny;

  assign verdict_word = {verdict_reason, sd, in_rec.seg.index};

  assign seg_done = verdict_push;

  // The block leaves out the blocked bit, because setting a bit that is
  // already set changes nothing.
  assign block_valid = verdict_push & inspect & (seg_denied | record_deny);
  assign block_sd = sd;

  // verdict queue storage
  logic [27:0]      vd_store [DEPTH];
  logic [DEPTH-1:0] vd_write;
  logic [DEPTH-1:0] vd_read;
  logic [27:0]      vd_head;
  logic [3:0]       vd_count;
  logic             vd_store_empty;
  logic             vd_take;

  // Each word is written whenever a verdict arrives at the write pointer.
  // The pointer only advances when the word is kept, so the write enable
  // does not depend on vd_ready.
  for (genvar i = 0; i < DEPTH; i++) begin : g_vd_store
    logic        load;
    logic        gated_clk;
    logic [27:0] word;

    assign load = verdict_push & vd_write[i];

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      word <= verdict_word;
    end

    assign vd_store[i] = word;
  end

  assign vd_store_empty = vd_count == 4'd0;
  assign vd_take = !vd_valid | vd_ready;

  // Pointers and count for both values of vd_ready, which arrives late
  // and selects last.
  logic [DEPTH-1:0] vd_write_turn;
  logic [DEPTH-1:0] vd_read_turn;
  logic [3:0]       vd_count_keep;
  logic [3:0]       vd_count_pop;

  assign vd_write_turn = verdict_push ? {vd_write[DEPTH-2:0], vd_write[DEPTH-1]} : vd_write;
  assign vd_read_turn  = {vd_read[DEPTH-2:0], vd_read[DEPTH-1]};
  assign vd_count_keep = vd_count + 4'(verdict_push);
  assign vd_count_pop  = vd_count_keep - 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vd_write <= FIRST;
      vd_read <= FIRST;
      vd_count <= '0;
    end else if (vd_store_empty) begin
      vd_write <= vd_take ? vd_write : vd_write_turn;
      vd_count <= vd_take ? vd_count : vd_count_keep;
    end else begin
      vd_write <= vd_write_turn;
      vd_read <= vd_take ? vd_read_turn : vd_read;
      vd_count <= vd_take ? vd_count_pop : vd_count_keep;
    end
  end

  // Free entries, queue and output register together. There is no full
  // check on a verdict: the intake starts a segment only while vd_free
  // exceeds its segments in flight, so every verdict finds an entry.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vd_free <= 5'd16;
    end else begin
      vd_free <= vd_ready ? (vd_free - 5'(verdict_push) + 5'(vd_valid)) : (vd_free - 5'(verdict_push));
    end
  end

  // verdict output register, fed from the queue head or straight from the record
  logic [27:0] vd_next_word;
  logic        vd_next_valid;
  logic [31:0] vd_next_data;

  always_comb begin
    vd_head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (vd_read[i]) begin
        vd_head = vd_head | vd_store[i];
      end
    end
  end

  logic vd_next_allowed;

  assign vd_next_word = vd_store_empty ? verdict_word : vd_head;
  assign vd_next_allowed = vd_store_empty ? verdict_allowed : (vd_head[27:24] == RSN_NONE);
  assign vd_next_valid = !vd_store_empty | verdict_push;
  assign vd_next_data = vd_next_valid
                      ? {vd_next_allowed, vd_next_word[27:16], 3'b000, vd_next_word[15:0]}
                      : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vd_valid <= 1'b0;
    end else begin
      vd_valid <= vd_ready ? vd_next_valid : (vd_valid | vd_next_valid);
    end
  end

  // The data register loads through a clock gate, so the late vd_ready
  // drives one enable instead of 32 multiplexers.
  logic vd_clk;

  clock_gate u_vd_gate (
    .clk         (clk),
    .enable      (vd_take),
    .test_enable (scan_en),
    .gated_clk   (vd_clk)
  );

  always_ff @(posedge vd_clk or negedge rst_n) begin
    if (!rst_n) begin
      vd_data <= '0;
    end else begin
      vd_data <= vd_next_data;
    end
  end

  // events of this record, at most two
  logic        report_first;
  logic        report_parser;
  logic [1:0]  first_kind;
  logic [28:0] first_key;
  logic [20:0] first_offset;
  logic [63:0] first_word;
  logic [63:0] parser_word;

  assign report_first = first_deny & !sd_blocked;
  assign report_parser = parser_deny & !sd_blocked;

  always_comb begin
    if (policy_deny) begin
      first_kind = in_rec.kind;
      first_key = in_rec.key;
      first_offset = in_rec.offset;
    end else begin
      first_kind = KIND_OTHER;
      first_key = in_rec.reference[28:0];
      first_offset = '0;
    end
  end

  assign first_word = {first_reason, sd, first_kind, first_key, first_offset};
  assign parser_word = {in_rec.reason, sd, KIND_OTHER, 29'd0, 21'd0};

  // The entry at the write pointer takes the first event if there is one,
  // any other entry the parser's. The choice needs neither the blocked bit
  // nor the room, which only gate the clocks.
  logic [63:0] lead_word;

  assign lead_word = first_deny ? first_word : parser_word;

  // event queue storage
  logic [63:0]      ev_store [DEPTH];
  logic [DEPTH-1:0] ev_write;
  logic [DEPTH-1:0] ev_write_next;
  logic [DEPTH-1:0] ev_read;
  logic [63:0]      ev_head;
  logic [3:0]       ev_count;
  logic             room_one;
  logic             room_two;
  logic             fit_first;
  logic             fit_parser;
  logic [1:0]       fit_pushes;
  logic             push_first;
  logic             push_parser;
  logic             ev_store_empty;
  logic             ev_take;

  // Room is judged from the count at the start of the cycle, so a transfer
  // in the same cycle does not make room. The pushes are found as if the
  // session-direction were not blocked, and the blocked bit, which comes
  // last, only cancels them.
  assign room_one = ev_count != 4'(DEPTH);
  assign room_two = ev_count < 4'(DEPTH - 1);
  assign fit_first = first_deny & room_one;
  assign fit_parser = parser_deny & (fit_first ? room_two : room_one);
  assign fit_pushes = 2'(fit_first) + 2'(fit_parser);
  assign push_first = fit_first & !sd_blocked;
  assign push_parser = fit_parser & !sd_blocked;
  assign ev_write_next = {ev_write[DEPTH-2:0], ev_write[DEPTH-1]};

  // pointer and count after the pushes, with and without a first event
  logic [DEPTH-1:0] write_first;
  logic [DEPTH-1:0] write_parser;
  logic [3:0]       count_first;
  logic [3:0]       count_parser;

  always_comb begin
    write_first  = ev_write;
    write_parser = ev_write;
    count_first  = ev_count + 4'(room_one) + 4'(parser_deny & room_two);
    count_parser = ev_count + 4'(parser_deny & room_one);
    if (room_one) begin
      write_first = ev_write_next;
    end
    if (parser_deny & room_two) begin
      write_first = {ev_write_next[DEPTH-2:0], ev_write_next[DEPTH-1]};
    end
    if (parser_deny & room_one) begin
      write_parser = ev_write_next;
    end
  end

  // The second event of a record goes to the entry after the first.
  for (genvar i = 0; i < DEPTH; i++) begin : g_ev_store
    logic        load_first;
    logic        load_parser;
    logic        gated_clk;
    logic [63:0] word;

    assign load_first = push_first & ev_write[i];
    assign load_parser = push_parser & (push_first ? ev_write_next[i] : ev_write[i]);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load_first | load_parser),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      word <= ev_write[i] ? lead_word : parser_word;
    end

    assign ev_store[i] = word;
  end

  assign ev_store_empty = ev_count == 4'd0;
  assign ev_take = !ev_valid | ev_ready;

  // count for both values of ev_take, which follows the late ev_ready
  logic [3:0] ev_count_keep;
  logic [3:0] ev_count_pop;

  assign ev_count_keep = sd_blocked ? ev_count : first_deny ? count_first : count_parser;
  assign ev_count_pop  = ev_count_keep - 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_write <= FIRST;
      ev_read <= FIRST;
      ev_count <= '0;
    end else begin
      // the blocked bit and the first denial select between ready results
      if (!sd_blocked) begin
        ev_write <= first_deny ? write_first : write_parser;
      end
      if (!ev_store_empty) begin
        ev_read <= ev_take ? {ev_read[DEPTH-2:0], ev_read[DEPTH-1]} : ev_read;
      end
      ev_count <= (ev_take & !ev_store_empty) ? ev_count_pop : ev_count_keep;
    end
  end

  // Events always pass through the queue, one cycle more than verdicts,
  // so the blocked lookup stays out of the output register's path.
  logic        ev_next_valid;
  logic [63:0] ev_next_data;

  always_comb begin
    ev_head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (ev_read[i]) begin
        ev_head = ev_head | ev_store[i];
      end
    end
  end

  assign ev_next_valid = !ev_store_empty;
  assign ev_next_data = ev_store_empty ? '0 : ev_head;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_valid <= 1'b0;
    end else begin
      ev_valid <= ev_ready ? ev_next_valid : (ev_valid | ev_next_valid);
    end
  end

  // loaded through a clock gate, as the verdict register is
  logic ev_clk;

  clock_gate u_ev_gate (
    .clk         (clk),
    .enable      (ev_take),
    .test_enable (scan_en),
    .gated_clk   (ev_clk)
  );

  always_ff @(posedge ev_clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_data <= '0;
    end else begin
      ev_data <= ev_next_data;
    end
  end

  // Two events lost in one cycle count over two cycles.
  logic [3:0] lost_pending;
  logic [4:0] lost_total;
  logic [4:0] lost_open;

  // events lost if the session-direction is not blocked, and in all
  assign lost_open  = 5'(lost_pending) + 5'(first_deny & !fit_first) + 5'(parser_deny & !fit_parser);
  assign lost_total = sd_blocked ? 5'(lost_pending) : lost_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_pending <= '0;
    end else if (lost_total != 5'd0) begin
      lost_pending <= (lost_total > 5'd15) ? 4'd14 : 4'(lost_total - 5'd1);
    end
  end

  // counter increments
  // A denial lost at a full queue still counts as reported.
  logic [NUM_COUNTERS-1:0] count;

  always_comb begin
    count = '0;
    count[CNT_SEGMENTS] = verdict_push;
    count[CNT_ALLOWED] = verdict_push & verdict_allowed;
    count[CNT_DENIED] = verdict_push & verdict_denied;
    count[CNT_SEQUENCE] = verdict_push & in_seq;
    count[CNT_BLOCKED] = verdict_push & (in_blocked | in_closed | (inspect & sd_blocked));
    count[CNT_ITEMS] = active_item;
    count[CNT_ITEMS_DENIED] = report_first & policy_deny;
    count[CNT_REQUESTS] = insert_ok & in_rec.request;
    count[CNT_MATCHED] = insert_ok & in_rec.response;
    count[CNT_UNSOLICITED] = report_first & unsolicited_deny;
    count[CNT_STORE_FULL] = report_first & full_deny;
    count[CNT_EVENTS_LOST] = lost_total != 5'd0;
    count[CNT_MALFORMED] = report_parser & (in_rec.reason == RSN_MALFORMED);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cnt_inc <= '0;
    end else begin
      cnt_inc <= count;
    end
  end

endmodule
