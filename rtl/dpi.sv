// S7comm and OPC UA deep-inspection engine

module dpi
  import dpi_pkg::*;
#(
  parameter int COLLISION_DEPTH = 8
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out,

  input  logic        in_tvalid,
  output logic        in_tready,
  input  logic [31:0] in_tdata,
  input  logic [3:0]  in_tkeep,
  input  logic        in_tlast,
  input  logic [39:0] in_tuser,

  output logic        vd_valid,
  input  logic        vd_ready,
  output logic [31:0] vd_data,

  output logic        ev_valid,
  input  logic        ev_ready,
  output logic [63:0] ev_data,

  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata
);

  // chains are stitched after placement
  assign scan_out = '0;

  // resets
  logic rst_n;
  logic rst_cfg_sync_n;

  reset_synchronizer u_rst_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  reset_synchronizer u_rst_cfg (
    .clk       (clk_cfg),
    .rst_in_n  (rst_cfg_n),
    .test_mode (test_mode),
    .rst_out_n (rst_cfg_sync_n)
  );

  // initialization sweeps
  logic intake_init_done;
  logic policy_init_done;
  logic tracker_init_done;
  logic init_done;

  assign init_done = intake_init_done & policy_init_done & tracker_init_done;

  // intake to framer
  logic                  seg_valid;
  logic [31:0]           seg_data;
  logic [3:0]            seg_keep;
  logic                  seg_first;
  logic                  seg_restore;
  logic [2:0]            seg_restore_copy;
  logic                  seg_last;
  seg_info_t             seg_info;
  logic [STATE_BITS-1:0] seg_state;

  // decoder write-back
  logic                  wb_valid;
  logic [7:0]            wb_sd;
  logic [15:0]           wb_index;
  logic [STATE_BITS-1:0] wb_state;

  // decoder records
  logic rec_valid;
  rec_t rec;

  // policy issue to tracker, results to verdict
  logic       trk_valid;
  rec_t       trk_rec;
  logic       chk_valid;
  rec_t       chk_rec;
  logic       item_deny;
  logic [3:0] item_reason;
  logic       trk_full;
  logic       trk_unsolicited;
  logic       insert_ok;

  // verdict to intake
  logic [4:0]   vd_free;
  logic         seg_done;
  logic         block_valid;
  logic [7:0]   block_sd;
  logic [7:0]   look_sd;
  logic         look_blocked;

  // register port to the units
  logic        pause;
  logic        drained;
  logic [31:0] seed0;
  logic [31:0] seed1;
  logic [31:0] age_period;
  logic [5:0]  store_count;

  logic        ctx_req;
  logic        ctx_we;
  logic        ctx_sel;
  logic [7:0]  ctx_index;
  logic [31:0] ctx_wdata;
  logic        ctx_open;
  logic [6:0]  ctx_next;
  logic        ctx_done;
  logic [31:0] ctx_rdata;

  logic        rule_req;
  logic [1:0]  rule_op;
  logic [9:0]  rule_index;
  logic [63:0] rule_wdata;
  logic        rule_done;
  logic [63:0] rule_rdata;
  logic        rule_nofit;
  logic [9:0]  rule_placed;

  logic [NUM_COUNTERS-1:0] cnt_inc;

  // memory ports
  logic         ctx_seq_wr_en;
  logic [7:0]   ctx_seq_wr_addr;
  logic [31:0]  ctx_seq_wr_data;
  logic         ctx_seq_rd_en;
  logic [7:0]   ctx_seq_rd_addr;
  logic [31:0]  ctx_seq_rd_data;

  logic         ctx_parse_wr_en;
  logic [7:0]   ctx_parse_wr_addr;
  logic [31:0]  ctx_parse_wr_data;
  logic         ctx_parse_rd_en;
  logic [7:0]   ctx_parse_rd_addr;
  logic [31:0]  ctx_parse_rd_data;

  logic         carry_wr_en;
  logic [8:0]   carry_wr_addr;
  logic [127:0] carry_wr_data;
  logic         carry_rd_en;
  logic [8:0]   carry_rd_addr;
  logic [127:0] carry_rd_data;

  logic         req_en;
  logic         req_we;
  logic [8:0]   req_addr;
  logic [63:0]  req_wr_data;
  logic [63:0]  req_wr_mask;
  logic [63:0]  req_rd_data;

  logic         rule0_en;
  logic         rule0_we;
  logic [8:0]   rule0_addr;
  logic [63:0]  rule0_wr_data;
  logic [63:0]  rule0_rd_data;

  logic         rule1_en;
  logic         rule1_we;
  logic [8:0]   rule1_addr;
  logic [63:0]  rule1_wr_data;
  logic [63:0]  rule1_rd_data;

  // intake
  dpi_intake u_intake (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .init_all          (init_done),
    .init_done         (intake_init_done),
    .in_tvalid         (in_tvalid),
    .in_tready         (in_tready),
    .in_tdata          (in_tdata),
    .in_tkeep          (in_tkeep),
    .in_tlast          (in_tlast),
    .in_tuser          (in_tuser),
    .seg_valid         (seg_valid),
    .seg_data          (seg_data),
    .seg_keep          (seg_keep),
    .seg_first         (seg_first),
    .seg_restore       (seg_restore),
    .seg_restore_copy  (seg_restore_copy),
    .seg_last          (seg_last),
    .seg_info          (seg_info),
    .seg_state         (seg_state),
    .wb_valid          (wb_valid),
    .wb_sd             (wb_sd),
    .wb_index          (wb_index),
    .wb_state          (wb_state),
    .vd_free           (vd_free),
    .seg_done          (seg_done),
    .block_valid       (block_valid),
    .block_sd          (block_sd),
    .look_sd           (look_sd),
    .look_blocked      (look_blocked),
    .pause             (pause),
    .drained           (drained),
    .ctx_req           (ctx_req),
    .ctx_we            (ctx_we),
    .ctx_sel           (ctx_sel),
    .ctx_index         (ctx_index),
    .ctx_wdata         (ctx_wdata),
    .ctx_open          (ctx_open),
    .ctx_next          (ctx_next),
    .ctx_done          (ctx_done),
    .ctx_rdata         (ctx_rdata),
    .ctx_seq_wr_en     (ctx_seq_wr_en),
    .ctx_seq_wr_addr   (ctx_seq_wr_addr),
    .ctx_seq_wr_data   (ctx_seq_wr_data),
    .ctx_seq_rd_en     (ctx_seq_rd_en),
    .ctx_seq_rd_addr   (ctx_seq_rd_addr),
    .ctx_seq_rd_data   (ctx_seq_rd_data),
    .ctx_parse_wr_en   (ctx_parse_wr_en),
    .ctx_parse_wr_addr (ctx_parse_wr_addr),
    .ctx_parse_wr_data (ctx_parse_wr_data),
    .ctx_parse_rd_en   (ctx_parse_rd_en),
    .ctx_parse_rd_addr (ctx_parse_rd_addr),
    .ctx_parse_rd_data (ctx_parse_rd_data),
    .carry_wr_en       (carry_wr_en),
    .carry_wr_addr     (carry_wr_addr),
    .carry_wr_data     (carry_wr_data),
    .carry_rd_en       (carry_rd_en),
    .carry_rd_addr     (carry_rd_addr),
    .carry_rd_data     (carry_rd_data)
  );

  // PARSER BEGIN
  // framer to aligner
  logic         fr_valid;
  logic         fr_first;
  logic         fr_last;
  seg_info_t    fr_info;
  logic [31:0]  fr_data;
  logic [31:0]  fr_word_n;
  logic [31:0]  fr_pair;
  byte_class_t [3:0] fr_class;
  logic [2:0]   fr_count;
  logic [4:0]   fr_size;
  logic [2:0]   fr_event;
  logic [31:0]  fr_reference;
  logic         fr_malformed;
  logic         fr_opaque;
  logic [89:0]  fr_state;

  // aligner to decoder
  logic         al_valid;
  logic         al_first;
  logic         al_last;
  seg_info_t    al_info;
  logic [55:0]  al_bytes;
  logic [11:0]  al_hash;
  logic         al_item;
  logic [1:0]   al_kind;
  logic [28:0]  al_key;
  logic [20:0]  al_offset;
  logic [17:0]  al_length;
  logic         al_request;
  logic         al_response;
  logic [31:0]  al_reference;
  logic         al_deny;
  logic [3:0]   al_reason;
  logic [89:0]  al_framer;
  logic [31:0]  al_restore;
  logic [138:0] al_walker;

  // packet and chunk framing
  dpi_framer u_framer (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .seg_valid    (seg_valid),
    .seg_data     (seg_data),
    .seg_keep     (seg_keep),
    .seg_first    (seg_first),
    .seg_restore  (seg_restore),
    .seg_restore_copy (seg_restore_copy),
    .seg_last     (seg_last),
    .seg_info     (seg_info),
    .seg_state    (seg_state[89:0]),
    .fr_valid     (fr_valid),
    .fr_first     (fr_first),
    .fr_last      (fr_last),
    .fr_info      (fr_info),
    .fr_data      (fr_data),
    .fr_word_n    (fr_word_n),
    .fr_pair      (fr_pair),
    .fr_class     (fr_class),
    .fr_count     (fr_count),
    .fr_size      (fr_size),
    .fr_event     (fr_event),
    .fr_reference (fr_reference),
    .fr_malformed (fr_malformed),
    .fr_opaque    (fr_opaque),
    .fr_state     (fr_state)
  );

  // field walk
  dpi_aligner u_aligner (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .seg_valid    (seg_valid),
    .seg_first    (seg_first),
    .seg_restore  (seg_restore),
    .seg_info     (seg_info),
    .seg_state    (seg_state[260:90]),
    .fr_valid     (fr_valid),
    .fr_first     (fr_first),
    .fr_last      (fr_last),
    .fr_info      (fr_info),
    .fr_data      (fr_data),
    .fr_word_n    (fr_word_n),
    .fr_pair      (fr_pair),
    .fr_class     (fr_class),
    .fr_count     (fr_count),
    .fr_size      (fr_size),
    .fr_event     (fr_event),
    .fr_reference (fr_reference),
    .fr_malformed (fr_malformed),
    .fr_opaque    (fr_opaque),
    .fr_state     (fr_state),
    .al_valid     (al_valid),
    .al_first     (al_first),
    .al_last      (al_last),
    .al_info      (al_info),
    .al_bytes     (al_bytes),
    .al_hash      (al_hash),
    .al_item      (al_item),
    .al_kind      (al_kind),
    .al_key       (al_key),
    .al_offset    (al_offset),
    .al_length    (al_length),
    .al_request   (al_request),
    .al_response  (al_response),
    .al_reference (al_reference),
    .al_deny      (al_deny),
    .al_reason    (al_reason),
    .al_framer    (al_framer),
    .al_restore   (al_restore),
    .al_walker    (al_walker)
  );

  // keys, records and write-back
  dpi_decoder u_decoder (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .al_valid     (al_valid),
    .al_first     (al_first),
    .al_last      (al_last),
    .al_info      (al_info),
    .al_bytes     (al_bytes),
    .al_hash      (al_hash),
    .al_item      (al_item),
    .al_kind      (al_kind),
    .al_key       (al_key),
    .al_offset    (al_offset),
    .al_length    (al_length),
    .al_request   (al_request),
    .al_response  (al_response),
    .al_reference (al_reference),
    .al_deny      (al_deny),
    .al_reason    (al_reason),
    .al_framer    (al_framer),
    .al_restore   (al_restore),
    .al_walker    (al_walker),
    .rec_valid    (rec_valid),
    .rec          (rec),
    .wb_valid     (wb_valid),
    .wb_sd        (wb_sd),
    .wb_index     (wb_index),
    .wb_state     (wb_state)
  );
  // PARSER END

  // rule lookup
  dpi_policy u_policy (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .init_done     (policy_init_done),
    .rec_valid     (rec_valid),
    .rec           (rec),
    .trk_valid     (trk_valid),
    .trk_rec       (trk_rec),
    .check_valid   (chk_valid),
    .check_rec     (chk_rec),
    .item_deny     (item_deny),
    .item_reason   (item_reason),
    .seed0         (seed0),
    .seed1         (seed1),
    .rule_req      (rule_req),
    .rule_op       (rule_op),
    .rule_index    (rule_index),
    .rule_wdata    (rule_wdata),
    .rule_done     (rule_done),
    .rule_rdata    (rule_rdata),
    .rule_nofit    (rule_nofit),
    .rule_placed   (rule_placed),
    .rule0_en      (rule0_en),
    .rule0_we      (rule0_we),
    .rule0_addr    (rule0_addr),
    .rule0_wr_data (rule0_wr_data),
    .rule0_rd_data (rule0_rd_data),
    .rule1_en      (rule1_en),
    .rule1_we      (rule1_we),
    .rule1_addr    (rule1_addr),
    .rule1_wr_data (rule1_wr_data),
    .rule1_rd_data (rule1_rd_data)
  );

  // request tracking
  dpi_tracker #(
    .COLLISION_DEPTH (COLLISION_DEPTH)
  ) u_tracker (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .init_done   (tracker_init_done),
    .in_valid    (trk_valid),
    .in_rec      (trk_rec),
    .full        (trk_full),
    .unsolicited (trk_unsolicited),
    .insert_ok   (insert_ok),
    .age_period  (age_period),
    .store_count (store_count),
    .req_en      (req_en),
    .req_we      (req_we),
    .req_addr    (req_addr),
    .req_wr_data (req_wr_data),
    .req_wr_mask (req_wr_mask),
    .req_rd_data (req_rd_data)
  );

  // verdicts and events
  dpi_verdict u_verdict (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .check_valid     (chk_valid),
    .check_rec       (chk_rec),
    .item_deny       (item_deny),
    .item_reason     (item_reason),
    .trk_full        (trk_full),
    .trk_unsolicited (trk_unsolicited),
    .insert_ok       (insert_ok),
    .look_sd         (look_sd),
    .look_blocked    (look_blocked),
    .block_valid     (block_valid),
    .block_sd        (block_sd),
    .vd_valid        (vd_valid),
    .vd_ready        (vd_ready),
    .vd_data         (vd_data),
    .ev_valid        (ev_valid),
    .ev_ready        (ev_ready),
    .ev_data         (ev_data),
    .vd_free         (vd_free),
    .seg_done        (seg_done),
    .cnt_inc         (cnt_inc)
  );

  // register port
  dpi_cfg u_cfg (
    .clk_cfg     (clk_cfg),
    .rst_cfg_n   (rst_cfg_sync_n),
    .clk         (clk_core),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .cfg_req     (cfg_req),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .init_done   (init_done),
    .pause       (pause),
    .drained     (drained),
    .seed0       (seed0),
    .seed1       (seed1),
    .age_period  (age_period),
    .store_count (store_count),
    .ctx_req     (ctx_req),
    .ctx_we      (ctx_we),
    .ctx_sel     (ctx_sel),
    .ctx_index   (ctx_index),
    .ctx_wdata   (ctx_wdata),
    .ctx_open    (ctx_open),
    .ctx_next    (ctx_next),
    .ctx_done    (ctx_done),
    .ctx_rdata   (ctx_rdata),
    .rule_req    (rule_req),
    .rule_op     (rule_op),
    .rule_index  (rule_index),
    .rule_wdata  (rule_wdata),
    .rule_done   (rule_done),
    .rule_rdata  (rule_rdata),
    .rule_nofit  (rule_nofit),
    .rule_placed (rule_placed),
    .cnt_inc     (cnt_inc)
  );

  // session context
  sram_2p_256x32 u_ctx_seq (
    .clk     (clk_core),
    .wr_en   (ctx_seq_wr_en),
    .wr_addr (ctx_seq_wr_addr),
    .wr_data (ctx_seq_wr_data),
    .rd_en   (ctx_seq_rd_en),
    .rd_addr (ctx_seq_rd_addr),
    .rd_data (ctx_seq_rd_data)
  );

  sram_2p_256x32 u_ctx_parse (
    .clk     (clk_core),
    .wr_en   (ctx_parse_wr_en),
    .wr_addr (ctx_parse_wr_addr),
    .wr_data (ctx_parse_wr_data),
    .rd_en   (ctx_parse_rd_en),
    .rd_addr (ctx_parse_rd_addr),
    .rd_data (ctx_parse_rd_data)
  );

  // carry area, word i of a session-direction in macro i mod 4
  sram_2p_512x32 u_carry0 (
    .clk     (clk_core),
    .wr_en   (carry_wr_en),
    .wr_addr (carry_wr_addr),
    .wr_data (carry_wr_data[31:0]),
    .rd_en   (carry_rd_en),
    .rd_addr (carry_rd_addr),
    .rd_data (carry_rd_data[31:0])
  );

  sram_2p_512x32 u_carry1 (
    .clk     (clk_core),
    .wr_en   (carry_wr_en),
    .wr_addr (carry_wr_addr),
    .wr_data (carry_wr_data[63:32]),
    .rd_en   (carry_rd_en),
    .rd_addr (carry_rd_addr),
    .rd_data (carry_rd_data[63:32])
  );

  sram_2p_512x32 u_carry2 (
    .clk     (clk_core),
    .wr_en   (carry_wr_en),
    .wr_addr (carry_wr_addr),
    .wr_data (carry_wr_data[95:64]),
    .rd_en   (carry_rd_en),
    .rd_addr (carry_rd_addr),
    .rd_data (carry_rd_data[95:64])
  );

  sram_2p_512x32 u_carry3 (
    .clk     (clk_core),
    .wr_en   (carry_wr_en),
    .wr_addr (carry_wr_addr),
    .wr_data (carry_wr_data[127:96]),
    .rd_en   (carry_rd_en),
    .rd_addr (carry_rd_addr),
    .rd_data (carry_rd_data[127:96])
  );

  // outstanding requests
  sram_1p_512x64 u_req (
    .clk     (clk_core),
    .en      (req_en),
    .we      (req_we),
    .addr    (req_addr),
    .wr_data (req_wr_data),
    .wr_mask (req_wr_mask),
    .rd_data (req_rd_data)
  );

  // rule table, one way in each macro
  sram_1p_512x64 u_rule0 (
    .clk     (clk_core),
    .en      (rule0_en),
    .we      (rule0_we),
    .addr    (rule0_addr),
    .wr_data (rule0_wr_data),
    .wr_mask ({64{1'b1}}),
    .rd_data (rule0_rd_data)
  );

  sram_1p_512x64 u_rule1 (
    .clk     (clk_core),
    .en      (rule1_en),
    .we      (rule1_we),
    .addr    (rule1_addr),
    .wr_data (rule1_wr_data),
    .wr_mask ({64{1'b1}}),
    .rd_data (rule1_rd_data)
  );

endmodule
