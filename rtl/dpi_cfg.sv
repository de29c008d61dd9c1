// Register port and counters

module dpi_cfg
  import dpi_pkg::*;
(
  input  logic                    clk_cfg,
  input  logic                    rst_cfg_n,
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    cfg_req,
  input  logic                    cfg_we,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]             cfg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]             cfg_wdata,
  output logic                    cfg_ack,
  output logic [31:0]             cfg_rdata,

  input  logic                    init_done,
  output logic                    pause,
  input  logic                    drained,
  output logic [31:0]             seed0,
  output logic [31:0]             seed1,
  output logic [31:0]             age_period,
  input  logic [5:0]              store_count,

  output logic                    ctx_req,
  output logic                    ctx_we,
  output logic                    ctx_sel,
  output logic [7:0]              ctx_index,
  output logic [31:0]             ctx_wdata,
  output logic                    ctx_open,
  output logic [6:0]              ctx_next,
  input  logic                    ctx_done,
  input  logic [31:0]             ctx_rdata,

  output logic                    rule_req,
  output logic [1:0]              rule_op,
  output logic [9:0]              rule_index,
  output logic [63:0]             rule_wdata,
  input  logic                    rule_done,
  input  logic [63:0]             rule_rdata,
  input  logic                    rule_nofit,
  input  logic [9:0]              rule_placed,

  input  logic [NUM_COUNTERS-1:0] cnt_inc
);

  localparam logic [31:0] ID_VALUE = 32'h4450_4901;
  localparam logic [31:0] SEED0_RESET = 32'h2545_F491;
  localparam logic [31:0] SEED1_RESET = 32'h9E37_79B9;

  // word addresses of the fixed registers
  localparam logic [13:0] ADDR_ID = 14'h000;
  localparam logic [13:0] ADDR_CONTROL = 14'h001;
  localparam logic [13:0] ADDR_STATUS = 14'h002;
  localparam logic [13:0] ADDR_AGE_PERIOD = 14'h003;
  localparam logic [13:0] ADDR_SEED0 = 14'h004;
  localparam logic [13:0] ADDR_SEED1 = 14'h005;
  localparam logic [13:0] ADDR_STORE_COUNT = 14'h006;
  localparam logic [13:0] ADDR_RULE_LO = 14'h008;
  localparam logic [13:0] ADDR_RULE_HI = 14'h009;
  localparam logic [13:0] ADDR_RULE_INDEX = 14'h00A;
  localparam logic [13:0] ADDR_RULE_CMD = 14'h00B;
  localparam logic [13:0] ADDR_RULE_RD_LO = 14'h00C;
  localparam logic [13:0] ADDR_RULE_RD_HI = 14'h00D;

  // register port side, on clk_cfg

  typedef enum logic [2:0] {
    PORT_FLUSH0,
    PORT_FLUSH1,
    PORT_RELEASE,
    PORT_IDLE,
    PORT_WAIT
  } port_state_t;

  port_state_t port_state;
  logic        request;
  logic        ack_seen;
  logic        port_start;
  logic        port_finish;

  logic        acknowledge;
  logic [31:0] read_hold;

  synchronizer u_sync_ack (
    .clk   (clk_cfg),
    .rst_n (rst_cfg_n),
    .d     (acknowledge),
    .q     (ack_seen)
  );

  assign port_start = (port_state == PORT_IDLE) & cfg_req;
  assign port_finish = (port_state == PORT_WAIT) & ack_seen;

  // After a reset the acknowledge synchronizer reads 0 for two cycles
  // whatever the core drives, so the port flushes it before trusting a
  // low acknowledge. A new request then never meets a stale one.
  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      port_state <= PORT_FLUSH0;
      request <= 1'b0;
    end else begin
      case (port_state)
        PORT_FLUSH0: begin
          port_state <= PORT_FLUSH1;
        end
        PORT_FLUSH1: begin
          port_state <= PORT_RELEASE;
        end
        PORT_RELEASE: begin
          if (!ack_seen) begin
            port_state <= PORT_IDLE;
          end
        end
        PORT_IDLE: begin
          if (cfg_req) begin
            port_state <= PORT_WAIT;
            request <= 1'b1;
          end
        end
        PORT_WAIT: begin
          if (ack_seen) begin
            port_state <= PORT_RELEASE;
            request <= 1'b0;
          end
        end
        default: begin
          port_state <= PORT_FLUSH0;
          request <= 1'b0;
        end
      endcase
    end
  end

  // hold the access while it crosses
  logic        hold_clk;
  logic [13:0] hold_addr;
  logic        hold_we;
  logic [31:0] hold_wdata;

  clock_gate u_hold_gate (
    .clk         (clk_cfg),
    .enable      (port_start),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_addr <= cfg_addr[15:2];
    hold_we <= cfg_we;
    hold_wdata <= cfg_wdata;
  end

  // Tell the core the session of each access in the cycle after it is
  // presented, ahead of the request, which waits for the port to go idle
  // and, after a register-port reset, for the flush. noticed falls with
  // cfg_ack, for at least one cycle, so every access gives the core a new
  // rising edge, and notice_index holds until the next access.
  logic       noticed;
  logic [6:0] notice_index;

  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      noticed <= 1'b0;
    end else if (cfg_ack) begin
      noticed <= 1'b0;
    end else if (cfg_req) begin
      noticed <= 1'b1;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (cfg_req && !noticed) begin
      notice_index <= cfg_addr[8:2];
    end
  end

  // acknowledge and read data
  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack <= port_finish;
      cfg_rdata <= (port_finish & !hold_we) ? read_hold : '0;
    end
  end

  // core side, on clk

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_EXEC,
    CORE_WAIT,
    CORE_ACK
  } core_state_t;

  core_state_t core_state;
  logic        waiting;
  logic        req_seen;
  logic        capture;
  logic        dropped;

  synchronizer u_sync_req (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (req_seen)
  );

  assign capture = (core_state == CORE_IDLE) & req_seen & init_done;

  // take the session of each new access, held since noticed rose
  logic notice_seen;
  logic notice_prev;

  synchronizer u_sync_notice (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (noticed),
    .q     (notice_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      notice_prev <= 1'b0;
      ctx_open <= 1'b0;
      ctx_next <= '0;
    end else begin
      notice_prev <= notice_seen;
      ctx_open <= notice_seen & !notice_prev;
      if (notice_seen && !notice_prev) begin
        ctx_next <= notice_index;
      end
    end
  end


  // A gated bank with a reset keeps its gate open while rst_n is low.
  // Simulators that start with the reset already low see no reset edge,
  // so the bank would otherwise never take its reset value there.
  logic in_reset;

  assign in_reset = !rst_n;

  // take the access over from the cfg side
  logic        access_clk;
  logic [13:0] access_addr;
  logic        access_we;
  logic [31:0] access_wdata;

  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (capture | in_reset),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  // Decode the address on the way in, so the read multiplexer starts from
  // flops. Bits 0 to 14 mark the registers and the memory windows, bits
  // 15 and up the counters.
  localparam int HITS = 15 + NUM_COUNTERS;

  function automatic logic [HITS-1:0] decode(logic [13:0] addr);
    decode[0] = addr == ADDR_ID;
    decode[1] = addr == ADDR_CONTROL;
    decode[2] = addr == ADDR_STATUS;
    decode[3] = addr == ADDR_AGE_PERIOD;
    decode[4] = addr == ADDR_SEED0;
    decode[5] = addr == ADDR_SEED1;
    decode[6] = addr == ADDR_STORE_COUNT;
    decode[7] = addr == ADDR_RULE_LO;
    decode[8] = addr == ADDR_RULE_HI;
    decode[9] = addr == ADDR_RULE_INDEX;
    decode[10] = addr == ADDR_RULE_CMD;
    decode[11] = addr == ADDR_RULE_RD_LO;
    decode[12] = addr == ADDR_RULE_RD_HI;
    decode[13] = addr[13:7] == 7'h08;
    decode[14] = addr[13:8] == 6'h08;
    for (int n = 0; n < NUM_COUNTERS; n++) begin
      decode[15 + n] = addr == 14'h040 + 14'(n);
    end
  endfunction

  logic [HITS-1:0] access_hit;

  // The copy is reset so that the ctx and rule port fields are never unknown.
  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_addr <= '0;
      access_hit <= decode(14'd0);
      access_we <= 1'b0;
      access_wdata <= '0;
    end else begin
      access_addr <= hold_addr;
      access_hit <= decode(hold_addr);
      access_we <= hold_we;
      access_wdata <= hold_wdata;
    end
  end

  // decode the address
  logic hit_id;
  logic hit_control;
  logic hit_status;
  logic hit_age_period;
  logic hit_seed0;
  logic hit_seed1;
  logic hit_store_count;
  logic hit_rule_lo;
  logic hit_rule_hi;
  logic hit_rule_index;
  logic hit_rule_cmd;
  logic hit_rule_rd_lo;
  logic hit_rule_rd_hi;
  logic hit_session;
  logic hit_seq;
  logic rule_command;
  logic memory_op;

  assign hit_id = access_hit[0];
  assign hit_control = access_hit[1];
  assign hit_status = access_hit[2];
  assign hit_age_period = access_hit[3];
  assign hit_seed0 = access_hit[4];
  assign hit_seed1 = access_hit[5];
  assign hit_store_count = access_hit[6];
  assign hit_rule_lo = access_hit[7];
  assign hit_rule_hi = access_hit[8];
  assign hit_rule_index = access_hit[9];
  assign hit_rule_cmd = access_hit[10];
  assign hit_rule_rd_lo = access_hit[11];
  assign hit_rule_rd_hi = access_hit[12];
  assign hit_session = access_hit[13];
  assign hit_seq = access_hit[14];

  assign rule_command = hit_rule_cmd & access_we & (access_wdata[31:2] == '0) & (access_wdata[1:0] != 2'd0);
  assign memory_op = hit_session | hit_seq | rule_command;

  // access sequence
  logic exec;
  logic finish;
  logic exec_write;

  assign exec = core_state == CORE_EXEC;
  assign finish = (exec & !memory_op) | ((core_state == CORE_WAIT) & (ctx_done | rule_done));
  assign exec_write = exec & access_we;

  // A request that falls before the result is ready drops the
  // acknowledge. The access itself still completes once it has started.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_state <= CORE_IDLE;
      waiting <= 1'b0;
      acknowledge <= 1'b0;
      dropped <= 1'b0;
      ctx_req <= 1'b0;
      rule_req <= 1'b0;
    end else begin
      ctx_req <= 1'b0;
      rule_req <= 1'b0;
      waiting <= 1'b0;
      if (core_state != CORE_IDLE && !req_seen) begin
        dropped <= 1'b1;
      end
      case (core_state)
        CORE_IDLE: begin
          if (capture) begin
            core_state <= CORE_EXEC;
            dropped <= 1'b0;
          end
        end
        CORE_EXEC: begin
          if (memory_op) begin
            core_state <= CORE_WAIT;
            waiting <= 1'b1;
            ctx_req <= hit_session | hit_seq;
            rule_req <= rule_command;
          end else if (req_seen && !dropped) begin
            core_state <= CORE_ACK;
            acknowledge <= 1'b1;
          end else begin
            core_state <= CORE_IDLE;
          end
        end
        CORE_WAIT: begin
          waiting <= !(ctx_done || rule_done);
          if (ctx_done || rule_done) begin
            if (req_seen && !dropped) begin
              core_state <= CORE_ACK;
              acknowledge <= 1'b1;
            end else begin
              core_state <= CORE_IDLE;
            end
          end
        end
        CORE_ACK: begin
          if (!req_seen) begin
            core_state <= CORE_IDLE;
            acknowledge <= 1'b0;
          end
        end
        default: begin
          core_state <= CORE_IDLE;
          acknowledge <= 1'b0;
        end
      endcase
    end
  end

  // memory ports
  assign ctx_we = access_we;
  assign ctx_sel = hit_session;
  assign ctx_index = hit_session ? {1'b0, access_addr[6:0]} : access_addr[7:0];
  assign ctx_wdata = access_wdata;

  assign rule_op = access_wdata[1:0];

  // small control registers
  logic no_fit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pause <= 1'b0;
      no_fit <= 1'b0;
      rule_index <= '0;
    end else begin
      if (exec_write && hit_control) begin
        pause <= access_wdata[0];
      end
      if (exec_write && hit_rule_index) begin
        rule_index <= access_wdata[9:0];
      end
      if (rule_done && rule_op == 2'd3) begin
        no_fit <= rule_nofit;
        if (!rule_nofit) begin
          rule_index <= rule_placed;
        end
      end
    end
  end

  // wide registers, each behind its own clock gate
  logic        seed0_clk;
  logic        seed1_clk;
  logic        age_clk;
  logic        rule_lo_clk;
  logic        rule_hi_clk;
  logic        rule_rd_clk;
  logic [31:0] rule_lo;
  logic [31:0] rule_hi;
  logic [63:0] rule_rd;
  logic        rule_read_done;

  assign rule_read_done = rule_done & (rule_op == 2'd2);

  clock_gate u_seed0_gate (
    .clk         (clk),
    .enable      ((exec_write & hit_seed0) | in_reset),
    .test_enable (scan_en),
    .gated_clk   (seed0_clk)
  );

  clock_gate u_seed1_gate (
    .clk         (clk),
    .enable      ((exec_write & hit_seed1) | in_reset),
    .test_enable (scan_en),
    .gated_clk   (seed1_clk)
  );

  clock_gate u_age_gate (
    .clk         (clk),
    .enable      ((exec_write & hit_age_period) | in_reset),
    .test_enable (scan_en),
    .gated_clk   (age_clk)
  );

  clock_gate u_rule_lo_gate (
    .clk         (clk),
    .enable      ((exec_write & hit_rule_lo) | in_reset),
    .test_enable (scan_en),
    .gated_clk   (rule_lo_clk)
  );

  clock_gate u_rule_hi_gate (
    .clk         (clk),
    .enable      ((exec_write & hit_rule_hi) | in_reset),
    .test_enable (scan_en),
    .gated_clk   (rule_hi_clk)
  );

  clock_gate u_rule_rd_gate (
    .clk         (clk),
    .enable      (rule_read_done | in_reset),
    .test_enable (scan_en),
    .gated_clk   (rule_rd_clk)
  );

  always_ff @(posedge seed0_clk or negedge rst_n) begin
    if (!rst_n) begin
      seed0 <= SEED0_RESET;
    end else begin
      seed0 <= access_wdata;
    end
  end

  always_ff @(posedge seed1_clk or negedge rst_n) begin
    if (!rst_n) begin
      seed1 <= SEED1_RESET;
    end else begin
      seed1 <= access_wdata;
    end
  end

  always_ff @(posedge age_clk or negedge rst_n) begin
    if (!rst_n) begin
      age_period <= '0;
    end else begin
      age_period <= access_wdata;
    end
  end

  always_ff @(posedge rule_lo_clk or negedge rst_n) begin
    if (!rst_n) begin
      rule_lo <= '0;
    end else begin
      rule_lo <= access_wdata;
    end
  end

  always_ff @(posedge rule_hi_clk or negedge rst_n) begin
    if (!rst_n) begin
      rule_hi <= '0;
    end else begin
      rule_hi <= access_wdata;
    end
  end

  always_ff @(posedge rule_rd_clk or negedge rst_n) begin
    if (!rst_n) begin
      rule_rd <= '0;
    end else begin
      rule_rd <= rule_rdata;
    end
  end

  assign rule_wdata = {rule_hi, rule_lo};

  // counters, one clock gate each
  logic [31:0] counter [NUM_COUNTERS];

  // The upper half counts on a flag that the lower half is all ones,
  // registered with it, so the carry does not ripple through 32 bits.
  for (genvar n = 0; n < NUM_COUNTERS; n++) begin : g_counter
    logic        gated_clk;
    logic [31:0] value;
    logic        low_full;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (cnt_inc[n] | in_reset),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        value    <= '0;
        low_full <= 1'b0;
      end else begin
        value[15:0]  <= value[15:0] + 16'd1;
        value[31:16] <= value[31:16] + 16'(low_full);
        low_full     <= value[15:0] == 16'hFFFE;
      end
    end

    assign counter[n] = value;
  end

  // read multiplexer, one AND-OR level over the decoded addresses
  logic [31:0] register_value;
  logic [31:0] counter_value;

  always_comb begin
    counter_value = '0;
    for (int n = 0; n < NUM_COUNTERS; n++) begin
      counter_value = counter_value | ({32{access_hit[15 + n]}} & counter[n]);
    end
  end

  assign register_value = ({32{hit_id}} & ID_VALUE)
                        | ({32{hit_control}} & {31'd0, pause})
                        | ({32{hit_status}} & {29'd0, no_fit, pause & drained, init_done})
                        | ({32{hit_age_period}} & age_period)
                        | ({32{hit_seed0}} & seed0)
                        | ({32{hit_seed1}} & seed1)
                        | ({32{hit_store_count}} & {26'd0, store_count})
                        | ({32{hit_rule_lo}} & rule_lo)
                        | ({32{hit_rule_hi}} & rule_hi)
                        | ({32{hit_rule_index}} & {22'd0, rule_index})
                        | ({32{hit_rule_rd_lo}} & rule_rd[31:0])
                        | ({32{hit_rule_rd_hi}} & rule_rd[63:32])
                        | counter_value;

  // Read data is loaded once per read, when its result is ready, and
  // holds while the acknowledge crosses to the cfg side. The flag waiting
  // repeats core_state == CORE_WAIT in a flop of its own.
  logic read_clk;
  logic read_load;

  assign read_load = finish & !access_we;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_hold <= waiting ? (ctx_done ? ctx_rdata : '0) : register_value;
  end

endmodule
