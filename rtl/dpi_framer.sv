// TPKT/COTP and OPC UA chunk framer

module dpi_framer
  import dpi_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  seg_valid,
  input  logic [31:0]           seg_data,
  input  logic [3:0]            seg_keep,
  input  logic                  seg_first,
  input  logic                  seg_restore,
  input  logic [2:0]            seg_restore_copy,
  input  logic                  seg_last,
  input  seg_info_t             seg_info,
  input  logic [89:0]           seg_state,

  output logic                  fr_valid,
  output logic                  fr_first,
  output logic                  fr_last,
  output seg_info_t             fr_info,
  output logic [31:0]           fr_data,
  output logic [31:0]           fr_word_n,
  output logic [31:0]           fr_pair,
  output byte_class_t [3:0]     fr_class,
  output logic [2:0]            fr_count,
  output logic [4:0]            fr_size,
  output logic [2:0]            fr_event,
  output logic [31:0]           fr_reference,
  output logic                  fr_malformed,
  output logic                  fr_opaque,
  output logic [89:0]           fr_state
);

  // phases, S7comm then OPC UA
  localparam int K0     = 0;
  localparam int K1     = 1;
  localparam int K2L    = 2;
  localparam int K4     = 3;
  localparam int K5     = 4;
  localparam int K6     = 5;
  localparam int KPAY   = 6;
  localparam int KPAYE  = 7;
  localparam int KSKIP  = 8;
  localparam int C0     = 9;
  localparam int C1     = 10;
  localparam int C2     = 11;
  localparam int C3     = 12;
  localparam int C4S    = 13;
  localparam int CSKIP  = 14;
  localparam int M_HDR  = 15;
  localparam int M_BODY = 16;
  localparam int O_CH   = 17;
  localparam int O_ULEN = 18;
  localparam int O_URI  = 19;
  localparam int O_CLEN = 20;
  localparam int O_CB   = 21;
  localparam int O_TLEN = 22;
  localparam int O_TB   = 23;
  localparam int O_SEQ  = 24;
  localparam int O_RID  = 25;
  localparam int O_BODY = 26;
  localparam int DEAD   = 27;
  localparam int NP     = 28;

  localparam int OPC_BASE = 9;

  // message types and chunk types
  localparam logic [1:0] MT_SKIP = 2'd0;
  localparam logic [1:0] MT_OPN  = 2'd1;
  localparam logic [1:0] MT_MSG  = 2'd2;
  localparam logic [1:0] MT_CLO  = 2'd3;
  localparam logic [1:0] CT_F    = 2'd0;
  localparam logic [1:0] CT_C    = 2'd1;
  localparam logic [1:0] CT_A    = 2'd2;

  // message end events
  localparam logic [2:0] EV_NONE  = 3'd0;
  localparam logic [2:0] EV_PDU   = 3'd1;
  localparam logic [2:0] EV_MSGF  = 3'd2;
  localparam logic [2:0] EV_ABORT = 3'd3;
  localparam logic [2:0] EV_REQ   = 3'd4;
  localparam logic [2:0] EV_RSP   = 3'd5;

  localparam logic [23:0] MAXC = 24'hFFFFFF;

  // field size in bytes, 0 for a counted field, -1 for a field that runs to the packet end
  function automatic int field_size(int p);
    case (p)
      K2L:    return 2;
      C4S:    return 4;
      M_HDR:  return 16;
      O_CH:   return 4;
      O_ULEN: return 4;
      O_CLEN: return 4;
      O_TLEN: return 4;
      O_SEQ:  return 4;
      O_RID:  return 4;
      O_URI:  return 0;
      O_CB:   return 0;
      O_TB:   return 0;
      KPAY:   return -1;
      KPAYE:  return -1;
      KSKIP:  return -1;
      CSKIP:  return -1;
      M_BODY: return -1;
      O_BODY: return -1;
      default: return 1;
    endcase
  endfunction

  // phases after the length field, where the packet end counter runs
  function automatic logic past_length(int p);
    return (p == K4) || (p == K5) || (p == K6) || (p == KPAY) || (p == KPAYE) || (p == KSKIP)
        || ((p >= CSKIP) && (p <= O_BODY));
  endfunction

  // field size and counter flag of each phase
  // Index the walk with these tables, not with the functions: Yosys keeps a function
  // result as logic, and a part-select by it reads the whole walk as one word, which
  // closes a false combinational loop through the lanes.
  typedef int phase_table_t [NP];

  function automatic phase_table_t size_table();
    phase_table_t v;
    for (int q = 0; q < NP; q++) begin
      v[q] = field_size(q);
    end
    return v;
  endfunction

  function automatic logic [NP-1:0] past_length_mask();
    logic [NP-1:0] v;
    for (int q = 0; q < NP; q++) begin
      v[q] = past_length(q);
    end
    return v;
  endfunction

  localparam phase_table_t FIELD_SIZE = size_table();
  localparam logic [NP-1:0] PAST_LENGTH = past_length_mask();

  // security policy URI of an unencrypted channel
  function automatic logic [7:0] none_uri(logic [5:0] index);
    case (index)
      6'd0:  return "h";
      6'd1:  return "t";
      6'd2:  return "t";
      6'd3:  return "p";
      6'd4:  return ":";
      6'd5:  return "/";
      6'd6:  return "/";
      6'd7:  return "o";
      6'd8:  return "p";
      6'd9:  return "c";
      6'd10: return "f";
      6'd11: return "o";
      6'd12: return "u";
      6'd13: return "n";
      6'd14: return "d";
      6'd15: return "a";
      6'd16: return "t";
      6'd17: return "i";
      6'd18: return "o";
      6'd19: return "n";
      6'd20: return ".";
      6'd21: return "o";
      6'd22: return "r";
      6'd23: return "g";
      6'd24: return "/";
      6'd25: return "U";
      6'd26: return "A";
      6'd27: return "/";
      6'd28: return "S";
      6'd29: return "e";
      6'd30: return "c";
      6'd31: return "u";
      6'd32: return "r";
      6'd33: return "i";
      6'd34: return "t";
      6'd35: return "y";
      6'd36: return "P";
      6'd37: return "o";
      6'd38: return "l";
      6'd39: return "i";
      6'd40: return "c";
      6'd41: return "y";
      6'd42: return "#";
      6'd43: return "N";
      6'd44: return "o";
      6'd45: return "n";
      6'd46: return "e";
      default: return 8'h00;
    endcase
  endfunction

  // x + d for a small signed d, with the carry into the upper bits looked ahead
  function automatic logic [23:0] add_small(logic [23:0] x, logic signed [4:0] d);
    logic signed [5:0] low;
    logic              carry;
    logic              borrow;
    logic [23:0]       below;
    logic [23:0]       r;
    low = $signed({2'b00, x[3:0]}) + $signed({d[4], d});
    carry = !low[5] && low[4];
    borrow = low[5];
    r = x;
    r[3:0] = low[3:0];
    for (int k = 4; k < 24; k++) begin
      below = ((24'd1 << k) - 24'd1) & ~24'hF;
      r[k] = x[k] ^ (carry && ((x & below) == below)) ^ (borrow && ((x & below) == '0));
    end
    return r;
  endfunction

  // saturating count from a signed 32-bit length
  function automatic logic [23:0] count_of(logic [31:0] value);
    if (value[31]) begin
      return '0;
    end
    if (value[30:24] != '0) begin
      return MAXC;
    end
    return value[23:0];
  endfunction

  // live state
  logic [NP-1:0] phase;
  logic [23:0]   rem;
  logic [4:1]    rem_eq_r;
  logic [4:1]    rem_gt_r;
  logic [23:0]   left;
  logic [4:1]    left_eq_r;
  logic [23:0]   hist;
  logic [31:0]   rid;
  logic [1:0]    mtype;
  logic [1:0]    ctype;
  logic          mismatch;

  // word inputs
  logic       inspect;
  logic       restore;
  logic       restore_h;
  logic       restore_w;
  logic       restore_x;
  logic       proto;
  logic [2:0] nbytes;
  logic [3:0] lane_valid;

  assign inspect = seg_valid && (seg_info.cls == CLS_INSPECT);
  // The start-state select, from four flops of the intake that agree with
  // seg_restore whenever seg_valid is set, each for one group of the select's
  // loads: the phase and the history, the counts' flags and the message
  // fields, the reference, and the counts.
  assign restore = seg_restore;
  assign restore_h = !seg_restore_copy[0];
  assign restore_w = seg_restore_copy[1];
  assign restore_x = !seg_restore_copy[2];
  assign proto = seg_info.proto;
  assign lane_valid = seg_keep;

  always_comb begin
    case (seg_keep)
      4'b0001: nbytes = 3'd1;
      4'b0011: nbytes = 3'd2;
      4'b0111: nbytes = 3'd3;
      4'b1111: nbytes = 3'd4;
      default: nbytes = 3'd0;
    endcase
  end

  // select the start state, restored or live
  logic [NP-1:0] p0;
  logic [23:0]   left0;
  logic [23:0]   hist0;
  logic [31:0]   rid0;
  logic [1:0]    mtype0;
  logic [1:0]    ctype0;
  logic          mismatch0;
  logic [4:0]    code_in;

  always_comb begin
    code_in = seg_state[4:0];
    p0 = '0;
    if (code_in == 5'd31) begin
      p0[DEAD] = 1'b1;
    end else if (proto && (code_in <= 5'(NP - 2 - OPC_BASE))) begin
      p0[OPC_BASE + int'(code_in)] = 1'b1;
    end else if (!proto && (code_in < 5'(OPC_BASE))) begin
      p0[int'(code_in)] = 1'b1;
    end
    left0 = seg_state[52:29];
    hist0 = seg_state[76:53];
    rid0 = seg_state[84:53];
    mtype0 = seg_state[86:85];
    ctype0 = seg_state[88:87];
    mismatch0 = seg_state[89];
    if (!restore) begin
      p0 = phase;
      hist0 = hist;
    end
    if (!restore_h) begin
      left0 = left;
      mtype0 = mtype;
      ctype0 = ctype;
      mismatch0 = mismatch;
    end
    if (!restore_w) begin
      rid0 = rid;
    end
  end

  // count left after the word, from the saved count or the live one
  logic [23:0] value0;
  logic [23:0] value_saved;
  logic [23:0] value_live;

  always_comb begin
    value_saved = (seg_state[28:5] == MAXC - 24'd1) ? MAXC : add_small(seg_state[28:5], 5'd1 - 5'(nbytes));
    value_live = (rem == MAXC) ? MAXC : add_small(rem, -5'(nbytes));
    value0 = restore_x ? value_saved : value_live;
  end

  // byte window: index k holds stream byte k-3 relative to lane 0
  logic [55:0] stream;
  logic [7:0]  wb [7];

  assign stream = {seg_data, hist0};

  always_comb begin
    for (int k = 0; k < 7; k++) begin
      wb[k] = stream[8*k +: 8];
    end
  end

  // field values ending at each lane
  logic [31:0] le32 [4];
  logic [15:0] be16 [4];
  logic [23:0] cnt [4];
  logic        pos32 [4];
  logic [3:0]  cnt_eq [4];
  logic [3:0]  cnt_gt [4];
  logic [3:0]  l_eq [4];
  logic [3:0]  s_eq [4];
  logic        s_ok [4];
  logic        l_ok [4];
  logic [1:0]  tw_type [5];
  logic        tw_ok [5];
  logic        tw_fonly [5];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      le32[i] = stream[8*i +: 32];
      be16[i] = {wb[i+2], wb[i+3]};
      cnt[i] = count_of(le32[i]);
      pos32[i] = !le32[i][31] && (le32[i] != '0);
      for (int k = 0; k < 4; k++) begin
        cnt_eq[i][k] = (cnt[i] == 24'(k));
        cnt_gt[i][k] = (cnt[i] > 24'(k));
        l_eq[i][k] = (be16[i] == 16'(k + 4));
        s_eq[i][k] = (le32[i] == 32'(k + 8));
      end
      s_ok[i] = (le32[i] >= 32'd8) && (le32[i] <= 32'h00FF_FFFF);
      l_ok[i] = (be16[i] >= 16'd7);
    end

    // message type in the three bytes ending at lane k - 1
    for (int k = 0; k < 5; k++) begin
      tw_ok[k] = 1'b1;
      tw_fonly[k] = 1'b1;
      tw_type[k] = MT_SKIP;
      case ({wb[k], wb[k+1], wb[k+2]})
        "HEL": tw_type[k] = MT_SKIP;
        "ACK": tw_type[k] = MT_SKIP;
        "ERR": tw_type[k] = MT_SKIP;
        "RHE": tw_type[k] = MT_SKIP;
        "OPN": tw_type[k] = MT_OPN;
        "MSG": begin
          tw_type[k] = MT_MSG;
          tw_fonly[k] = 1'b0;
        end
        "CLO": begin
          tw_type[k] = MT_CLO;
          tw_fonly[k] = 1'b0;
        end
        default: tw_ok[k] = 1'b0;
      endcase
    end
  end

  // remaining counts of the fields that may be open at the end of the word, with their flags
  logic [23:0] cnt_left [4];
  logic [4:1]  cnt_left_eq [4];
  logic [4:1]  cnt_left_gt [4];
  logic [23:0] l_left [4];
  logic [4:1]  l_left_eq [4];
  logic [23:0] s_left [4];
  logic [4:1]  s_left_eq [4];
  logic [23:0] left_cont;
  logic [4:1]  left_cont_eq;

  always_comb begin
    left_cont = add_small(left0, -5'(nbytes));
    for (int k = 1; k <= 4; k++) begin
      left_cont_eq[k] = (left_cont == 24'(k));
    end
    for (int j = 0; j < 4; j++) begin
      cnt_left[j] = (cnt[j] == MAXC) ? MAXC : add_small(cnt[j], 5'(j + 1 - int'(nbytes)));
      l_left[j] = add_small(24'(be16[j]), 5'(j - 3 - int'(nbytes)));
      s_left[j] = add_small(le32[j][23:0], 5'(j - 7 - int'(nbytes)));
      for (int k = 1; k <= 4; k++) begin
        cnt_left_eq[j][k] = (cnt_left[j] == 24'(k));
        cnt_left_gt[j][k] = (cnt_left[j] > 24'(k));
        l_left_eq[j][k] = (l_left[j] == 24'(k));
        s_left_eq[j][k] = (s_left[j] == 24'(k));
      end
    end
  end

  // start state facts, compared from the saved state or kept from the last word
  logic [4:0]  rem_eq;
  logic [4:0]  rem_gt;
  logic [4:0]  left_eq;
  logic        past0;
  logic        dead0;

  always_comb begin
    rem_eq[0] = 1'b0;
    rem_gt[0] = 1'b1;
    left_eq[0] = 1'b0;
    for (int k = 1; k < 5; k++) begin
      rem_eq[k] = (seg_state[28:5] == 24'(k - 1));
      rem_gt[k] = (seg_state[28:5] >= 24'(k));
      left_eq[k] = (seg_state[52:29] == 24'(k));
    end
    if (!restore_h) begin
      rem_eq[4:1] = rem_eq_r;
      rem_gt[4:1] = rem_gt_r;
      left_eq[4:1] = left_eq_r;
    end
    past0 = 1'b0;
    for (int q = 0; q < NP; q++) begin
      if (PAST_LENGTH[q]) begin
        past0 = past0 | p0[q];
      end
    end
    dead0 = p0[DEAD];
  end

  // URI bytes expected by a URI that continues from an earlier word
  logic [5:0] uri_index0;
  logic [7:0] uri_cont [4];

  always_comb begin
    uri_index0 = restore_x ? 6'd46 - seg_state[10:5] : 6'd47 - rem[5:0];
    for (int i = 0; i < 4; i++) begin
      uri_cont[i] = none_uri(uri_index0 + 6'(i));
    end
  end

  // field walk over the four lanes
  logic [3:0][NP-1:0] fin;
  logic [4:0][NP-1:0] st;
  logic [3:0]    endc;
  logic [3:0]    mal;
  logic [3:0]    opq;
  logic [3:0]    legal;
  logic [3:0]    body_fin;
  logic [3:0]    uri_miss;
  logic          uri_new;
  logic          uri_bad;

  always_comb begin
    st[0] = '0;
    uri_new = 1'b0;
    uri_bad = 1'b0;
    for (int i = 0; i < 4; i++) begin
      fin[i] = '0;
      st[i+1] = '0;
      endc[i] = 1'b0;
      mal[i] = 1'b0;
      opq[i] = 1'b0;
      legal[i] = 1'b0;
      body_fin[i] = 1'b0;
      uri_miss[i] = 1'b0;

      // fields that end at this lane
      for (int q = 0; q < NP; q++) begin
        if (q == DEAD) begin
          fin[i][q] = (i == 0) ? p0[DEAD] : st[i][DEAD];
        end else if (FIELD_SIZE[q] > 0) begin
          fin[i][q] = p0[q] & rem_eq[i+1];
          if (i - FIELD_SIZE[q] + 1 >= 1) begin
            fin[i][q] = fin[i][q] | st[i - FIELD_SIZE[q] + 1][q];
          end
        end else if (FIELD_SIZE[q] == 0) begin
          fin[i][q] = p0[q] & rem_eq[i+1];
          for (int j = 1; j <= i; j++) begin
            fin[i][q] = fin[i][q] | (st[j][q] & cnt_eq[j-1][i-j+1]);
          end
        end
      end

      if (fin[i][DEAD]) begin
        fin[i] = '0;
        fin[i][DEAD] = 1'b1;
      end

      // packet or chunk end
      endc[i] = past0 & left_eq[i+1];
      for (int j = 0; j <= i; j++) begin
        endc[i] = endc[i] | (fin[j][K2L] & l_eq[j][i-j]);
        endc[i] = endc[i] | (fin[j][C4S] & s_eq[j][i-j]);
      end
      endc[i] = endc[i] & lane_valid[i] & !fin[i][DEAD];

      // fields that run to the end
      for (int q = 0; q < NP; q++) begin
        if (FIELD_SIZE[q] < 0) begin
          fin[i][q] = p0[q];
          for (int j = 1; j <= i; j++) begin
            fin[i][q] = fin[i][q] | st[j][q];
          end
          fin[i][q] = fin[i][q] & endc[i];
          body_fin[i] = body_fin[i] | fin[i][q];
        end
      end
      fin[i] = fin[i] & {NP{lane_valid[i]}};

      // URI comparison
      if (p0[O_URI] && rem_gt[i]) begin
        uri_miss[i] = (wb[i+3] != uri_cont[i]);
      end
      for (int j = 1; j <= i; j++) begin
        if (st[j][O_URI]) begin
          uri_miss[i] = (wb[i+3] != none_uri(6'(i - j)));
        end
      end
      uri_miss[i] = uri_miss[i] & lane_valid[i];
      uri_bad = uri_bad | uri_miss[i];

      // transitions
      legal[i] = fin[i][K6] | fin[i][M_HDR] | fin[i][O_RID] | body_fin[i] | (fin[i][C4S] & (mtype0 == MT_SKIP));
      if (endc[i]) begin
        st[i+1][K0] = legal[i] & !proto;
        st[i+1][C0] = legal[i] & proto;
        mal[i] = !legal[i];
      end else begin
        st[i+1][K1] = fin[i][K0] & (wb[i+3] == 8'h03);
        st[i+1][K2L] = fin[i][K1];
        st[i+1][K4] = fin[i][K2L] & l_ok[i];
        st[i+1][K5] = fin[i][K4];
        st[i+1][K6] = fin[i][K5] & (wb[i+3][7:4] == 4'hF) & (wb[i+2] == 8'h02);
        st[i+1][KSKIP] = fin[i][K5] & (wb[i+3][7:4] != 4'hF);
        st[i+1][KPAY] = fin[i][K6] & !wb[i+3][7];
        st[i+1][KPAYE] = fin[i][K6] & wb[i+3][7];
        st[i+1][C1] = fin[i][C0];
        st[i+1][C2] = fin[i][C1];
        st[i+1][C3] = fin[i][C2] & tw_ok[i+1];
        st[i+1][C4S] = fin[i][C3] & ((wb[i+3] == "F") | (((wb[i+3] == "C") | (wb[i+3] == "A")) & !tw_fonly[i]));
        st[i+1][CSKIP] = fin[i][C4S] & s_ok[i] & ((mtype0 == MT_SKIP) | ((mtype0 == MT_CLO) & (le32[i] >= 32'd24)));
        st[i+1][M_HDR] = fin[i][C4S] & s_ok[i] & (mtype0 == MT_MSG) & (le32[i] >= 32'd24);
        st[i+1][O_CH] = fin[i][C4S] & s_ok[i] & (mtype0 == MT_OPN);
        st[i+1][M_BODY] = fin[i][M_HDR];
        st[i+1][O_ULEN] = fin[i][O_CH];
        st[i+1][O_URI] = fin[i][O_ULEN] & pos32[i];
        st[i+1][O_CLEN] = fin[i][O_URI] & !(uri_new | (p0[O_URI] & mismatch0) | uri_bad);
        st[i+1][O_CB] = fin[i][O_CLEN] & pos32[i];
        st[i+1][O_TLEN] = (fin[i][O_CLEN] & !pos32[i]) | fin[i][O_CB];
        st[i+1][O_TB] = fin[i][O_TLEN] & pos32[i];
        st[i+1][O_SEQ] = (fin[i][O_TLEN] & !pos32[i]) | fin[i][O_TB];
        st[i+1][O_RID] = fin[i][O_SEQ];
        st[i+1][O_BODY] = fin[i][O_RID];
        mal[i] = (fin[i][K0] & (wb[i+3] != 8'h03))
               | (fin[i][K2L] & !l_ok[i])
               | (fin[i][K5] & (wb[i+3][7:4] == 4'hF) & (wb[i+2] != 8'h02))
               | (fin[i][C2] & !tw_ok[i+1])
               | (fin[i][C3] & !((wb[i+3] == "F") | (((wb[i+3] == "C") | (wb[i+3] == "A")) & !tw_fonly[i])))
               | (fin[i][C4S] & !(s_ok[i] & ((mtype0 == MT_SKIP) | (mtype0 == MT_OPN) | (le32[i] >= 32'd24))));
        opq[i] = (fin[i][O_ULEN] & !pos32[i])
               | (fin[i][O_URI] & (uri_new | (p0[O_URI] & mismatch0) | uri_bad));
      end
      st[i+1][DEAD] = fin[i][DEAD] | mal[i] | opq[i];
      if (fin[i][O_ULEN] && pos32[i] && (le32[i] != 32'd47)) begin
        uri_new = 1'b1;
      end
    end
  end

  // payload lanes: S7comm PDU bytes and walked MSG bodies
  logic [3:0] payload;
  logic [3:0] ended;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      ended[i] = 1'b0;
      for (int k = 0; k < i; k++) begin
        ended[i] = ended[i] | endc[k];
      end
      payload[i] = p0[KPAY] | p0[KPAYE] | (p0[M_BODY] & !seg_info.dir & (ctype0 != CT_A));
      for (int j = 1; j <= i; j++) begin
        payload[i] = payload[i] | st[j][KPAY] | st[j][KPAYE] | (st[j][M_BODY] & !seg_info.dir & (ctype0 != CT_A));
      end
      payload[i] = payload[i] & !ended[i] & lane_valid[i];
    end
  end

  // message end event and its request id
  logic [2:0]  event_kind;
  logic [31:0] rid_out;

  always_comb begin
    event_kind = EV_NONE;
    rid_out = rid0;
    for (int i = 0; i < 4; i++) begin
      if (fin[i][M_HDR] || fin[i][O_RID]) begin
        rid_out = le32[i];
      end
      if (endc[i] && legal[i]) begin
        if (fin[i][KPAYE] || (fin[i][K6] && wb[i+3][7])) begin
          event_kind = EV_PDU;
        end
        if (fin[i][M_BODY] || fin[i][M_HDR]) begin
          if (ctype0 == CT_F) begin
            event_kind = seg_info.dir ? EV_RSP : EV_MSGF;
          end else if ((ctype0 == CT_A) && !seg_info.dir) begin
            event_kind = EV_ABORT;
          end
        end
        if (fin[i][O_BODY] || fin[i][O_RID]) begin
          event_kind = seg_info.dir ? EV_RSP : EV_REQ;
        end
      end
    end
  end

  // end state of the word
  localparam int NCAND = 1 + 4 * NP;

  logic [NP-1:0]    p_next;
  logic [23:0]      rem_next;
  logic [23:0]      left_next;
  logic [23:0]      hist_next;
  logic [31:0]      rid_next;
  logic [1:0]       mtype_next;
  logic [1:0]       ctype_next;
  logic             mismatch_next;
  logic             any_end;
  logic [4:1]       rem_eq_next;
  logic [4:1]       rem_gt_next;
  logic [4:1]       left_eq_next;
  logic [NCAND-1:0] cand_hit;
  logic [23:0]      cand_rem [NCAND];
  logic [4:1]       cand_eq [NCAND];
  logic [4:1]       cand_gt [NCAND];

  // list the counts that the field open at the end of the word can take
  always_comb begin
    any_end = |endc;
    cand_hit = '0;
    cand_hit[0] = rem_gt[nbytes];
    cand_rem[0] = value0;
    for (int k = 1; k <= 4; k++) begin
      cand_eq[0][k] = (value0 == 24'(k));
      cand_gt[0][k] = (value0 > 24'(k));
    end
    for (int j = 1; j <= 4; j++) begin
      for (int q = 0; q < NP; q++) begin
        int m;
        m = 1 + (j - 1) * NP + q;
        cand_rem[m] = '0;
        cand_eq[m] = '0;
        cand_gt[m] = '0;
        if (FIELD_SIZE[q] > 0) begin
          cand_hit[m] = st[j][q] && (j + FIELD_SIZE[q] > int'(nbytes));
          cand_rem[m] = 24'(j + FIELD_SIZE[q] - int'(nbytes));
          for (int k = 1; k <= 4; k++) begin
            cand_eq[m][k] = (j + FIELD_SIZE[q] - int'(nbytes) == k);
            cand_gt[m][k] = (j + FIELD_SIZE[q] - int'(nbytes) > k);
          end
        end else if (FIELD_SIZE[q] == 0) begin
          cand_hit[m] = st[j][q] && cnt_gt[j-1][2'(int'(nbytes) - j)];
          cand_rem[m] = cnt_left[j-1];
          cand_eq[m] = cnt_left_eq[j-1];
          cand_gt[m] = cnt_left_gt[j-1];
        end
      end
    end
  end

  always_comb begin
    logic [NCAND-1:0] win;
    logic             dead;

    // take the candidate that applies, or a count of 1
    // The walk is one-hot apart from DEAD, which holds no count, so no priority is needed.
    win = cand_hit;
    dead = dead0 || (|mal) || (|opq);
    rem_next = {23'd0, dead || (cand_hit == '0)};
    rem_eq_next = {3'b000, dead || (cand_hit == '0)};
    rem_gt_next = 4'b0000;
    for (int m = 0; m < NCAND; m++) begin
      rem_next = rem_next | ({24{win[m] && !dead}} & cand_rem[m]);
      rem_eq_next = rem_eq_next | ({4{win[m] && !dead}} & cand_eq[m]);
      rem_gt_next = rem_gt_next | ({4{win[m] && !dead}} & cand_gt[m]);
    end

    // phases open at the end of the word
    for (int q = 0; q < NP; q++) begin
      if (FIELD_SIZE[q] >= 0) begin
        p_next[q] = p0[q] & rem_gt[nbytes] & (q != DEAD);
      end else begin
        p_next[q] = p0[q] & !any_end;
      end
    end
    for (int j = 1; j <= 4; j++) begin
      for (int q = 0; q < NP; q++) begin
        if (FIELD_SIZE[q] >= 0) begin
          p_next[q] = p_next[q] | cand_hit[1 + (j - 1) * NP + q];
        end else begin
          p_next[q] = p_next[q] | (st[j][q] & !any_end);
        end
      end
    end

    // a word that fails stays failed
    if (dead) begin
      p_next = '0;
      p_next[DEAD] = 1'b1;
    end
  end

  always_comb begin
    logic [3:0] length_at;
    logic [3:0] win;

    // packet end counter, from the length field of the word
    // A TPKT header or a chunk header is longer than a word, so at most one length ends in it.
    for (int j = 0; j < 4; j++) begin
      length_at[j] = fin[j][K2L] | fin[j][C4S];
    end
    win = length_at;
    left_next = (length_at == 4'd0) ? left_cont : '0;
    left_eq_next = (length_at == 4'd0) ? left_cont_eq : '0;
    for (int j = 0; j < 4; j++) begin
      left_next = left_next | ({24{win[j]}} & (fin[j][C4S] ? s_left[j] : l_left[j]));
      left_eq_next = left_eq_next | ({4{win[j]}} & (fin[j][C4S] ? s_left_eq[j] : l_left_eq[j]));
    end

    hist_next = stream[8*int'(nbytes) +: 24];
    rid_next = rid_out;

    mtype_next = mtype0;
    ctype_next = ctype0;
    for (int i = 0; i < 4; i++) begin
      if (fin[i][C2]) begin
        mtype_next = tw_type[i+1];
      end
      if (fin[i][C3]) begin
        ctype_next = (wb[i+3] == "A") ? CT_A : ((wb[i+3] == "C") ? CT_C : CT_F);
      end
    end
    mismatch_next = (p0[O_URI] & mismatch0) | uri_new | uri_bad;
  end

  // encode the live state for the write-back
  logic [4:0] code_out;

  always_comb begin
    code_out = 5'd0;
    for (int q = 0; q < NP; q++) begin
      if (q == DEAD) begin
        code_out = code_out | {5{phase[q]}};
      end else if (q >= OPC_BASE) begin
        code_out = code_out | ({5{phase[q]}} & 5'(q - OPC_BASE));
      end else begin
        code_out = code_out | ({5{phase[q]}} & 5'(q));
      end
    end
    fr_state = {mismatch, ctype, mtype, rid, left, add_small(rem, -5'sd1), code_out};
    if (!(phase[M_BODY] || phase[O_BODY])) begin
      fr_state[84:53] = {8'h00, hist};
    end
  end

  // live state registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      rem <= 24'd1;
      rem_eq_r <= 4'b0001;
      rem_gt_r <= '0;
      left <= '0;
      left_eq_r <= '0;
      hist <= '0;
      rid <= '0;
      mtype <= '0;
      ctype <= '0;
      mismatch <= 1'b0;
    end else if (inspect) begin
      phase <= p_next;
      rem <= rem_next;
      rem_eq_r <= rem_eq_next;
      rem_gt_r <= rem_gt_next;
      left <= left_next;
      left_eq_r <= left_eq_next;
      hist <= hist_next;
      rid <= rid_next;
      mtype <= mtype_next;
      ctype <= ctype_next;
      mismatch <= mismatch_next;
    end
  end

  // compact the payload lanes and their byte classes
  logic [31:0]            packed_data;
  byte_class_t [3:0]      packed_class;
  logic [2:0]             packed_count;

  always_comb begin
    logic [2:0]  ahead [5];
    byte_class_t lane_class;
    logic        take;
    ahead[0] = 3'd0;
    for (int i = 0; i < 4; i++) begin
      ahead[i+1] = ahead[i] + 3'(payload[i]);
    end
    packed_data = '0;
    packed_class = '0;
    for (int i = 0; i < 4; i++) begin
      lane_class = byte_class(wb[i+3]);
      for (int o = 0; o <= i; o++) begin
        take = payload[i] && (ahead[i] == 3'(o));
        packed_data[8*o +: 8] = packed_data[8*o +: 8] | ({8{take}} & wb[i+3]);
        packed_class[o] = packed_class[o] | ({$bits(byte_class_t){take}} & lane_class);
      end
    end
    packed_count = ahead[4];
  end

  // word to the aligner
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fr_valid <= 1'b0;
      fr_first <= 1'b0;
      fr_last <= 1'b0;
      fr_count <= '0;
      fr_size <= 5'b00001;
      fr_event <= EV_NONE;
      fr_malformed <= 1'b0;
      fr_opaque <= 1'b0;
    end else begin
      fr_valid <= seg_valid;
      fr_first <= seg_first;
      fr_last <= seg_last;
      fr_count <= inspect ? packed_count : 3'd0;
      fr_size <= inspect ? 5'(1 << packed_count) : 5'b00001;
      fr_event <= (inspect && !dead0) ? event_kind : EV_NONE;
      fr_malformed <= inspect && !dead0 && (|mal);
      fr_opaque <= inspect && !dead0 && (|opq);
    end
  end

  always_ff @(posedge clk) begin
    if (seg_valid) begin
      fr_info <= seg_info;
      fr_data <= packed_data;
      fr_word_n <= ~packed_data;
      fr_class <= packed_class;
      fr_reference <= rid_out;
    end
  end

  // copies of the word for the aligner's values
  // The aligner loads fr_data heavily, so it reads its 32-bit values from an inverted copy
  // and its 16-bit values from a copy that loads in every cycle. Neither can merge with
  // fr_data in synthesis, and the aligner uses both only with fr_valid.
  always_ff @(posedge clk) begin
    fr_pair <= packed_data;
  end

endmodule
