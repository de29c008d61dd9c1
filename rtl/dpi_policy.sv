// Rule lookup and check

module dpi_policy
  import dpi_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        init_done,

  input  logic        rec_valid,
  input  rec_t        rec,

  output logic        trk_valid,
  output rec_t        trk_rec,

  output logic        check_valid,
  output rec_t        check_rec,
  output logic        item_deny,
  output logic [3:0]  item_reason,

  input  logic [31:0] seed0,
  input  logic [31:0] seed1,

  input  logic        rule_req,
  input  logic [1:0]  rule_op,
  input  logic [9:0]  rule_index,
  input  logic [63:0] rule_wdata,
  output logic        rule_done,
  output logic [63:0] rule_rdata,
  output logic        rule_nofit,
  output logic [9:0]  rule_placed,

  output logic        rule0_en,
  output logic        rule0_we,
  output logic [8:0]  rule0_addr,
  output logic [63:0] rule0_wr_data,
  input  logic [63:0] rule0_rd_data,

  output logic        rule1_en,
  output logic        rule1_we,
  output logic [8:0]  rule1_addr,
  output logic [63:0] rule1_wr_data,
  input  logic [63:0] rule1_rd_data
);

  localparam int QUEUE_DEPTH = 4;

  localparam logic [1:0] OP_WRITE  = 2'd1;
  localparam logic [1:0] OP_READ   = 2'd2;
  localparam logic [1:0] OP_INSERT = 2'd3;

  typedef enum logic [2:0] {
    RULE_IDLE,
    RULE_ACCESS,
    RULE_WAIT,
    RULE_DATA,
    RULE_PLACE
  } rule_state_t;

  // record with its page span, as queued
  typedef struct packed {
    rec_t       rec;
    logic       crossing;
    logic       pages;
    logic [9:0] last;
  } entry_t;

  // one rule lookup on its way to the check
  typedef struct packed {
    rec_t        rec;
    logic [10:0] page;
    logic        beyond;
    logic [9:0]  low;
    logic [9:0]  high;
    logic        second_page;
    logic        pages;
  } lookup_t;

  // Unroll the serial hash into one XOR mask per set bit, over {seed, key, page}
  // with the seed in [71:40], so each address bit is a single balanced XOR tree.
  function automatic logic [8:0][71:0] hash_matrix(logic [31:0] poly);
    logic [31:0][71:0] state;
    logic [71:0]       feedback;
    for (int i = 0; i < 32; i++) begin
      state[i] = 72'(1) << (40 + i);
    end
    for (int j = 39; j >= 0; j--) begin
      feedback = state[31] ^ (72'(1) << j);
      for (int i = 31; i > 0; i--) begin
        state[i] = state[i-1] ^ (poly[i] ? feedback : 72'(0));
      end
      state[0] = poly[0] ? feedback : 72'(0);
    end
    for (int i = 0; i < 9; i++) begin
      hash_matrix[i] = state[i];
    end
  endfunction

  localparam logic [8:0][71:0] HASH0 = hash_matrix(32'h04C11DB7);
  localparam logic [8:0][71:0] HASH1 = hash_matrix(32'h1EDC6F41);

  // The hash is linear, so the seed, lookup and rule parts are hashed apart
  // and the lookup part needs no multiplexer in front of it.
  function automatic logic [8:0] hash_part(logic [8:0][71:0] matrix, logic [71:0] bits);
    for (int i = 0; i < 9; i++) begin
      hash_part[i] = ^(matrix[i] & bits);
    end
  endfunction

  // initialization sweep
  logic       init_busy;
  logic [8:0] init_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_busy  <= 1'b1;
      init_count <= '0;
      init_done  <= 1'b0;
    end else if (init_busy) begin
      init_count <= init_count + 9'd1;
      if (init_count == 9'd511) begin
        init_busy <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  // Page span of the incoming record. The span ends at offset + length - 1.
  // Its page follows from the page part of the length and the 10-bit sum of
  // the offset and the rest of the length, so no long carry chain decides
  // the issue.
  logic [9:0]  span_end;
  logic [8:0]  span_or;
  logic [7:0]  span_pages;
  logic        span_carry;
  logic        span_rest;
  logic        span_zero;
  logic [3:0]  span_page;
  entry_t      incoming;

  // The flags of the 10-bit sum decide the issue, so they avoid its carry
  // chain. The low bits of a sum are zero exactly when each bit of o ^ l
  // equals bit below of o | l, and the carry out comes from a prefix tree.
  logic [9:0] span_generate;
  logic [9:0] span_propagate;

  always_comb begin
    span_generate  = rec.offset[9:0] & rec.length[9:0];
    span_propagate = rec.offset[9:0] | rec.length[9:0];
    for (int d = 1; d < 10; d = 2 * d) begin
      for (int i = 9; i >= d; i--) begin
        span_generate[i]  = span_generate[i] | (span_propagate[i] & span_generate[i-d]);
        span_propagate[i] = span_propagate[i] & span_propagate[i-d];
      end
    end
  end

  assign span_end   = rec.offset[9:0] + rec.length[9:0] - 10'd1;
  assign span_pages = rec.length[17:10];
  assign span_carry = span_generate[9];
  assign span_or    = rec.offset[8:0] | rec.length[8:0];
  assign span_rest  = (rec.offset[9:0] ^ rec.length[9:0]) != {span_or, 1'b0};
  assign span_zero  = (rec.offset[9:0] == 10'd0) & (rec.length[9:0] == 10'd0);

  // length pages 0, 1, 2 and 3 or more
  assign span_page[0] = span_pages == 8'd0;
  assign span_page[1] = span_pages == 8'd1;
  assign span_page[2] = span_pages == 8'd2;
  assign span_page[3] = (span_pages[7:2] != 6'd0) | (span_pages[1:0] == 2'd3);

  always_comb begin
    incoming.rec      = rec;
    incoming.crossing = (span_page[0] & span_carry & span_rest)
                      | (span_page[1] & !(span_carry & span_rest) & !span_zero)
                      | (span_page[2] & span_zero);
    incoming.pages    = (span_page[0] & span_zero)
                      | span_page[3]
                      | (span_page[2] & !span_zero)
                      | (span_page[1] & span_carry & span_rest);
    incoming.last     = span_end;
  end

  // record queue
  entry_t     queue [QUEUE_DEPTH];
  logic [1:0] read_pointer;
  logic [3:0] read_select;
  logic [3:0] read_skip;
  logic [1:0] write_pointer;
  logic [2:0] count;
  logic       push;
  logic       pop;

  // The entry at the write pointer loads every record, and only a push
  // keeps it, so the clock enables do not wait for the issue decision.
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    logic   load;
    logic   entry_clk;
    entry_t stored;

    assign load = rec_valid & (write_pointer == 2'(i));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= incoming;
    end

    assign queue[i] = stored;
  end

  // Head of the queue, or the incoming record when it is empty. The empty
  // flag has its own flop and an inverted copy, so the fields that steer the
  // issue, the hash and the tracker address have a select of their own.
  logic   queue_empty;
  logic   queue_filled;
  logic   head_valid;
  entry_t head_fast;
  entry_t head;

  // The flags that decide the issue are kept for the head entry in their
  // own flops, loaded with the head that the next cycle will have.
  typedef struct packed {
    logic item;
    logic crossing;
    logic request;
    logic response;
  } flags_t;

  function automatic flags_t flags_of(entry_t entry);
    flags_of.item     = entry.rec.item;
    flags_of.crossing = entry.crossing;
    flags_of.request  = entry.rec.request;
    flags_of.response = entry.rec.response;
  endfunction

  flags_t head_flags;
  flags_t fast_flags;
  flags_t flags_stay;
  flags_t flags_next;

  // An empty queue is also read from the count, which loads little, so the
  // flags that steer the issue, the rule memories and the tracker do not
  // wait for the heavily loaded queue_empty.
  logic queue_none;

  assign queue_none = count == 3'd0;
  assign fast_flags = queue_none ? flags_of(incoming) : head_flags;

  // the fast fields read the queue through a one-hot copy of the read pointer
  entry_t queue_fast;

  always_comb begin
    queue_fast = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      queue_fast = queue_fast | (read_select[i] ? queue[i] : '0);
    end
  end

  assign head_valid = !queue_none | rec_valid;
  assign head_fast  = queue_empty ? incoming : queue_fast;
  // The bulk fields read the queue through an inverted one-hot copy, a
  // flop set apart from read_select.
  entry_t queue_slow;

  always_comb begin
    queue_slow = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      queue_slow = queue_slow | (read_skip[i] ? '0 : queue[i]);
    end
  end

  assign head       = queue_filled ? queue_slow : incoming;

  // issue
  logic        second;
  logic [11:0] next_page;
  logic [2:0]  op_history;
  logic        head_op;
  logic        lookup;
  logic        pre_lookup;
  logic        hold;
  logic        issue;

  assign head_op    = fast_flags.request | fast_flags.response;
  assign lookup     = queue_none ? (rec_valid & rec.item) : head_flags.item;
  assign pre_lookup = lookup & fast_flags.crossing & !second;

  // Hold a request or response issued three cycles after another one, because
  // the tracker writes the older one's result in that cycle on its single port.
  assign hold  = head_op & op_history[2];
  assign issue = head_valid & !pre_lookup & !hold;

  assign pop  = issue & !queue_empty;
  assign push = rec_valid & !(queue_empty & issue);

  // An issue takes one record, from the queue or the incoming one, so the
  // count is found for both outcomes and the late issue picks one.
  logic [2:0] count_keep;
  logic [2:0] count_take;

  assign count_keep = count + 3'(rec_valid);
  assign count_take = count_keep - 3'd1;

  // A record that arrives is kept unless it is issued at once, so the count
  // moves by the arrival less the issue, and the late issue picks a result.
  logic empty_issue;
  logic empty_hold;

  assign empty_issue = ({1'b0, count} + 4'(rec_valid)) == 4'd1;
  assign empty_hold  = ({1'b0, count} + 4'(rec_valid)) == 4'd0;

  // head flags after this cycle, for the same head or the one after it
  assign flags_stay = (rec_valid && write_pointer == read_pointer) ? flags_of(incoming) : flags_of(queue[read_pointer]);
  assign flags_next = (rec_valid && write_pointer == read_pointer + 2'd1) ? flags_of(incoming)
                                                                        : flags_of(queue[read_pointer + 2'd1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_flags <= '0;
    end else begin
      head_flags <= pop ? flags_next : flags_stay;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer  <= '0;
      read_select   <= 4'd1;
      read_skip     <= 4'b1110;
      write_pointer <= '0;
      count         <= '0;
      queue_empty   <= 1'b1;
      queue_filled  <= 1'b0;
      second        <= 1'b0;
      op_history    <= '0;
    end else begin
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
        read_select  <= {read_select[2:0], read_select[3]};
        read_skip    <= {read_skip[2:0], read_skip[3]};
      end
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      count        <= issue ? count_take : count_keep;
      queue_empty  <= issue ? empty_issue : empty_hold;
      queue_filled <= issue ? !empty_issue : !empty_hold;
      if (pre_lookup) begin
        second <= 1'b1;
      end else if (issue) begin
        second <= 1'b0;
      end
      op_history <= {op_history[1:0], issue & head_op};
    end
  end

  always_ff @(posedge clk) begin
    // Load it in every cycle of a first lookup, as only the second uses it.
    if (!second) begin
      next_page <= {1'b0, head_fast.rec.offset[20:10]} + 12'd1;
    end
  end

  // show the tracker no request or response without a record
  always_comb begin
    trk_valid             = issue;
    trk_rec               = head.rec;
    trk_rec.request       = queue_none ? (rec_valid & rec.request) : head_flags.request;
    trk_rec.response      = queue_none ? (rec_valid & rec.response) : head_flags.response;
    trk_rec.seg.session   = head_fast.rec.seg.session;
    trk_rec.reference     = head_fast.rec.reference;
  end

  // lookup of this cycle
  lookup_t current;

  always_comb begin
    current.rec         = head.rec;
    current.page        = second ? next_page[10:0] : head.rec.offset[20:10];
    current.beyond      = second & next_page[11];
    current.low         = second ? 10'd0 : head.rec.offset[9:0];
    current.high        = (fast_flags.crossing & !second) ? 10'd1023 : head.last;
    current.second_page = second;
    current.pages       = head.pages;
  end

  // register-port rule operations
  rule_state_t rule_state;
  logic [1:0]  rule_code;
  logic        rule_free;
  logic        rule_access;
  logic        rule_place;
  logic        taken0;

  assign rule_free   = !lookup & !init_busy;
  assign rule_access = (rule_state == RULE_ACCESS) & rule_free;
  assign rule_place  = (rule_state == RULE_PLACE) & rule_free;

  // hash of the lookup, or of the staged rule for an insert
  logic [10:0] lookup_page;
  logic [8:0]  seed_hash0;
  logic [8:0]  seed_hash1;
  logic [8:0]  lookup_hash0;
  logic [8:0]  lookup_hash1;
  logic [8:0]  rule_hash0;
  logic [8:0]  rule_hash1;
  logic [8:0]  hash0;
  logic [8:0]  hash1;

  assign lookup_page  = second ? next_page[10:0] : head_fast.rec.offset[20:10];
  assign seed_hash0   = hash_part(HASH0, {seed0, 40'd0});
  assign seed_hash1   = hash_part(HASH1, {seed1, 40'd0});
  assign lookup_hash0 = hash_part(HASH0, {32'd0, head_fast.rec.key, lookup_page}) ^ seed_hash0;
  assign lookup_hash1 = hash_part(HASH1, {32'd0, head_fast.rec.key, lookup_page}) ^ seed_hash1;
  assign rule_hash0   = hash_part(HASH0, {32'd0, rule_wdata[59:20]}) ^ seed_hash0;
  assign rule_hash1   = hash_part(HASH1, {32'd0, rule_wdata[59:20]}) ^ seed_hash1;
  assign hash0        = lookup ? lookup_hash0 : rule_hash0;
  assign hash1        = lookup ? lookup_hash1 : rule_hash1;

  // rule memories
  logic use_hash;
  logic write0;
  logic write1;
  logic read0;
  logic read1;

  assign use_hash = lookup | (rule_code == OP_INSERT);

  always_comb begin
    write0 = 1'b0;
    write1 = 1'b0;
    read0  = 1'b0;
    read1  = 1'b0;
    if (rule_access) begin
      case (rule_code)
        OP_WRITE: begin
          write0 = !rule_index[9];
          write1 = rule_index[9];
        end
        OP_READ: begin
          read0 = !rule_index[9];
          read1 = rule_index[9];
        end
        OP_INSERT: begin
          read0 = 1'b1;
          read1 = 1'b1;
        end
        default: begin
        end
      endcase
    end
    if (rule_place) begin
      write0 = !taken0;
      write1 = taken0;
    end
  end

  assign rule0_en      = init_busy | lookup | read0 | write0;
  assign rule0_we      = init_busy | write0;
  assign rule0_addr    = init_busy ? init_count : use_hash ? hash0 : rule_index[8:0];
  assign rule0_wr_data = init_busy ? 64'd0 : rule_wdata;

  assign rule1_en      = init_busy | lookup | read1 | write1;
  assign rule1_we      = init_busy | write1;
  assign rule1_addr    = init_busy ? init_count : use_hash ? hash1 : rule_index[8:0];
  assign rule1_wr_data = init_busy ? 64'd0 : rule_wdata;

  // rule operation sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rule_state  <= RULE_IDLE;
      rule_code   <= '0;
      rule_done   <= 1'b0;
      rule_nofit  <= 1'b0;
      rule_placed <= '0;
      taken0      <= 1'b0;
    end else begin
      rule_done <= 1'b0;
      case (rule_state)
        RULE_IDLE: begin
          if (rule_req) begin
            rule_code  <= rule_op;
            rule_state <= RULE_ACCESS;
          end
        end
        RULE_ACCESS: begin
          if (rule_access) begin
            if ((rule_code == OP_READ) | (rule_code == OP_INSERT)) begin
              rule_state <= RULE_WAIT;
            end else begin
              rule_done  <= 1'b1;
              rule_state <= RULE_IDLE;
            end
          end
        end
        RULE_WAIT: begin
          rule_state <= RULE_DATA;
        end
        RULE_DATA: begin
          taken0 <= rule0_rd_data[63];
          if ((rule_code == OP_INSERT) & !(rule0_rd_data[63] & rule1_rd_data[63])) begin
            rule_state <= RULE_PLACE;
          end else begin
            if (rule_code == OP_INSERT) begin
              rule_nofit <= 1'b1;
            end
            rule_done  <= 1'b1;
            rule_state <= RULE_IDLE;
          end
        end
        RULE_PLACE: begin
          if (rule_place) begin
            rule_nofit  <= 1'b0;
            rule_placed <= taken0 ? {1'b1, hash1} : {1'b0, hash0};
            rule_done   <= 1'b1;
            rule_state  <= RULE_IDLE;
          end
        end
        default: begin
          rule_state <= RULE_IDLE;
        end
      endcase
    end
  end

  // read-back data
  always_ff @(posedge clk) begin
    if ((rule_state == RULE_DATA) & (rule_code == OP_READ)) begin
      rule_rdata <= rule_index[9] ? rule1_rd_data : rule0_rd_data;
    end
  end

  // pipeline: issue, memory access, read data
  logic    stage1_issue;
  logic    stage1_pre;
  logic    stage2_issue;
  logic    stage2_pre;
  lookup_t stage1;
  lookup_t stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_issue <= 1'b0;
      stage1_pre   <= 1'b0;
      stage2_issue <= 1'b0;
      stage2_pre   <= 1'b0;
    end else begin
      stage1_issue <= issue;
      stage1_pre   <= pre_lookup;
      stage2_issue <= stage1_issue;
      stage2_pre   <= stage1_pre;
    end
  end

  always_ff @(posedge clk) begin
    stage1 <= current;
    stage2 <= stage1;
  end

  // check of one page against both ways
  logic [63:0] rule0;
  logic [63:0] rule1;
  logic [1:0]  access;
  logic [1:0]  match;
  logic [1:0]  grant;
  logic [1:0]  in_range;
  logic        page_pass;
  logic [3:0]  page_reason;

  assign rule0 = rule0_rd_data;
  assign rule1 = rule1_rd_data;

  always_comb begin
    match[0]    = rule0[63] & (rule0[59:20] == {stage2.rec.key, stage2.page}) & !stage2.beyond;
    match[1]    = rule1[63] & (rule1[59:20] == {stage2.rec.key, stage2.page}) & !stage2.beyond;
    grant[0]    = (stage2.rec.kind != KIND_OTHER) & rule0[60 + int'(stage2.rec.kind)];
    grant[1]    = (stage2.rec.kind != KIND_OTHER) & rule1[60 + int'(stage2.rec.kind)];
    in_range[0] = (rule0[19:10] <= stage2.low) & (stage2.high <= rule0[9:0]);
    in_range[1] = (rule1[19:10] <= stage2.low) & (stage2.high <= rule1[9:0]);
    access      = match & grant;
    page_pass   = |(access & in_range);

    if (match == 2'b00) begin
      page_reason = RSN_NO_RULE;
    end else if (match[0]) begin
      page_reason = grant[0] ? RSN_RANGE : RSN_ACCESS;
    end else begin
      page_reason = grant[1] ? RSN_RANGE : RSN_ACCESS;
    end
  end

  // result of the first page of a crossing item
  logic       first_fail;
  logic [3:0] first_reason;

  always_ff @(posedge clk) begin
    if (stage2_pre) begin
      first_fail   <= !page_pass;
      first_reason <= page_reason;
    end
  end

  // item verdict
  logic       checked;
  logic       deny;
  logic [3:0] reason;

  always_comb begin
    checked = stage2.rec.item & (stage2.rec.seg.cls == CLS_INSPECT);
    deny    = 1'b0;
    reason  = RSN_NONE;
    if (checked) begin
      if (stage2.pages) begin
        deny   = 1'b1;
        reason = RSN_PAGES;
      end else if (stage2.second_page & first_fail) begin
        deny   = 1'b1;
        reason = first_reason;
      end else if (!page_pass) begin
        deny   = 1'b1;
        reason = page_reason;
      end
    end
  end

  // Outputs. The record leaves a cycle ahead of its result, and the
  // verdict registers it beside the result.
  assign check_valid = stage2_issue;
  assign check_rec   = stage2.rec;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      item_deny   <= 1'b0;
      item_reason <= RSN_NONE;
    end else begin
      item_deny   <= stage2_issue & deny;
      item_reason <= stage2_issue ? reason : RSN_NONE;
    end
  end

endmodule
