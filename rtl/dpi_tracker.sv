// Request tracker

module dpi_tracker
  import dpi_pkg::*;
#(
  parameter int COLLISION_DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        init_done,

  input  logic        in_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  rec_t        in_rec,
  // verilator lint_on UNUSEDSIGNAL
  output logic        full,
  output logic        unsolicited,
  input  logic        insert_ok,

  input  logic [31:0] age_period,
  output logic [5:0]  store_count,

  output logic        req_en,
  output logic        req_we,
  output logic [8:0]  req_addr,
  output logic [63:0] req_wr_data,
  output logic [63:0] req_wr_mask,
  input  logic [63:0] req_rd_data
);

  localparam int DEPTH = COLLISION_DEPTH;

  typedef enum logic [1:0] {
    STEP_REQUEST,
    STEP_RESPONSE,
    STEP_AGE
  } step_t;

  // session and request reference
  typedef struct packed {
    logic [6:0]  session;
    logic [31:0] number;
  } key_t;

  // change made by one step in its output cycle
  typedef struct packed {
    logic [63:0]      word;
    logic [1:0]       mask;
    logic             change;
    logic             store_insert;
    logic             store_remove;
    logic [DEPTH-1:0] store_select;
  } update_t;

  typedef struct packed {
    update_t update;
    logic    full;
    logic    unsolicited;
  } result_t;

  function automatic logic [8:0] set_of(key_t key);
    return {key.session, key.number[1:0]};
  endfunction

  function automatic logic [31:0] age_entry(logic [31:0] entry);
    if (entry[31] & entry[30]) begin
      return 32'd0;
    end
    return {entry[31], entry[31], entry[29:0]};
  endfunction

  // entries of a set word that hold the tag
  function automatic logic [1:0] tag_hits(logic [63:0] word, logic [29:0] tag);
    return {word[63] & (word[61:32] == tag), word[31] & (word[29:0] == tag)};
  endfunction

  // step on a set word, its valid and matching entries, and the store's used and matching entries
  function automatic result_t evaluate(step_t step, logic [29:0] tag, logic [63:0] word, logic [1:0] valid,
                                       logic [1:0] match, logic [DEPTH-1:0] used, logic [DEPTH-1:0] hit);
    result_t          result;
    logic [31:0]      fresh;
    logic             match0;
    logic             match1;
    logic [DEPTH-1:0] free_first;
    logic [DEPTH-1:0] hit_first;
    logic             free_seen;
    logic             hit_seen;
    logic [DEPTH-1:0] lower;

    fresh  = {2'b10, tag};
    match0 = match[0];
    match1 = match[1];

    // first free and first matching entry, each from its own reduction
    free_seen = !(&used);
    hit_seen  = |hit;
    for (int i = 0; i < DEPTH; i++) begin
      lower         = (DEPTH'(1) << i) - DEPTH'(1);
      free_first[i] = !used[i] & ((used & lower) == lower);
      hit_first[i]  = hit[i] & ((hit & lower) == '0);
    end

    result             = '0;
    result.update.word = word;
    case (step)
      STEP_REQUEST: begin
        if (!valid[0]) begin
          result.update.word[31:0] = fresh;
          result.update.mask       = 2'b01;
          result.update.change     = 1'b1;
        end else if (!valid[1]) begin
          result.update.word[63:32] = fresh;
          result.update.mask        = 2'b10;
          result.update.change      = 1'b1;
        end else if (free_seen) begin
          result.update.store_insert = 1'b1;
          result.update.store_select = free_first;
        end else begin
          result.full = 1'b1;
        end
      end
      STEP_RESPONSE: begin
        if (match0) begin
          result.update.word[31:0] = 32'd0;
          result.update.mask       = 2'b01;
          result.update.change     = 1'b1;
        end else if (match1) begin
          result.update.word[63:32] = 32'd0;
          result.update.mask        = 2'b10;
          result.update.change      = 1'b1;
        end else if (hit_seen) begin
          result.update.store_remove = 1'b1;
          result.update.store_select = hit_first;
        end else begin
          result.unsolicited = 1'b1;
        end
      end
      default: begin
        result.update.word   = {age_entry(word[63:32]), age_entry(word[31:0])};
        result.update.mask   = 2'b11;
        result.update.change = valid[0] | valid[1];
      end
    endcase
    return result;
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

  // pipeline stages after issue: memory access, read data, output
  logic    access_valid;
  step_t   access_step;
  logic    access_first;
  key_t    access_key;
  logic    data_valid;
  step_t   data_step;
  logic    data_first;
  key_t    data_key;
  logic    out_valid;
  step_t   out_step;
  logic    out_first;
  key_t    out_key;
  update_t out_result;
  update_t out_base;
  update_t out_committed;
  logic    out_pick;

  logic out_op;
  logic out_age;

  // kind of the output step, in flops of its own
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_op  <= 1'b0;
      out_age <= 1'b0;
    end else begin
      out_op  <= data_valid & (data_step != STEP_AGE);
      out_age <= data_valid & (data_step == STEP_AGE);
    end
  end

  // writes not yet visible to a read issued two cycles earlier
  logic [63:0] last_word;
  logic [1:0]  last_hits;
  logic [1:0]  pending_hits;
  logic [1:0]  last_valid;
  logic [1:0]  pending_valid_bits;
  logic        last_valid_next;
  logic [8:0]  last_set_next;
  logic        pending_valid;
  logic [8:0]  pending_set;
  logic [63:0] pending_word;
  logic        pending_valid_next;
  logic [8:0]  pending_set_next;

  // collision store
  logic [DEPTH-1:0] store_used;
  logic [DEPTH-1:0] store_aged;
  key_t             store_key [DEPTH];

  // aging sweep
  logic [31:0] age_count;
  logic        age_near;
  logic        age_tick;
  logic        age_due;
  logic        sweep_active;
  logic        sweep_first;
  logic [8:0]  sweep_set;
  logic        age_busy;
  logic        age_go;
  logic        age_step;

  // issue
  logic issue_op;
  logic read_op;
  key_t issue_key;

  assign issue_op  = in_valid & (in_rec.request | in_rec.response);
  assign issue_key = {in_rec.seg.session, in_rec.reference};

  // Read the set for every request or response shown, issued or not, so the
  // address does not wait for the issue decision. The policy shows none without
  // a record, and holds one that would meet a write of the output stage.
  assign read_op = (in_rec.request | in_rec.response) & !out_op & !init_busy;

  // Start an aging step only when no other step of the sweep is in flight and
  // nothing is pending, so at most one aging write ever waits for the port.
  assign age_busy = (access_valid & (access_step == STEP_AGE))
                  | (data_valid & (data_step == STEP_AGE))
                  | out_age;
  assign age_go   = sweep_active & !init_busy & !read_op & !out_op & !pending_valid & !age_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      data_valid   <= 1'b0;
      out_valid    <= 1'b0;
    end else begin
      access_valid <= issue_op | age_go;
      data_valid   <= access_valid;
      out_valid    <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    // a record shown but not read starts no step, so its fields may load anyway
    if (in_rec.request | in_rec.response) begin
      access_step <= in_rec.request ? STEP_REQUEST : STEP_RESPONSE;
      access_key  <= issue_key;
    end else begin
      access_step <= STEP_AGE;
      access_key  <= {sweep_set[8:2], 30'd0, sweep_set[1:0]};
    end
    access_first <= age_go & sweep_first;
    data_step    <= access_step;
    data_first   <= access_first;
    data_key     <= access_key;
  end

  // Compare sets and keys one stage ahead, against what the forwarding
  // registers will hold when the read data arrives, to keep the compares out
  // of the read data stage.
  logic [8:0] access_set;
  logic [8:0] data_set;
  logic [8:0] out_set;
  logic       hit_last;
  logic       hit_pending;
  logic       hit_out;
  logic       same_key;

  assign access_set = set_of(access_key);
  assign data_set   = set_of(data_key);
  assign out_set    = set_of(out_key);

  always_ff @(posedge clk) begin
    hit_last    <= last_valid_next & (last_set_next == access_set);
    hit_pending <= pending_valid_next & (pending_set_next == access_set);
    hit_out     <= data_valid & (data_set == access_set);
    same_key    <= data_key == access_key;
  end

  // latest word of the set, forwarded over the read data
  logic [63:0] base_word;
  logic [63:0] commit_word;

  always_comb begin
    if (hit_last) begin
      base_word = last_word;
    end else if (hit_pending) begin
      base_word = pending_word;
    end else begin
      base_word = req_rd_data;
    end
    if (hit_out) begin
      commit_word = out_result.word;
    end else begin
      commit_word = base_word;
    end
  end

  // store entries as left by the step in its output cycle
  logic [DEPTH-1:0] store_hit;
  logic [DEPTH-1:0] store_expired;
  logic [DEPTH-1:0] commit_used;
  logic [DEPTH-1:0] commit_hit;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      store_hit[i] = store_used[i] & (store_key[i] == data_key);
    end
    store_expired = store_used & store_aged;
    commit_used   = store_used;
    commit_hit    = store_hit;
    if (out_op & out_result.store_insert) begin
      commit_used = store_used | out_result.store_select;
      if (same_key) begin
        commit_hit = store_hit | out_result.store_select;
      end
    end
    if (out_op & out_result.store_remove) begin
      commit_used = store_used & ~out_result.store_select;
      commit_hit  = store_hit & ~out_result.store_select;
    end
    if (out_age & out_first) begin
      commit_used = store_used & ~store_expired;
      commit_hit  = store_hit & ~store_expired;
    end
  end

  // Evaluate both outcomes of the older step in the output stage. Both
  // updates are registered and the commit picks one a cycle later, so
  // insert_ok from the verdict drives only the flags and the flop of the pick.
  result_t base_result;
  result_t commit_result;
  logic    out_commit;

  // Compare the tag with every source of the word in parallel, so the
  // forwarding selects reach the compares as single bits.
  logic [29:0] data_tag;
  logic [1:0]  base_match;
  logic [1:0]  out_match;
  logic [1:0]  commit_match;
  logic [1:0]  base_valid;
  logic [1:0]  out_valid_bits;
  logic [1:0]  commit_valid;

  assign data_tag     = data_key.number[31:2];
  assign base_match   = hit_last ? last_hits : hit_pending ? pending_hits : tag_hits(req_rd_data, data_tag);
  assign base_valid   = hit_last ? last_valid : hit_pending ? pending_valid_bits : {req_rd_data[63], req_rd_data[31]};
  assign out_valid_bits = out_pick ? {out_committed.word[63], out_committed.word[31]} : {out_base.word[63], out_base.word[31]};
  assign commit_valid = hit_out ? out_valid_bits : base_valid;
  assign out_match    = out_pick ? tag_hits(out_committed.word, data_tag) : tag_hits(out_base.word, data_tag);
  assign commit_match = hit_out ? out_match : base_match;

  assign base_result   = evaluate(data_step, data_tag, base_word, base_valid, base_match, store_used, store_hit);
  assign commit_result = evaluate(data_step, data_tag, commit_word, commit_valid, commit_match, commit_used, commit_hit);
  assign out_commit    = out_age | (out_op & insert_ok);

  always_ff @(posedge clk) begin
    out_step      <= data_step;
    out_first     <= data_first;
    out_key       <= data_key;
    out_base      <= base_result.update;
    out_committed <= commit_result.update;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_pick <= 1'b0;
    end else begin
      out_pick <= out_commit;
    end
  end

  assign out_result = out_pick ? out_committed : out_base;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full        <= 1'b0;
      unsolicited <= 1'b0;
    end else begin
      full        <= data_valid & (out_commit ? commit_result.full : base_result.full);
      unsolicited <= data_valid & (out_commit ? commit_result.unsolicited : base_result.unsolicited);
    end
  end

  // writes in the output cycle
  logic op_commit;
  logic op_write;
  logic age_write;
  logic age_defer;
  logic drain;
  logic pending_hit;
  logic write;
  logic port_write;

  assign op_commit   = out_op & insert_ok;
  assign op_write    = op_commit & out_result.change;
  assign age_write   = out_age & out_result.change & !read_op;
  assign age_defer   = out_age & out_result.change & read_op;
  assign drain       = pending_valid & !read_op & !out_valid;
  assign pending_hit = pending_valid & (pending_set == out_set);
  assign write       = op_write | age_write | drain;

  // A changing step writes whether or not it commits, and insert_ok only
  // clears the mask, so the late commit stays off the enable pins.
  assign port_write  = (out_op & out_result.change) | age_write | drain;

  // request memory port
  logic [1:0] write_entries;
  logic [8:0] other_addr;

  assign write_entries = out_result.mask | {2{pending_hit}};

  assign req_en      = init_busy | read_op | age_go | port_write;
  assign req_we      = init_busy | (port_write & !read_op);
  // aging reads start only with the output stage and pending write empty
  assign other_addr  = init_busy ? init_count
                     : out_valid ? out_set
                     : pending_valid ? pending_set
                     : sweep_set;
  assign req_addr    = read_op ? set_of(issue_key) : other_addr;
  assign req_wr_data = init_busy ? 64'd0 : out_valid ? out_result.word : pending_word;
  assign req_wr_mask = (init_busy | !out_valid) ? {64{1'b1}}
                     : {{32{write_entries[1] & (out_age | insert_ok)}}, {32{write_entries[0] & (out_age | insert_ok)}}};

  always_comb begin
    last_valid_next    = write;
    last_set_next      = out_valid ? out_set : pending_set;
    pending_valid_next = pending_valid;
    pending_set_next   = out_age ? out_set : pending_set;
    if (age_defer) begin
      pending_valid_next = 1'b1;
    end else if (drain | (op_write & pending_hit)) begin
      pending_valid_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= pending_valid_next;
    end
  end

  // The forwarding words are compared with the tag as they load, against
  // the step that will read them, and their valid bits kept apart.
  logic [63:0] last_word_next;
  logic [63:0] pending_word_next;

  assign last_word_next    = out_valid ? out_result.word : pending_word;
  assign pending_word_next = out_age ? out_result.word : pending_word;

  always_ff @(posedge clk) begin
    last_word    <= last_word_next;
    pending_set  <= pending_set_next;
    pending_word <= pending_word_next;
    last_hits    <= tag_hits(last_word_next, access_key.number[31:2]);
    pending_hits <= tag_hits(pending_word_next, access_key.number[31:2]);
    last_valid         <= {last_word_next[63], last_word_next[31]};
    pending_valid_bits <= {pending_word_next[63], pending_word_next[31]};
  end

  // collision store entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_store
    logic load;
    logic entry_clk;
    key_t stored;

    assign load = op_commit & out_result.store_insert & out_result.store_select[i];

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= out_key;
    end

    assign store_key[i] = stored;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        store_used[i] <= 1'b0;
        store_aged[i] <= 1'b0;
      end else if (out_age & out_first) begin
        store_used[i] <= store_used[i] & !store_aged[i];
        store_aged[i] <= store_used[i] & !store_aged[i];
      end else if (load) begin
        store_used[i] <= 1'b1;
        store_aged[i] <= 1'b0;
      end else if (op_commit & out_result.store_remove & out_result.store_select[i]) begin
        store_used[i] <= 1'b0;
        store_aged[i] <= 1'b0;
      end
    end
  end

  // entries in use
  logic [5:0] used_count;

  always_comb begin
    used_count = '0;
    for (int i = 0; i < DEPTH; i++) begin
      used_count = used_count + 6'(store_used[i]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_count <= '0;
    end else begin
      store_count <= used_count;
    end
  end

  // Sweep start every age_period cycles. The sweep advances one cycle after
  // its step starts, which is early enough because age_busy holds the next
  // step off for three cycles.
  // The period compare is registered a cycle ahead, against the count the
  // next cycle will hold, so a new period takes effect one cycle later.
  assign age_tick = (age_period != 32'd0) & age_near;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age_count    <= '0;
      age_due      <= 1'b0;
      sweep_active <= 1'b0;
      sweep_first  <= 1'b0;
      sweep_set    <= '0;
      age_step     <= 1'b0;
      age_near     <= 1'b0;
    end else begin
      age_step <= age_go;
      if ((age_period == 32'd0) | age_tick) begin
        age_count <= '0;
        age_near  <= age_period == 32'd1;
      end else begin
        age_count <= age_count + 32'd1;
        age_near  <= {1'b0, age_count} + 33'd2 >= {1'b0, age_period};
      end

      if (age_tick) begin
        age_due <= 1'b1;
      end else if (!sweep_active | (age_period == 32'd0)) begin
        age_due <= 1'b0;
      end

      if (age_due & !sweep_active) begin
        sweep_active <= 1'b1;
        sweep_first  <= 1'b1;
        sweep_set    <= '0;
      end else if (age_step) begin
        sweep_first <= 1'b0;
        sweep_set   <= sweep_set + 9'd1;
        if (sweep_set == 9'd511) begin
          sweep_active <= 1'b0;
        end
      end
    end
  end

endmodule
