// Segment intake

module dpi_intake
  import dpi_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  init_all,
  output logic                  init_done,

  input  logic                  in_tvalid,
  output logic                  in_tready,
  input  logic [31:0]           in_tdata,
  input  logic [3:0]            in_tkeep,
  input  logic                  in_tlast,
  input  logic [39:0]           in_tuser,

  output logic                  seg_valid,
  output logic [31:0]           seg_data,
  output logic [3:0]            seg_keep,
  output logic                  seg_first,
  output logic                  seg_restore,
  output logic [2:0]            seg_restore_copy,
  output logic                  seg_last,
  output seg_info_t             seg_info,
  output logic [STATE_BITS-1:0] seg_state,

  input  logic                  wb_valid,
  input  logic [7:0]            wb_sd,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]           wb_index,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [STATE_BITS-1:0] wb_state,

  input  logic [4:0]            vd_free,
  input  logic                  seg_done,
  input  logic                  block_valid,
  input  logic [7:0]            block_sd,
  input  logic [7:0]            look_sd,
  output logic                  look_blocked,

  input  logic                  pause,
  output logic                  drained,

  input  logic                  ctx_req,
  input  logic                  ctx_we,
  input  logic                  ctx_sel,
  input  logic [7:0]            ctx_index,
  input  logic [31:0]           ctx_wdata,
  input  logic                  ctx_open,
  input  logic [6:0]            ctx_next,
  output logic                  ctx_done,
  output logic [31:0]           ctx_rdata,

  output logic                  ctx_seq_wr_en,
  output logic [7:0]            ctx_seq_wr_addr,
  output logic [31:0]           ctx_seq_wr_data,
  output logic                  ctx_seq_rd_en,
  output logic [7:0]            ctx_seq_rd_addr,
  input  logic [31:0]           ctx_seq_rd_data,

  output logic                  ctx_parse_wr_en,
  output logic [7:0]            ctx_parse_wr_addr,
  output logic [31:0]           ctx_parse_wr_data,
  output logic                  ctx_parse_rd_en,
  output logic [7:0]            ctx_parse_rd_addr,
  input  logic [31:0]           ctx_parse_rd_data,

  output logic                  carry_wr_en,
  output logic [8:0]            carry_wr_addr,
  output logic [127:0]          carry_wr_data,
  output logic                  carry_rd_en,
  output logic [8:0]            carry_rd_addr,
  input  logic [127:0]          carry_rd_data
);

  localparam int DEPTH = 5;
  // cycles of denials that a SESSION write looks back on when it opens
  localparam int RECENT = 14;

  // ------------------------------------------------------------------
  // Declarations

  // initialization sweep
  logic       init_busy;
  logic [7:0] init_count;

  // input register
  logic        beat_valid;
  logic [31:0] beat_data;
  logic [3:0]  beat_keep;
  logic        beat_last;
  logic [39:0] beat_user;
  logic        boundary;
  logic        beat_first;
  logic        look_other;
  logic        beat_start;
  logic        last_beat_next;
  logic [7:0]  beat_sd;
  logic [31:0] beat_seq;
  logic [2:0]  beat_bytes;
  logic        beat_push;

  // session table
  logic [255:0] blocked;
  logic [127:0] session_open;
  logic [127:0] session_proto;
  logic [127:0] session_allow;
  logic [15:0]  look_hot;
  logic [7:0]   group_open;
  logic [7:0]   group_proto;
  logic [7:0]   group_allow;
  logic [15:0]  group_block;
  logic [2:0]   pick_index;
  logic         pick_open;
  logic         pick_proto;
  logic         pick_allow;
  logic         pick_block0;
  logic         pick_block1;
  logic         pick_blocked;

  // register port operation
  logic        op_pending;
  logic        op_we;
  logic        op_sel;
  logic [7:0]  op_index;
  logic [31:0] op_wdata;
  logic [15:0] op_group;
  logic [7:0]  op_bit;
  logic        op_clk;
  logic        read_clk;
  logic [1:0]  op_wait;
  logic        session_write;
  logic        session_read;
  logic [4:0]  inflight;
  logic [4:0]  inflight_next;
  logic [4:0]  behind;
  logic        block_write;
  logic [1:0]  write_cancel;
  logic        session_pick;
  logic        seq_port_free;
  logic        port_quiet;
  logic        write_held;
  logic        seq_read_go;
  logic        seq_write_go;
  logic        seq_write_free;

  // sequence check
  logic        check1_valid;
  logic [7:0]  check1_sd;
  logic [31:0] check1_seq;
  logic [2:0]  check1_slot;
  logic        check2_valid;
  logic [7:0]  check2_sd;
  logic [31:0] check2_seq;
  logic        check2_open;
  logic        check2_blocked;
  logic [2:0]  check2_slot;
  logic        in_order;
  logic [4:0]  seq_hit;
  logic [4:0]  seq_equal;
  logic [4:0]  seq_pick;
  logic        last_beat;
  logic [1:0]  check_class;
  logic        check_inspect;
  logic        check_done;
  logic [31:0] check_end;
  logic        seq_read_check;
  logic        seq_write_check;
  logic        seq_write_last;
  logic        last_set;
  logic        last_pending;
  logic        update_valid;
  logic [7:0]  update_sd;
  logic [31:0] update_value;

  // segment still arriving
  logic [31:0] open_end;
  logic [31:0] prev_end;
  logic [7:0]  open_sd;
  logic        open_armed;
  logic        open_drop;
  logic [31:0] end_now;
  logic [8:0]  end_low;

  // recent sequence writes
  logic        hist1_valid;
  logic [7:0]  hist1_sd;
  logic [31:0] hist1_value;
  logic        hist2_valid;
  logic [7:0]  hist2_sd;
  logic [31:0] hist2_value;

  // word queue
  logic [31:0] word_data [DEPTH];
  logic [3:0]  word_keep [DEPTH];
  logic        word_first [DEPTH];
  logic        word_last [DEPTH];
  logic [2:0]  word_head;
  logic [2:0]  word_tail;
  logic [2:0]  word_count;
  logic [2:0]  word_count_next;
  logic        head_valid;
  logic        head_first;
  logic        head_last;
  logic [31:0] head_data;
  logic [3:0]  head_keep;

  // record queue
  logic [7:0]  record_sd [DEPTH];
  logic        record_proto [DEPTH];
  logic        record_allow [DEPTH];
  logic [1:0]  record_class [DEPTH];
  logic        record_known [DEPTH];
  logic        record_valid [DEPTH];
  logic [2:0]  record_head;
  logic [2:0]  record_tail;
  logic [2:0]  record_count;
  logic [2:0]  record_count_next;

  // state fetch
  logic        fetch_go;
  logic        from_queue;
  logic [7:0]  fetch_sd;
  logic        fetch_proto;
  logic        fetch_allow;
  logic        fetch_known;
  logic [1:0]  fetch_class;
  logic        collide;

  // slot of the next segment to issue
  logic        slot_valid;
  logic [7:0]  slot_sd;
  logic        slot_proto;
  logic        slot_allow;
  logic [1:0]  slot_class;
  logic        slot_known;
  logic        slot_fresh;
  logic [1:0]  slot_phase;
  logic        slot_skip;
  logic        lock_parse;
  logic        lock_carry;
  logic [31:0]  state_parse;
  logic [127:0] state_low;
  logic [127:0] state_high;
  logic        forward_live;
  logic        forward_next;
  logic        take_wb;
  logic        mark_low;
  logic        mark_high;
  logic        forward_now;
  logic        slot_valid_next;
  logic        fetch_go_next;
  logic        parse_load;
  logic        low_load;
  logic        high_load;
  logic [31:0] parse_next;
  logic        parse_clk;
  logic        low_clk;
  logic        high_clk;

  // issue decision
  logic        class_known;
  logic [1:0]  class_now;
  logic        slot_inspect;
  logic        maybe_inspect;
  logic        chain_hit;
  logic        wait_hit;
  logic        hold;
  logic        spacing;
  logic        state_ok;
  logic        credit_ok;
  logic        first_go;
  logic        word_go;
  logic        pop;

  // word on the framer port
  logic        out_valid;
  logic [31:0] out_data;
  logic [3:0]  out_keep;
  logic        out_first;
  logic        out_restore;
  logic        out_restore_n;
  logic        out_restore_w;
  logic        out_restore_w_n;
  logic        out_last;
  seg_info_t   out_info;
  logic        out_bypass;
  logic        out_cancel;
  logic        out_drop;
  logic        out_inspect;
  logic [7:0]  out_sd;
  logic        out_end;
  logic [7:0]  out_sd_n;
  logic        out_last_next;
  logic [15:0] index;
  logic [4:0]  flight_count;

  // INSPECT last words waiting for their write-back
  logic        last1_valid;
  logic [7:0]  last1_sd;
  logic        last1_cancel;
  logic        last2_valid;
  logic [7:0]  last2_sd;
  logic        last2_cancel;
  logic        last3_valid;
  logic [7:0]  last3_sd;
  logic        last3_cancel;

  // chain candidate
  logic        chain_valid;
  logic [7:0]  chain_sd;

  // write-back
  logic         wb_take;
  logic         high_pending;
  logic [7:0]   high_sd;
  logic [127:0] high_data;
  logic         wb_clk;

  // ------------------------------------------------------------------
  // Initialization sweep

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_busy  <= 1'b1;
      init_count <= 8'd0;
      init_done  <= 1'b0;
    end else begin
      if (init_busy) begin
        init_count <= init_count + 8'd1;
      end
      if (init_busy && init_count == 8'd255) begin
        init_busy <= 1'b0;
      end
      init_done <= !init_busy;
    end
  end

  // ------------------------------------------------------------------
  // Input register

  always_ff @(posedge clk) begin
    beat_data <= in_tdata;
    beat_keep <= in_tkeep;
    beat_last <= in_tlast;
    beat_user <= in_tuser;
  end

  // Keep the first-beat flag in its own flop, and an inverted copy for the
  // session look-up, so neither waits for the boundary decode. The flag of
  // a later last beat is kept the same way.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      boundary   <= 1'b1;
      beat_first <= 1'b0;
      look_other <= 1'b1;
      last_beat  <= 1'b0;
    end else begin
      beat_valid <= in_tvalid & in_tready;
      beat_first <= beat_start;
      look_other <= !beat_start;
      last_beat  <= last_beat_next;
      if (beat_valid) begin
        boundary <= beat_last;
      end
    end
  end
  assign beat_start     = in_tvalid & in_tready & (beat_valid ? beat_last : boundary);
  assign last_beat_next = in_tvalid & in_tready & !(beat_valid ? beat_last : boundary) & in_tlast;
  assign beat_sd    = {beat_user[6:0], beat_user[7]};
  assign beat_seq   = beat_user[39:8];
  assign beat_bytes = {2'd0, beat_keep[0]} + {2'd0, beat_keep[1]} + {2'd0, beat_keep[2]} + {2'd0, beat_keep[3]};

  // drop the tail of a segment already known to be dropped
  assign beat_push = beat_valid & (boundary | !open_drop);

  // ------------------------------------------------------------------
  // Session table

  // The verdict's block is registered and lands in the table a cycle later,
  // and the exported bits include it meanwhile, so they are the same in
  // every cycle. A clear by a SESSION write in that cycle leaves it set.
  // The write's own set or clear is not exported until it lands.
  logic        pend_valid;
  logic [7:0]  pend_sd;
  logic [15:0] block_group;
  logic [1:0]  write_set;
  logic [1:0]  write_clear;
  logic        soft_set;
  logic [15:0] pend_bit;
  logic [15:0] set_group;
  logic [15:0] set_bit;
  logic [15:0] clear_bit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pend_valid <= 1'b0;
      pend_sd    <= '0;
    end else begin
      pend_valid <= block_valid;
      pend_sd    <= block_sd;
    end
  end

  // bits [4:3] of a SESSION write set the blocked bits and [6:5] clear them, the clear winning
  assign write_set   = op_wdata[4:3] & ~op_wdata[6:5];
  assign write_clear = op_wdata[6:5] & ~write_cancel;
  assign soft_set    = session_write & (|write_set);

  // Decode both sources by group and by bit within the group. A write that
  // sets a bit waits for a cycle without a verdict's block, so they never
  // share the bit decode.
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      block_group[j] = pend_valid & (pend_sd[7:4] == 4'(j));
      pend_bit[j]    = pend_sd[3:0] == 4'(j);
      set_group[j]   = block_group[j] | (soft_set & op_group[j]);
      set_bit[j]     = pend_valid ? pend_bit[j] : (op_bit[j / 2] & write_set[j % 2]);
      clear_bit[j]   = op_bit[j / 2] & write_clear[j % 2];
    end
  end

  for (genvar g = 0; g < 16; g++) begin : g_session
    logic        group_clk;
    logic        group_write;
    logic        group_enable;
    logic [7:0]  open_q;
    logic [7:0]  proto_q;
    logic [7:0]  allow_q;
    logic [15:0] block_q;
    logic [15:0] block_set;
    logic [15:0] block_clear;

    assign group_write  = session_write & op_group[g];
    assign group_enable = group_write | block_group[g];
    assign block_set    = {16{set_group[g]}} & set_bit;
    assign block_clear  = {16{group_write}} & clear_bit;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (group_enable),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk or negedge rst_n) begin
      if (!rst_n) begin
        open_q  <= '0;
        proto_q <= '0;
        allow_q <= '0;
        block_q <= '0;
      end else begin
        for (int k = 0; k < 8; k++) begin
          if (group_write & op_bit[k]) begin
            open_q[k]  <= op_wdata[0];
            proto_q[k] <= op_wdata[1];
            allow_q[k] <= op_wdata[2];
          end
        end
        block_q <= (block_q & ~block_clear) | block_set;
      end
    end

    assign session_open[8*g +: 8]  = open_q;
    assign session_proto[8*g +: 8] = proto_q;
    assign session_allow[8*g +: 8] = allow_q;
    assign blocked[16*g +: 16]     = block_q | ({16{block_group[g]}} & pend_bit);
  end

  // Give the verdict the blocked bit of look_sd, registered. A SESSION
  // write's set or clear shows a cycle late here, which no inspected segment
  // of that session-direction can see, because the write waits for every
  // segment accepted before it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      look_blocked <= 1'b0;
    end else begin
      look_blocked <= blocked[look_sd];
    end
  end

  // One look-up serves the first beat and a SESSION read. It takes two
  // cycles: the group of eight sessions is registered in the first, as it
  // stands in that cycle, and the session is picked from it in the second.
  // The group of both sources is decoded one-hot as it loads, so the first
  // cycle is one AND-OR level behind look_other.
  logic [15:0] beat_hot;

  always_ff @(posedge clk) begin
    beat_hot <= 16'd1 << in_tuser[6:3];
  end

  assign look_hot = look_other ? op_group : beat_hot;

  logic [7:0]  look_open;
  logic [7:0]  look_proto;
  logic [7:0]  look_allow;
  logic [15:0] look_block;

  always_comb begin
    look_open  = '0;
    look_proto = '0;
    look_allow = '0;
    look_block = '0;
    for (int j = 0; j < 16; j++) begin
      look_open  = look_open | (session_open[8*j +: 8] & {8{look_hot[j]}});
      look_proto = look_proto | (session_proto[8*j +: 8] & {8{look_hot[j]}});
      look_allow = look_allow | (session_allow[8*j +: 8] & {8{look_hot[j]}});
      look_block = look_block | (blocked[16*j +: 16] & {16{look_hot[j]}});
    end
  end

  always_ff @(posedge clk) begin
    group_open  <= look_open;
    group_proto <= look_proto;
    group_allow <= look_allow;
    group_block <= look_block;
    pick_index  <= look_other ? op_index[2:0] : beat_user[2:0];
  end

  assign pick_open    = group_open[pick_index];
  assign pick_proto   = group_proto[pick_index];
  assign pick_allow   = group_allow[pick_index];
  assign pick_block0  = group_block[{pick_index, 1'b0}];
  assign pick_block1  = group_block[{pick_index, 1'b1}];
  assign pick_blocked = check1_sd[0] ? pick_block1 : pick_block0;

  // ------------------------------------------------------------------
  // Register port

  clock_gate u_op_gate (
    .clk         (clk),
    .enable      (ctx_req),
    .test_enable (scan_en),
    .gated_clk   (op_clk)
  );

  always_ff @(posedge op_clk) begin
    op_we    <= ctx_we;
    op_sel   <= ctx_sel;
    op_index <= ctx_index;
    op_wdata <= ctx_wdata;
    op_group <= 16'd1 << ctx_index[6:3];
    op_bit   <= 8'd1 << ctx_index[2:0];
  end

  assign block_write   = |op_wdata[6:3];
  assign session_write = op_pending & op_sel & op_we
                       & (!block_write | ((behind == 5'd0) & !(pend_valid & (|write_set))));
  assign session_read  = op_pending & op_sel & !op_we & !beat_first;

  // A SESSION write that sets or clears a blocked bit waits until every
  // segment accepted before it has its verdict, so an inspected segment sees
  // its bit change only by a denial made after its first beat, and the
  // verdict can take the bit as it is. At most 21 segments are accepted and
  // without a verdict: five whose first word is still queued and 16 issued
  // against the verdict queue's room.
  assign inflight_next = inflight + 5'(beat_first) - 5'(seg_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inflight <= '0;
      behind   <= '0;
    end else begin
      inflight <= inflight_next;
      if (ctx_req) begin
        behind <= inflight_next;
      end else if (seg_done && behind != 5'd0) begin
        behind <= behind - 5'd1;
      end
    end
  end

  // A denial of the write's session-direction made while it waits keeps its
  // bit, because software has not seen it. The write waits from the cycle in
  // which it is presented, and the register port names its session here
  // (ctx_open, ctx_next) at most RECENT cycles later, long before ctx_req when
  // the port is busy or leaves a reset. The denials of the last RECENT
  // cycles are matched against it then, and every later denial of that
  // session is gathered until ctx_req and while the write is pending.
  logic [RECENT-1:0] recent_valid;
  logic [7:0]        recent_sd [RECENT];
  logic [1:0]        recent_hit;
  logic [1:0]        next_hit;
  logic [1:0]        crossing_hit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recent_valid <= '0;
    end else begin
      recent_valid <= {recent_valid[RECENT-2:0], pend_valid};
    end
  end

  always_ff @(posedge clk) begin
    recent_sd[0] <= pend_sd;
    for (int k = 1; k < RECENT; k++) begin
      recent_sd[k] <= recent_sd[k-1];
    end
  end

  // match the history and this cycle's denial against the opening session
  always_comb begin
    next_hit = '0;
    if (pend_valid && pend_sd[7:1] == ctx_next) begin
      next_hit[pend_sd[0]] = 1'b1;
    end
    recent_hit = '0;
    for (int k = 0; k < RECENT; k++) begin
      if (recent_valid[k] && recent_sd[k][7:1] == ctx_next) begin
        recent_hit[recent_sd[k][0]] = 1'b1;
      end
    end
  end

  // gather denials from the opening until ctx_req
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crossing_hit <= '0;
    end else if (ctx_open) begin
      crossing_hit <= recent_hit | next_hit;
    end else begin
      crossing_hit <= crossing_hit | next_hit;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_cancel <= '0;
    end else if (ctx_req) begin
      write_cancel <= (ctx_open ? recent_hit : crossing_hit) | next_hit;
    end else if (pend_valid && pend_sd[7:1] == op_index[6:0]) begin
      write_cancel[pend_sd[0]] <= 1'b1;
    end
  end

  // SEQ takes a cycle in which no segment reads or writes u_ctx_seq. Any last
  // beat of a longer segment blocks it, a superset of last_set that needs no
  // check, and its flag is registered with the beat.
  assign seq_port_free = port_quiet & !beat_first & !last_beat;
  assign seq_read_go   = op_pending & !op_sel & !op_we & seq_port_free;
  assign seq_write_free = op_pending & !op_sel & op_we & seq_port_free & !last3_valid & !write_held;
  assign seq_write_go   = seq_write_free & (slot_valid | !from_queue);

  // Register the terms of a free port that are known a cycle ahead: no
  // initialization, check, segment write or SEQ read wait in this cycle.
  logic port_quiet_next;
  logic op_pending_next;

  assign port_quiet_next = !(init_busy && init_count != 8'd255) & !check1_valid & !seq_write_check & !last_set
                         & !seq_read_go & (op_wait != 2'd1);
  assign op_pending_next = ctx_req | (op_pending & !(session_write || session_read || seq_read_go || seq_write_go));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_quiet <= 1'b0;
    end else begin
      port_quiet <= port_quiet_next;
    end
  end

  // A SEQ write waits while a segment of its session-direction is accepted
  // and not yet issued, so that the segment keeps the state it was accepted
  // with. The match is registered from the previous cycle's records, slot and
  // first beat, which hold every such segment of this cycle. A segment that
  // issued in that cycle only delays the write by one cycle.
  logic [7:0]       op_index_next;
  logic [DEPTH-1:0] record_hit;
  logic             write_held_next;

  assign op_index_next = ctx_req ? ctx_index : op_index;

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      record_hit[k] = record_valid[k] & (record_sd[k] == op_index_next);
    end
  end

  assign write_held_next = (|record_hit) | (slot_valid & (slot_sd == op_index_next))
                         | (beat_first & (beat_sd == op_index_next));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_held <= 1'b0;
    end else begin
      write_held <= write_held_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_pending   <= 1'b0;
      op_wait      <= 2'd0;
      ctx_done     <= 1'b0;
      session_pick <= 1'b0;
    end else begin
      ctx_done     <= 1'b0;
      session_pick <= session_read;
      op_pending   <= op_pending_next;
      if (seq_read_go) begin
        op_wait <= 2'd1;
      end else if (op_wait == 2'd1) begin
        op_wait <= 2'd2;
      end else begin
        op_wait <= 2'd0;
      end
      if (session_write || session_pick || seq_write_go || op_wait == 2'd2) begin
        ctx_done <= 1'b1;
      end
    end
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (session_pick || op_wait == 2'd2),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    ctx_rdata <= session_pick ? {27'd0, pick_block1, pick_block0, pick_allow, pick_proto, pick_open} : ctx_seq_rd_data;
  end

  // ------------------------------------------------------------------
  // Sequence check, two cycles after the first beat

  // A first beat that meets a waiting write that sets its blocked bit is
  // taken as blocked.
  logic set_waits;
  logic check1_set;

  assign set_waits = op_pending & op_sel & op_we & write_set[beat_sd[0]] & (op_index[6:0] == beat_sd[7:1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check1_valid <= 1'b0;
      check2_valid <= 1'b0;
    end else begin
      check1_valid <= beat_first;
      check2_valid <= check1_valid;
    end
  end

  always_ff @(posedge clk) begin
    check1_sd      <= beat_sd;
    check1_seq     <= beat_seq;
    check1_slot    <= record_tail;
    check1_set     <= set_waits;
    check2_sd      <= check1_sd;
    check2_seq     <= check1_seq;
    check2_open    <= pick_open;
    check2_blocked <= pick_blocked | check1_set;
    check2_slot    <= check1_slot;
  end

  // Compare with every candidate, then take writes that landed after the read, newest first.
  // A SEQ write never shares a cycle with a check, so only the segment writes are forwarded here.
  assign seq_hit[0] = update_valid & (update_sd == check2_sd);
  assign seq_hit[1] = last_pending & (open_sd == check2_sd);
  assign seq_hit[2] = hist1_valid & (hist1_sd == check2_sd);
  assign seq_hit[3] = hist2_valid & (hist2_sd == check2_sd);
  assign seq_hit[4] = 1'b1;

  assign seq_equal[0] = update_value == check2_seq;
  assign seq_equal[1] = open_end == check2_seq;
  assign seq_equal[2] = hist1_value == check2_seq;
  assign seq_equal[3] = hist2_value == check2_seq;
  assign seq_equal[4] = ctx_seq_rd_data == check2_seq;

  // pick the first hit in parallel
  always_comb begin
    for (int i = 0; i < 5; i++) begin
      seq_pick[i] = seq_hit[i];
      for (int j = 0; j < i; j++) begin
        seq_pick[i] = seq_pick[i] & !seq_hit[j];
      end
    end
  end

  assign in_order = |(seq_pick & seq_equal);

  always_comb begin
    if (!check2_open) begin
      check_class = CLS_CLOSED;
    end else if (check2_blocked) begin
      check_class = CLS_BLOCKED;
    end else if (!in_order) begin
      check_class = CLS_SEQ;
    end else begin
      check_class = CLS_INSPECT;
    end
  end

  assign check_inspect = check2_valid & check2_open & !check2_blocked & in_order;

  // a segment that ended before its check writes now, otherwise after its last beat
  assign check_done = check1_valid | boundary;
  assign check_end  = check1_valid ? prev_end : open_end;

  // Add the beat's bytes to the low byte and select the upper bytes,
  // incremented ahead from both sources. The kept increments stop synthesis
  // from folding the select back into one long carry chain.
  (* keep *) logic [23:0] seq_upper;
  (* keep *) logic [23:0] open_upper;

  assign seq_upper  = beat_seq[31:8] + 24'd1;
  assign open_upper = open_end[31:8] + 24'd1;
  assign end_low    = {1'b0, boundary ? beat_seq[7:0] : open_end[7:0]} + {6'd0, beat_bytes};
  assign end_now    = {boundary ? (end_low[8] ? seq_upper : beat_seq[31:8])
                                : (end_low[8] ? open_upper : open_end[31:8]),
                       end_low[7:0]};

  assign seq_write_check = check_inspect & check_done;
  assign last_set        = beat_valid & !boundary & beat_last & (open_armed | (check_inspect & !check_done));

  // Both writes leave registers one cycle later, so only flops drive the memory.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_pending <= 1'b0;
      update_valid <= 1'b0;
    end else begin
      last_pending <= last_set;
      update_valid <= seq_write_check;
    end
  end

  always_ff @(posedge clk) begin
    update_sd    <= check2_sd;
    update_value <= check_end;
  end

  assign seq_write_last = last_pending;

  // The read is skipped when the same word is written in this cycle; the history supplies it.
  assign seq_read_check = beat_first & !(update_valid && update_sd == beat_sd) & !(last_pending && open_sd == beat_sd);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_armed <= 1'b0;
      open_drop  <= 1'b0;
    end else begin
      if (beat_first) begin
        open_armed <= 1'b0;
        open_drop  <= 1'b0;
      end else begin
        if (check2_valid && !check_done) begin
          open_armed <= check_inspect & !last_set;
          open_drop  <= !check_inspect;
        end else if (last_set || (seq_write_go && open_sd == op_index)) begin
          open_armed <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      open_end <= end_now;
    end
    if (beat_first) begin
      open_sd  <= beat_sd;
      prev_end <= open_end;
    end
  end

  // u_ctx_seq ports
  always_comb begin
    ctx_seq_wr_en   = 1'b1;
    ctx_seq_wr_addr = op_index;
    ctx_seq_wr_data = op_wdata;
    if (init_busy) begin
      ctx_seq_wr_addr = init_count;
      ctx_seq_wr_data = '0;
    end else if (update_valid) begin
      ctx_seq_wr_addr = update_sd;
      ctx_seq_wr_data = update_value;
    end else if (seq_write_last) begin
      ctx_seq_wr_addr = open_sd;
      ctx_seq_wr_data = open_end;
    end else if (!seq_write_go) begin
      ctx_seq_wr_en = 1'b0;
    end
  end

  assign ctx_seq_rd_en   = seq_read_check | seq_read_go;
  assign ctx_seq_rd_addr = beat_first ? beat_sd : op_index;

  // record the writes of the last two cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist1_valid <= 1'b0;
      hist2_valid <= 1'b0;
    end else begin
      hist1_valid <= ctx_seq_wr_en;
      hist2_valid <= hist1_valid;
    end
  end

  always_ff @(posedge clk) begin
    hist1_sd    <= ctx_seq_wr_addr;
    hist1_value <= ctx_seq_wr_data;
    hist2_sd    <= hist1_sd;
    hist2_value <= hist1_value;
  end

  // ------------------------------------------------------------------
  // Word queue

  for (genvar k = 0; k < DEPTH; k++) begin : g_word
    logic        entry_clk;
    logic [31:0] data_q;
    logic [3:0]  keep_q;
    logic        first_q;
    logic        last_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_push && word_tail == 3'(k)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q  <= beat_data;
      keep_q  <= beat_keep;
      first_q <= boundary;
      last_q  <= beat_last;
    end

    assign word_data[k]  = data_q;
    assign word_keep[k]  = keep_q;
    assign word_first[k] = first_q;
    assign word_last[k]  = last_q;
  end

  assign head_valid = word_count != 3'd0;
  assign head_data  = word_data[word_head];
  assign head_keep  = word_keep[word_head];

  // The head's first and last marks have flops of their own, loaded with
  // the head of the next cycle, including a beat written into it now.
  logic [2:0] head_after;
  logic [1:0] marks_stay;
  logic [1:0] marks_after;

  assign head_after  = (word_head == 3'(DEPTH - 1)) ? 3'd0 : word_head + 3'd1;
  assign marks_stay  = (beat_push && word_tail == word_head) ? {boundary, beat_last}
                                                             : {word_first[word_head], word_last[word_head]};
  assign marks_after = (beat_push && word_tail == head_after) ? {boundary, beat_last}
                                                              : {word_first[head_after], word_last[head_after]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_first <= 1'b0;
      head_last  <= 1'b0;
    end else begin
      {head_first, head_last} <= pop ? marks_after : marks_stay;
    end
  end

  assign word_count_next = word_count + {2'd0, beat_push} - {2'd0, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_head  <= 3'd0;
      word_tail  <= 3'd0;
      word_count <= 3'd0;
    end else begin
      word_count <= word_count_next;
      if (beat_push) begin
        word_tail <= (word_tail == 3'(DEPTH - 1)) ? 3'd0 : word_tail + 3'd1;
      end
      if (pop) begin
        word_head <= head_after;
      end
    end
  end

  // Ready leaves a flop, so it allows for a beat in the input register and
  // one more. The room is found for both outcomes of the late pop.
  // The last entry is kept free while beats stream in. A segment whose first
  // word waited would otherwise carry three queued words to its last one,
  // which breaks the 12-cycle verdict latency when that word ends in a
  // page-crossing item.
  logic [3:0] words_kept;
  logic       room_pop;
  logic       room_keep;

  assign words_kept = {1'b0, word_count} + {3'd0, beat_push} + {3'd0, in_tready};
  assign room_pop   = words_kept <= 4'(DEPTH - 1);
  assign room_keep  = words_kept + 4'd1 <= 4'(DEPTH - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_tready <= 1'b0;
    end else begin
      in_tready <= init_all
                 & (pop ? room_pop : room_keep)
                 & !(pause & (in_tready | (beat_valid ? beat_last : boundary)));
    end
  end

  // ------------------------------------------------------------------
  // Record queue, one entry per segment until its state is fetched

  assign record_count_next = record_count + {2'd0, beat_first} - {2'd0, fetch_go};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_head  <= 3'd0;
      record_tail  <= 3'd0;
      record_count <= 3'd0;
      from_queue   <= 1'b0;
    end else begin
      record_count <= record_count_next;
      from_queue   <= record_count_next != 3'd0;
      if (beat_first) begin
        record_tail <= (record_tail == 3'(DEPTH - 1)) ? 3'd0 : record_tail + 3'd1;
      end
      if (fetch_go) begin
        record_head <= (record_head == 3'(DEPTH - 1)) ? 3'd0 : record_head + 3'd1;
      end
    end
  end

  for (genvar k = 0; k < DEPTH; k++) begin : g_record
    always_ff @(posedge clk) begin
      if (beat_first && record_tail == 3'(k)) begin
        record_sd[k] <= beat_sd;
      end
      if (check1_valid && check1_slot == 3'(k)) begin
        record_proto[k] <= pick_proto;
        record_allow[k] <= pick_allow;
      end
      if (check2_valid && check2_slot == 3'(k)) begin
        record_class[k] <= check_class;
      end
    end

    // A first beat fetched in its own cycle sets and clears its entry at once.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        record_valid[k] <= 1'b0;
        record_known[k] <= 1'b0;
      end else begin
        record_valid[k] <= (record_valid[k] | (beat_first && record_tail == 3'(k)))
                         & !(fetch_go && record_head == 3'(k));
        if (beat_first && record_tail == 3'(k)) begin
          record_known[k] <= 1'b0;
        end else if (check2_valid && check2_slot == 3'(k)) begin
          record_known[k] <= 1'b1;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // State fetch, when the slot is free

  // from_queue repeats record_count != 0 in a flop of its own
  assign fetch_go   = !slot_valid & !init_busy & (from_queue | beat_first);

  always_comb begin
    if (from_queue) begin
      fetch_sd     = record_sd[record_head];
      fetch_proto  = (check1_valid && check1_slot == record_head) ? pick_proto : record_proto[record_head];
      fetch_allow  = (check1_valid && check1_slot == record_head) ? pick_allow : record_allow[record_head];
      fetch_known  = record_known[record_head] | (check2_valid && check2_slot == record_head);
      fetch_class  = record_known[record_head] ? record_class[record_head] : check_class;
    end else begin
      fetch_sd     = beat_sd;
      fetch_proto  = 1'b0;
      fetch_allow  = 1'b0;
      fetch_known  = 1'b0;
      fetch_class  = check_class;
    end
  end

  // A write-back of the same session-direction in the fetch cycle is taken instead of the memories.
  assign collide = last3_valid & !last3_cancel & (last3_sd == fetch_sd);

  assign ctx_parse_rd_en   = fetch_go & !collide;
  assign ctx_parse_rd_addr = fetch_sd;
  assign carry_rd_en       = (fetch_go & !collide) | ((slot_phase == 2'd1) & !slot_skip);
  assign carry_rd_addr     = (slot_phase == 2'd1) ? {slot_sd, 1'b1} : {fetch_sd, 1'b0};

  // ------------------------------------------------------------------
  // Slot

  assign wb_take      = wb_valid & !last3_cancel;

  // Decide one cycle ahead whether next cycle's write-back goes to the slot.
  // A write-back arrives exactly when its segment's last word reaches last3,
  // so last2 names it. An empty slot may take it too, which is harmless
  // because a fetch reloads the state, and it keeps first_go out of the decision.
  assign forward_next = last2_valid & !last2_cancel & !(seq_write_go && op_index == last2_sd)
                      & (fetch_go ? (fetch_sd == last2_sd) : (slot_valid & (slot_sd == last2_sd)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_live <= 1'b0;
    end else begin
      forward_live <= forward_next;
    end
  end

  assign forward_now = forward_live | (fetch_go & collide);

  // Repeat the fetch decision for the next cycle, to register take_wb.
  assign slot_valid_next = fetch_go | (slot_valid & !first_go);
  assign fetch_go_next   = !slot_valid_next & !(init_busy && init_count != 8'd255)
                         & ((record_count_next != 3'd0) | beat_start);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid  <= 1'b0;
      slot_known  <= 1'b0;
      slot_fresh  <= 1'b0;
      slot_phase  <= 2'd0;
      slot_skip   <= 1'b0;
      lock_parse  <= 1'b0;
      lock_carry  <= 1'b0;
      slot_sd     <= '0;
      slot_proto  <= 1'b0;
      slot_allow  <= 1'b0;
      slot_class  <= '0;
    end else begin
      if (fetch_go) begin
        slot_valid  <= 1'b1;
        slot_sd     <= fetch_sd;
        slot_proto  <= fetch_proto;
        slot_allow  <= fetch_allow;
        slot_known  <= fetch_known;
        slot_class  <= fetch_class;
        slot_fresh  <= !from_queue;
        slot_phase  <= 2'd1;
        slot_skip   <= collide;
        lock_parse  <= collide;
        lock_carry  <= collide;
      end else begin
        // a slot taken straight from the first beat gets its session bits a cycle later
        slot_fresh <= 1'b0;
        if (slot_fresh) begin
          slot_proto <= pick_proto;
          slot_allow <= pick_allow;
        end
        slot_valid <= slot_valid_next;
        if (slot_valid && !slot_known && check2_valid) begin
          slot_known <= 1'b1;
          slot_class <= check_class;
        end
        slot_phase <= (slot_phase == 2'd0) ? 2'd0 : slot_phase + 2'd1;
        lock_parse <= lock_parse | forward_live;
        lock_carry <= lock_carry | forward_live;
      end
    end
  end

  // State banks, loaded from the memories or a write-back.
  // The top bit of the parse word marks a saved state. Initialization and
  // SEQ writes clear only the parse word, so the carry words are cleared as
  // they load when the mark is missing, and the banks feed the parser directly.
  // The upper bank also clears in phase 2 for a segment that leaves then.
  assign parse_load = forward_now | ((slot_phase == 2'd2) & !lock_parse);
  assign low_load   = forward_now | ((slot_phase == 2'd2) & !lock_carry);
  assign high_load  = forward_now | (slot_phase[1] & !lock_carry);

  assign mark_low  = ctx_parse_rd_data[31] & !lock_parse;
  assign mark_high = (slot_phase == 2'd3) & state_parse[31];

  // The banks take the write-back in every fetch cycle, so the late collide
  // decision only drives the clock enables. Without a collide such a load is
  // a leftover phase of the previous slot, and the new slot reloads anyway.
  // The select drives 288 bits, so it is registered from the next cycle's
  // terms.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_wb <= 1'b0;
    end else begin
      take_wb <= forward_next | fetch_go_next;
    end
  end

  assign parse_next = take_wb ? {1'b1, wb_state[286:256]} : (ctx_parse_rd_data & {32{ctx_parse_rd_data[31]}});

  clock_gate u_parse_gate (
    .clk         (clk),
    .enable      (parse_load),
    .test_enable (scan_en),
    .gated_clk   (parse_clk)
  );

  clock_gate u_low_gate (
    .clk         (clk),
    .enable      (low_load),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  clock_gate u_high_gate (
    .clk         (clk),
    .enable      (high_load),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge parse_clk) begin
    state_parse <= parse_next;
  end

  always_ff @(posedge low_clk) begin
    state_low <= take_wb ? wb_state[127:0] : (carry_rd_data & {128{mark_low}});
  end

  always_ff @(posedge high_clk) begin
    state_high <= take_wb ? wb_state[255:128] : (carry_rd_data & {128{mark_high}});
  end

  // ------------------------------------------------------------------
  // Issue decision, one cycle ahead of the framer port

  assign class_known   = slot_known | check2_valid;
  assign class_now     = slot_known ? slot_class : check_class;
  assign slot_inspect  = class_now == CLS_INSPECT;
  assign maybe_inspect = !slot_known | (slot_class == CLS_INSPECT);

  assign chain_hit = chain_valid & (chain_sd == slot_sd);

  // an older INSPECT segment of this session-direction whose write-back is still to come
  assign wait_hit = (out_end & !out_cancel & (~out_sd_n == slot_sd))
                  | (last1_valid & !last1_cancel & (last1_sd == slot_sd))
                  | (last2_valid & !last2_cancel & (last2_sd == slot_sd));

  assign hold = maybe_inspect & !chain_hit & wait_hit;

  // Two write-backs in consecutive cycles would collide on the carry write port.
  assign spacing = head_last & maybe_inspect & out_end;

  assign state_ok  = !maybe_inspect | (slot_phase != 2'd1) | lock_carry;
  assign credit_ok = flight_count < vd_free;

  assign first_go = head_valid & head_first & slot_valid & class_known & state_ok & credit_ok & !hold & !spacing;
  assign word_go  = head_valid & !head_first;
  assign pop      = first_go | word_go;

  // ------------------------------------------------------------------
  // Framer port

  assign out_inspect = out_info.cls == CLS_INSPECT;
  assign out_sd      = {out_info.session, out_info.dir};

  // The parser loads the port flops heavily, so the intake keeps its own
  // copies: a flag for an INSPECT last word on the port, and the
  // session-direction inverted so that it stays a separate flop.
  assign out_last_next = first_go ? (head_last | !slot_inspect) : (word_go ? head_last : out_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_end <= 1'b0;
    end else begin
      out_end <= (first_go | (word_go & !out_drop)) & out_last_next & (first_go ? slot_inspect : out_inspect);
    end
  end

  // The fields that a segment sets once sit behind a clock gate, to keep
  // about sixty loads off first_go.
  logic issue_clk;

  clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (first_go),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_sd_n <= '1;
      out_info <= '0;
      index    <= '0;
    end else begin
      out_sd_n               <= ~slot_sd;
      out_info.session       <= slot_sd[7:1];
      out_info.dir           <= slot_sd[0];
      out_info.cls           <= class_now;
      out_info.proto         <= slot_proto;
      out_info.default_allow <= slot_allow;
      out_info.chain         <= chain_hit & slot_inspect;
      out_info.index         <= index;
      index                  <= index + 16'd1;
    end
  end

  // out_restore is out_first && !out_info.chain in its own flop: the framer
  // and aligner select their start state with it on every word, and the AND
  // sat at the head of their worst placed paths. The framer's select has over
  // 300 gate loads, and the buffer tree of one flop for them sat at the head
  // of its worst path, so the framer takes three of its four groups from
  // three more flops. Each agrees with out_restore whenever seg_valid is set,
  // and synthesis cannot merge them, because their functions differ: an
  // inverted copy, and a copy that holds out_restore only in the cycle after
  // first_go and is clear in every other cycle, with its inverted copy. Every
  // framer register that the select reaches loads only with seg_valid, but
  // fr_pair, which the aligner reads only with fr_valid.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      out_keep    <= '0;
      out_first   <= 1'b0;
      out_restore <= 1'b0;
      out_restore_n <= 1'b1;
      out_restore_w <= 1'b0;
      out_restore_w_n <= 1'b1;
      out_last    <= 1'b0;
      out_bypass  <= 1'b0;
      out_cancel  <= 1'b0;
      out_drop    <= 1'b0;
    end else begin
      out_valid   <= first_go | (word_go & !out_drop);
      out_bypass  <= first_go & (slot_phase == 2'd2) & !lock_carry & !forward_now & mark_low;
      out_restore_w   <= first_go & !(chain_hit & slot_inspect);
      out_restore_w_n <= !(first_go & !(chain_hit & slot_inspect));
      if (first_go) begin
        out_keep    <= slot_inspect ? head_keep : 4'd0;
        out_first   <= 1'b1;
        out_restore <= !(chain_hit & slot_inspect);
        out_restore_n <= chain_hit & slot_inspect;
        out_last    <= head_last | !slot_inspect;
        out_drop    <= !slot_inspect & !head_last;
        out_cancel  <= 1'b0;
      end else begin
        if (word_go) begin
          out_keep    <= head_keep;
          out_first   <= 1'b0;
          out_restore <= 1'b0;
          out_restore_n <= 1'b1;
          out_last    <= head_last;
        end
        if (seq_write_go && op_index == ~out_sd_n) begin
          out_cancel  <= 1'b1;
        end
      end
    end
  end

  // The data word loads every cycle and counts only with seg_valid.
  always_ff @(posedge clk) begin
    out_data <= head_data;
  end

  assign seg_valid   = out_valid;
  assign seg_data    = out_data;
  assign seg_keep    = out_keep;
  assign seg_first   = out_first;
  assign seg_restore = out_restore;
  assign seg_restore_copy = {out_restore_w_n, out_restore_w, out_restore_n};
  assign seg_last    = out_last;
  assign seg_info  = out_info;

  // the upper carry words of a segment issued right after its fetch come straight from the macros
  assign seg_state = {1'b0, state_parse[30:0], out_bypass ? carry_rd_data : state_high, state_low};

  // segments issued and still without a verdict
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_count <= '0;
    end else begin
      flight_count <= flight_count + 5'(first_go) - 5'(seg_done);
    end
  end

  // ------------------------------------------------------------------
  // Write-back tracking and chain candidate

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last1_valid  <= 1'b0;
      last2_valid  <= 1'b0;
      last3_valid  <= 1'b0;
      last1_cancel <= 1'b0;
      last2_cancel <= 1'b0;
      last3_cancel <= 1'b0;
      last1_sd     <= '0;
      last2_sd     <= '0;
      last3_sd     <= '0;
      chain_valid  <= 1'b0;
    end else begin
      last1_valid  <= out_end;
      last1_sd     <= ~out_sd_n;
      last1_cancel <= out_cancel | (seq_write_go && op_index == ~out_sd_n);
      last2_valid  <= last1_valid;
      last2_sd     <= last1_sd;
      last2_cancel <= last1_cancel | (seq_write_go && op_index == last1_sd);
      last3_valid  <= last2_valid;
      last3_sd     <= last2_sd;
      last3_cancel <= last2_cancel | (seq_write_go && op_index == last2_sd);
      if (first_go && slot_inspect) begin
        chain_valid <= 1'b1;
      end else if (seq_write_go && chain_sd == op_index) begin
        chain_valid <= 1'b0;
      end
    end
  end

  logic chain_clk;

  clock_gate u_chain_gate (
    .clk         (clk),
    .enable      (first_go & slot_inspect),
    .test_enable (scan_en),
    .gated_clk   (chain_clk)
  );

  always_ff @(posedge chain_clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_sd <= '0;
    end else begin
      chain_sd <= slot_sd;
    end
  end

  // ------------------------------------------------------------------
  // Memory writes

  clock_gate u_wb_gate (
    .clk         (clk),
    .enable      (wb_take),
    .test_enable (scan_en),
    .gated_clk   (wb_clk)
  );

  always_ff @(posedge wb_clk) begin
    high_sd   <= wb_sd;
    high_data <= wb_state[255:128];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_pending <= 1'b0;
    end else begin
      high_pending <= wb_take;
    end
  end

  // parse word with the lower carry words, upper carry words one cycle later
  always_comb begin
    ctx_parse_wr_en   = init_busy | wb_take | seq_write_go;
    ctx_parse_wr_addr = op_index;
    ctx_parse_wr_data = '0;
    if (init_busy) begin
      ctx_parse_wr_addr = init_count;
    end else if (wb_take) begin
      ctx_parse_wr_addr = wb_sd;
      ctx_parse_wr_data = {1'b1, wb_state[286:256]};
    end
  end

  assign carry_wr_en   = wb_take | high_pending;
  assign carry_wr_addr = wb_take ? {wb_sd, 1'b0} : {high_sd, 1'b1};
  assign carry_wr_data = wb_take ? wb_state[127:0] : high_data;

  // ------------------------------------------------------------------
  // Drained

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drained <= 1'b0;
    end else begin
      drained <= pause & !in_tready & !beat_valid & boundary & (word_count == 3'd0)
               & !slot_valid & !out_valid & (flight_count == 5'd0);
    end
  end

endmodule
