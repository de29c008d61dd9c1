// Field aligner and walk of S7comm and OPC UA messages

module dpi_aligner
  import dpi_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  seg_valid,
  input  logic                  seg_first,
  input  logic                  seg_restore,
  input  seg_info_t             seg_info,
  input  logic [170:0]          seg_state,

  input  logic                  fr_valid,
  input  logic                  fr_first,
  input  logic                  fr_last,
  input  seg_info_t             fr_info,
  input  logic [31:0]           fr_data,
  input  logic [31:0]           fr_word_n,
  input  logic [31:0]           fr_pair,
  input  byte_class_t [3:0]     fr_class,
  input  logic [2:0]            fr_count,
  input  logic [4:0]            fr_size,
  input  logic [2:0]            fr_event,
  input  logic [31:0]           fr_reference,
  input  logic                  fr_malformed,
  input  logic                  fr_opaque,
  input  logic [89:0]           fr_state,

  output logic                  al_valid,
  output logic                  al_first,
  output logic                  al_last,
  output seg_info_t             al_info,
  output logic [55:0]           al_bytes,
  output logic [11:0]           al_hash,
  output logic                  al_item,
  output logic [1:0]            al_kind,
  output logic [28:0]           al_key,
  output logic [20:0]           al_offset,
  output logic [17:0]           al_length,
  output logic                  al_request,
  output logic                  al_response,
  output logic [31:0]           al_reference,
  output logic                  al_deny,
  output logic [3:0]            al_reason,
  output logic [89:0]           al_framer,
  output logic [31:0]           al_restore,
  output logic [138:0]          al_walker
);

  // S7comm phases
  localparam int S_PID  = 0;
  localparam int S_ROS  = 1;
  localparam int J_RR   = 2;
  localparam int J_P    = 3;
  localparam int J_D    = 4;
  localparam int J_FUNC = 5;
  localparam int J_N    = 6;
  localparam int I_SPEC = 7;
  localparam int I_LEN  = 8;
  localparam int I_SYN  = 9;
  localparam int I_T    = 10;
  localparam int I_C    = 11;
  localparam int I_DBA  = 12;
  localparam int I_ADDR = 13;
  localparam int A_RR   = 14;
  localparam int A_P    = 15;
  localparam int A_D    = 16;
  localparam int U_RR   = 17;
  localparam int U_P    = 18;
  localparam int U_D    = 19;
  localparam int SK_JD  = 20;
  localparam int SK_JF  = 21;
  localparam int SK_IA  = 22;
  localparam int SK_AD  = 23;
  localparam int SK_UD  = 24;
  localparam int E_REQ  = 25;
  localparam int E_RSP  = 26;
  localparam int E_NONE = 27;

  // OPC UA phases
  localparam int T_ENC  = 28;
  localparam int T_ID1  = 29;
  localparam int T_NS1  = 30;
  localparam int T_ID2  = 31;
  localparam int T_NS2  = 32;
  localparam int T_ID4  = 33;
  localparam int DONE   = 34;

  // NodeId blocks, one for each place a NodeId can stand
  localparam int NB     = 35;
  localparam int X_AU   = 0;
  localparam int X_AD   = 1;
  localparam int X_WV   = 2;
  localparam int X_OB   = 3;
  localparam int X_ME   = 4;
  localparam int X_VN   = 5;
  localparam int X_VX   = 6;
  localparam int X_VE   = 7;
  localparam int N_ENC  = 0;
  localparam int N_F1   = 1;
  localparam int N_F3   = 2;
  localparam int N_F6   = 3;
  localparam int N_F18  = 4;
  localparam int N_NS2  = 5;
  localparam int N_SLEN = 6;
  localparam int N_SB   = 7;

  localparam int RH16      = 99;
  localparam int AUD_LEN   = 100;
  localparam int AUD_B     = 101;
  localparam int TO4       = 102;
  localparam int AD_E      = 103;
  localparam int AD_LEN    = 104;
  localparam int AD_B      = 105;
  localparam int LIST_N    = 106;
  localparam int WV_ATTR   = 107;
  localparam int IR_LEN    = 108;
  localparam int IR_B      = 109;
  localparam int DV_MASK   = 110;
  localparam int DV_TAILM  = 111;
  localparam int DV_TAILV  = 112;
  localparam int ARGN      = 113;
  localparam int V_ENC     = 114;
  localparam int V_ALEN    = 115;
  localparam int V_FIX     = 116;
  localparam int V_SKIPN   = 117;
  localparam int V_SLEN    = 118;
  localparam int V_SB      = 119;
  localparam int VX_ULEN   = 120;
  localparam int VX_UB     = 121;
  localparam int VX_SRV    = 122;
  localparam int V_QN_NS   = 123;
  localparam int V_QN_LEN  = 124;
  localparam int V_QN_B    = 125;
  localparam int V_LT_M    = 126;
  localparam int V_LT1_LEN = 127;
  localparam int V_LT1_B   = 128;
  localparam int V_LT2_LEN = 129;
  localparam int V_LT2_B   = 130;
  localparam int VE_E      = 131;
  localparam int VE_LEN    = 132;
  localparam int VE_B      = 133;
  localparam int V_DLEN    = 134;
  localparam int V_DSKIP   = 135;
  localparam int D_MAL     = 136;
  localparam int D_OPQ     = 137;
  localparam int NP        = 138;

  // count sources of counted fields
  localparam int SRC_L   = 0;
  localparam int SRC_TM  = 1;
  localparam int SRC_ARR = 2;
  localparam int SRC_DIM = 3;
  localparam int SRC_SZ  = 4;
  localparam int SRC_JD  = 5;
  localparam int SRC_JF  = 6;
  localparam int SRC_IA  = 7;
  localparam int SRC_AD  = 8;
  localparam int SRC_UD  = 9;
  localparam int SRC_TV  = 10;
  localparam int NSRC    = 10;

  // framer events
  localparam logic [2:0] EV_PDU   = 3'd1;
  localparam logic [2:0] EV_MSGF  = 3'd2;
  localparam logic [2:0] EV_ABORT = 3'd3;
  localparam logic [2:0] EV_REQ   = 3'd4;
  localparam logic [2:0] EV_RSP   = 3'd5;

  // services
  localparam logic [1:0] SVC_OTHER = 2'd0;
  localparam logic [1:0] SVC_WRITE = 2'd1;
  localparam logic [1:0] SVC_CALL  = 2'd2;

  // hash roles of a lane
  localparam logic [2:0] H_NONE       = 3'd0;
  localparam logic [2:0] H_BYTE       = 3'd1;
  localparam logic [2:0] H_TYPE_CONT  = 3'd2;
  localparam logic [2:0] H_TYPE_FRESH = 3'd3;
  localparam logic [2:0] H_U0_FRESH   = 3'd4;
  localparam logic [2:0] H_U0_CONT    = 3'd5;
  localparam logic [2:0] H_U1_FRESH   = 3'd6;
  localparam logic [2:0] H_U1_CONT    = 3'd7;

  localparam logic [23:0] MAXC = 24'hFFFFFF;

  // phases forced at the start of the next word
  localparam int FORCE_MAL = 0;
  localparam int FORCE_OPQ = 1;
  localparam int FORCE_S7  = 2;
  localparam int FORCE_UA  = 3;

  function automatic int node(int x, int k);
    return NB + 8 * x + k;
  endfunction

  function automatic logic [NP-1:0] one(int p);
    return NP'(1) << p;
  endfunction

  // one-hot phase of a forced code, or the phase vector when nothing is forced
  function automatic logic [NP-1:0] forced_phase(logic [NP-1:0] phase, logic [3:0] forced);
    logic [NP-1:0] v;
    v = phase;
    if (forced != 4'd0) begin
      v = '0;
      v[D_MAL] = forced[FORCE_MAL];
      v[D_OPQ] = forced[FORCE_OPQ];
      v[S_PID] = forced[FORCE_S7];
      v[T_ENC] = forced[FORCE_UA];
    end
    return v;
  endfunction

  // field size in bytes, 0 for a counted field
  function automatic int field_size(int p);
    if ((p >= NB) && (p < NB + 64)) begin
      case ((p - NB) % 8)
        N_F3:   return 3;
        N_F6:   return 6;
        N_F18:  return 18;
        N_NS2:  return 2;
        N_SLEN: return 4;
        N_SB:   return 0;
        default: return 1;
      endcase
    end
    case (p)
      J_RR, A_RR, U_RR, T_ID4, AUD_LEN, TO4, AD_LEN, LIST_N, WV_ATTR, IR_LEN, ARGN, V_ALEN,
      V_SLEN, VX_ULEN, VX_SRV, V_QN_LEN, V_LT1_LEN, V_LT2_LEN, VE_LEN, V_DLEN: return 4;
      J_P, J_D, I_C, A_P, A_D, U_P, U_D, T_ID2, T_NS2, V_QN_NS: return 2;
      I_DBA, I_ADDR: return 3;
      RH16: return 16;
      SK_JD, SK_JF, SK_IA, SK_AD, SK_UD, AUD_B, AD_B, IR_B, DV_TAILM, DV_TAILV, V_FIX, V_SKIPN, V_SB,
      VX_UB, V_QN_B, V_LT1_B, V_LT2_B, VE_B, V_DSKIP: return 0;
      default: return 1;
    endcase
  endfunction

  // field sizes that occur
  localparam int SIZES [7] = '{1, 2, 3, 4, 6, 16, 18};

  // phases of each fixed size
  function automatic logic [6:0][NP-1:0] size_masks();
    logic [6:0][NP-1:0] v;
    for (int n = 0; n < 7; n++) begin
      for (int q = 0; q < NP; q++) begin
        v[n][q] = (field_size(q) == SIZES[n]) && (q != D_MAL) && (q != D_OPQ);
      end
    end
    return v;
  endfunction

  // count source of a counted field
  function automatic int count_source(int p);
    case (p)
      DV_TAILM: return SRC_TM;
      DV_TAILV: return SRC_TV;
      V_SKIPN:  return SRC_ARR;
      V_DSKIP:  return SRC_DIM;
      V_FIX:    return SRC_SZ;
      SK_JD:    return SRC_JD;
      SK_JF:    return SRC_JF;
      SK_IA:    return SRC_IA;
      SK_AD:    return SRC_AD;
      SK_UD:    return SRC_UD;
      default:  return SRC_L;
    endcase
  endfunction

  // field size and count source of each phase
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

  function automatic phase_table_t source_table();
    phase_table_t v;
    for (int q = 0; q < NP; q++) begin
      v[q] = count_source(q);
    end
    return v;
  endfunction

  localparam phase_table_t FIELD_SIZE = size_table();
  localparam phase_table_t COUNT_SOURCE = source_table();

  // counted phases of each count source
  function automatic logic [NSRC:0][NP-1:0] source_masks();
    logic [NSRC:0][NP-1:0] v;
    for (int c = 0; c <= NSRC; c++) begin
      for (int q = 0; q < NP; q++) begin
        v[c][q] = (field_size(q) == 0) && (count_source(q) == c);
      end
    end
    return v;
  endfunction

  localparam logic [6:0][NP-1:0]    SIZE_MASK = size_masks();
  localparam logic [NSRC:0][NP-1:0] SOURCE_MASK = source_masks();

  // phases inside the VX NodeId and its suffix
  function automatic logic expanded_phase(int p);
    return ((p >= NB + 8 * X_VX) && (p < NB + 8 * X_VX + 8)) || (p == VX_ULEN) || (p == VX_UB) || (p == VX_SRV);
  endfunction

  // saturating count from a signed 32-bit length
  // A count of 2^24 or more saturates to MAXC and is marked as without end by a flag of
  // its own, because MAXC is also the supported count 2^24 - 1. Every register that holds
  // a count keeps such a flag beside it.
  function automatic logic [23:0] count_of(logic [31:0] value);
    if (value[31]) begin
      return '0;
    end
    if (value[30:24] != '0) begin
      return MAXC;
    end
    return value[23:0];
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

  // add_small over the 28 bits of the open field's count
  function automatic logic [27:0] add_small_wide(logic [27:0] x, logic signed [4:0] d);
    logic signed [5:0] low;
    logic              carry;
    logic              borrow;
    logic [27:0]       below;
    logic [27:0]       r;
    low = $signed({2'b00, x[3:0]}) + $signed({d[4], d});
    carry = !low[5] && low[4];
    borrow = low[5];
    r = x;
    r[3:0] = low[3:0];
    for (int k = 4; k < 28; k++) begin
      below = ((28'd1 << k) - 28'd1) & ~28'hF;
      r[k] = x[k] ^ (carry && ((x & below) == below)) ^ (borrow && ((x & below) == '0));
    end
    return r;
  endfunction

  // whether the word's byte count, given one-hot, lies in low to high
  function automatic logic count_within(logic [4:0] count_is, int low, int high);
    logic found;
    found = 1'b0;
    for (int n = 0; n <= 4; n++) begin
      if ((n >= low) && (n <= high)) begin
        found = found | count_is[n];
      end
    end
    return found;
  endfunction

  // equal and greater flags of a count against 0 to 7
  function automatic logic [15:0] small_flags(logic [23:0] value);
    logic [15:0] f;
    logic        low;
    low = (value[23:3] == '0);
    for (int m = 0; m < 8; m++) begin
      f[m] = low && (value[2:0] == 3'(m));
      f[8 + m] = !low || (value[2:0] > 3'(m));
    end
    return f;
  endfunction

  // small_flags(v << k) from small_flags(v), for a shift of 1 to 4 and no
  // shift otherwise, as the count of an array: v << k equals m or exceeds
  // it as v equals m >> k or exceeds it
  function automatic logic [15:0] shifted_flags(logic [15:0] flags, logic [2:0] shift);
    logic [15:0] f;
    int          k;
    f = flags;
    for (k = 1; k <= 4; k++) begin
      if (shift == 3'(k)) begin
        for (int m = 0; m < 8; m++) begin
          f[m] = ((m % (1 << k)) == 0) ? flags[m >> k] : 1'b0;
          f[8 + m] = flags[8 + (m >> k)];
        end
      end
    end
    return f;
  endfunction

  // small_flags(a + b + c) for two 16-bit values and a constant c from -1
  // to 2, without the carry chain of the whole sum: the sum lies under 8
  // only when both values lie under 16, and then their low nibbles decide
  function automatic logic [15:0] sum_flags(logic [15:0] a, logic [15:0] b, int c);
    logic [15:0]       f;
    logic              high_zero;
    logic signed [6:0] low_sum;
    logic              low;
    high_zero = (a[15:4] == '0) && (b[15:4] == '0);
    low_sum = 7'(a[3:0]) + 7'(b[3:0]) + 7'(c);
    low = high_zero && !low_sum[6] && (low_sum[5:3] == 3'd0);
    for (int m = 0; m < 8; m++) begin
      f[m] = low && (low_sum[2:0] == 3'(m));
      f[8 + m] = !low || (low_sum[2:0] > 3'(m));
    end
    return f;
  endfunction

  // bytes after the Variant of a DataValue
  function automatic logic [4:0] tail_of(logic [5:1] mask);
    return (mask[1] ? 5'd4 : 5'd0) + (mask[2] ? 5'd8 : 5'd0) + (mask[3] ? 5'd8 : 5'd0)
         + (mask[4] ? 5'd2 : 5'd0) + (mask[5] ? 5'd2 : 5'd0);
  endfunction

  // log2 of the size of a fixed-size Variant type, 7 when not fixed
  function automatic logic [2:0] scalar_shift(logic [4:0] t);
    case (t)
      5'd1, 5'd2, 5'd3: return 3'd0;
      5'd4, 5'd5: return 3'd1;
      5'd6, 5'd7, 5'd10, 5'd19: return 3'd2;
      5'd8, 5'd9, 5'd11, 5'd13: return 3'd3;
      5'd14: return 3'd4;
      default: return 3'd7;
    endcase
  endfunction

  // first phase of a Variant value of type t
  function automatic logic [NP-1:0] value_start(logic [5:0] t);
    logic [NP-1:0] v;
    v = '0;
    case (t)
      6'd1, 6'd2, 6'd3, 6'd4, 6'd5, 6'd6, 6'd7, 6'd8, 6'd9, 6'd10, 6'd11, 6'd13, 6'd14, 6'd19: v[V_FIX] = 1'b1;
      6'd12, 6'd15, 6'd16: v[V_SLEN] = 1'b1;
      6'd17: v[NB + 8 * X_VN] = 1'b1;
      6'd18: v[NB + 8 * X_VX] = 1'b1;
      6'd20: v[V_QN_NS] = 1'b1;
      6'd21: v[V_LT_M] = 1'b1;
      6'd22: v[NB + 8 * X_VE] = 1'b1;
      default: v = '0;
    endcase
    return v;
  endfunction

  // first phase of a Variant value of type t, as the seven bits that
  // value_start_of expands
  function automatic logic [6:0] value_kind_of(logic [4:0] t);
    logic [NP-1:0] v;
    v = value_start({1'b0, t});
    return {v[NB + 8 * X_VE], v[V_LT_M], v[V_QN_NS], v[NB + 8 * X_VX], v[NB + 8 * X_VN], v[V_SLEN], v[V_FIX]};
  endfunction

  // first phase of a Variant value from its byte class
  function automatic logic [NP-1:0] value_start_of(logic [6:0] value_kind);
    logic [NP-1:0] v;
    v = '0;
    v[V_FIX] = value_kind[0];
    v[V_SLEN] = value_kind[1];
    v[NB + 8 * X_VN] = value_kind[2];
    v[NB + 8 * X_VX] = value_kind[3];
    v[V_QN_NS] = value_kind[4];
    v[V_LT_M] = value_kind[5];
    v[NB + 8 * X_VE] = value_kind[6];
    return v;
  endfunction

  // S7comm item length from transport size and count
  function automatic logic [17:0] item_length(logic [7:0] t, logic [15:0] c);
    case (t)
      8'h01: return 18'd1;
      8'h02, 8'h03: return {2'b00, c};
      8'h04, 8'h05: return {1'b0, c, 1'b0};
      default: return {c, 2'b00};
    endcase
  endfunction

  // walk state carried from word to word
  // The open field's count is 28 bits wide, because the skip of a fixed-size array or
  // of its dimensions reaches (2^24 - 1) * 16 bytes.
  typedef struct packed {
    logic [NP-1:0] phase;
    logic [3:0]    forced;
    logic [27:0]   rem_raw;
    logic          rem_clear;
    logic          rem_endless;
    logic [1:0]    rem_corr;
    logic [4:1]    rem_eq;
    logic [4:1]    rem_gt;
    logic [23:0]   hist;
    logic [23:0]   hist_n;
    logic [23:0]   items;
    logic          items_less;
    logic          items_endless;
    logic          items_one;
    logic          items_two;
    logic [23:0]   args_raw;
    logic          args_endless;
    logic [2:0]    args_corr;
    logic [4:1]    args_eq;
    logic [23:0]   elems_raw;
    logic          elems_endless;
    logic [2:0]    elems_corr;
    logic [4:1]    elems_eq;
    logic [1:0]    svc;
    logic [4:0]    vt;
    logic          varr;
    logic          vdims;
    logic [1:0]    vxf;
    logic          ltm;
    logic [4:0]    tail;
    logic [15:0]   ref16;
    logic [15:0]   pval;
    logic [15:0]   dval;
    logic [23:0]   key;
    logic [17:0]   len;
    logic          kind;
  } walk_t;

  localparam walk_t WALK_RESET = '{rem_raw: 28'd1, rem_eq: 4'b0001, hist_n: '1, default: '0};

  // decode the saved state while the framer holds the first word
  walk_t         restored;
  logic [31:0]   rs_crc;
  logic [138:0]  saved;
  logic [7:0]    code;
  logic          restore_in;
  logic          skip_in;
  logic [27:0]   rem_in;

  assign saved = seg_state[138:0];
  assign code = saved[7:0];
  assign restore_in = seg_valid && seg_restore && (seg_info.cls == CLS_INSPECT);

  always_comb begin
    restored = '0;
    if (code == 8'd0) begin
      restored.phase[seg_info.proto ? T_ENC : S_PID] = 1'b1;
    end else if (code < 8'(NP)) begin
      restored.phase[code] = 1'b1;
    end

    // A skip of a fixed-size array or of its dimensions saves the top bits of its count
    // where the array elements left would be, as the skip does not use them.
    skip_in = seg_info.proto && ((code == 8'(V_SKIPN)) || (code == 8'(V_DSKIP)));
    rem_in = {skip_in ? saved[107:104] : 4'd0, saved[31:8]};
    restored.rem_endless = skip_in ? (rem_in == '1) : (saved[31:8] == MAXC);
    restored.rem_raw = restored.rem_endless ? '1 : add_small_wide(rem_in, 5'd1);
    for (int k = 1; k <= 4; k++) begin
      restored.rem_eq[k] = (rem_in == 28'(k - 1));
      restored.rem_gt[k] = (rem_in >= 28'(k));
    end
    restored.hist = saved[55:32];
    restored.hist_n = ~saved[55:32];
    if (seg_info.proto) begin
      // A count without end is saved as 0, which no count in use reaches.
      restored.items_endless = (saved[79:56] == 24'd0);
      restored.items = restored.items_endless ? MAXC : saved[79:56];
      restored.items_one = (saved[79:56] == 24'd1);
      restored.items_two = (saved[79:56] == 24'd2);
      restored.args_endless = (saved[103:80] == 24'd0);
      restored.args_raw = restored.args_endless ? MAXC : saved[103:80];
      restored.elems_endless = (saved[127:104] == 24'd0);
      restored.elems_raw = restored.elems_endless ? MAXC : saved[127:104];
      for (int m = 1; m <= 4; m++) begin
        restored.args_eq[m] = (saved[103:80] == 24'(m));
        restored.elems_eq[m] = (saved[127:104] == 24'(m));
      end
      restored.svc = saved[129:128];
      restored.vt = saved[134:130];
      restored.varr = saved[135];
      restored.vdims = saved[136];
      restored.vxf = saved[138:137];
      restored.ltm = saved[137];
      restored.tail = saved[84:80];
    end else begin
      restored.items = {16'd0, saved[63:56]};
      restored.items_one = (saved[63:56] == 8'd1);
      restored.items_two = (saved[63:56] == 8'd2);
      restored.ref16 = saved[79:64];
      restored.dval = saved[95:80];
      restored.pval = saved[119:104];
      restored.key = saved[127:104];
      restored.len = {saved[138:129], saved[103:96]};
      restored.kind = saved[128];
    end
  end

  always_ff @(posedge clk) begin
    if (seg_valid && seg_first) begin
      rs_crc <= seg_state[170:139];
    end
  end

  // live state: the start of the next word, and the end of the last word for the write-back
  walk_t live;
  walk_t last;
  walk_t next;

  // word inputs
  logic       inspect;
  logic       proto;
  logic       allow;
  logic [2:0] nbytes;
  logic [4:0] count_is;
  logic [3:0] lane_valid;

  assign inspect = fr_valid && (fr_info.cls == CLS_INSPECT);
  assign proto = fr_info.proto;
  assign allow = fr_info.default_allow;
  assign nbytes = fr_count;
  assign count_is = fr_size;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      lane_valid[i] = (3'(i) < nbytes);
    end
  end

  // start state of the word
  logic [NP-1:0] p0;
  logic [NP-1:0] p0_clean;
  logic          forced;
  logic [4:1]    rem_eq;
  logic [4:1]    rem_gt;
  logic [27:0]   rem_raw0;
  logic [1:0]    rem_corr0;
  logic [27:0]   rem_true;
  logic          rem_endless;
  logic [23:0]   hist0;
  logic [23:0]   hist_n0;
  logic [23:0]   items0;
  logic          items_endless0;
  logic          items_one0;
  logic          items_two0;
  logic          items_three0;
  logic [23:0]   args0;
  logic [4:1]    args_eq0;
  logic [23:0]   elems0;
  logic [4:1]    elems_eq0;
  logic [1:0]    svc0;
  logic [4:0]    vt0;
  logic [2:0]    vt_shift;
  logic [6:0]    vt_kind;
  logic [2:0]    hist_nz_all;
  logic [2:0]    hist_nz_high;
  logic [2:0]    hist_nz_low7;
  logic          varr0;
  logic          vdims0;
  logic [1:0]    vxf0;
  logic          ltm0;
  logic [4:0]    tail0;
  logic [15:0]   ref0;
  logic [15:0]   pval0;
  logic [15:0]   dval0;
  logic [23:0]   key0;
  logic [17:0]   len0;
  logic          kind0;

  always_comb begin
    // A failure or message end of the last word forces the phase. The remaining-count
    // flags were cleared with it, so the phases left in live.phase end no field, and the
    // force reaches the walk only through the failure phases and the first lane.
    forced = |live.forced;
    p0 = live.phase;
    p0[D_MAL] = forced ? live.forced[FORCE_MAL] : live.phase[D_MAL];
    p0[D_OPQ] = forced ? live.forced[FORCE_OPQ] : live.phase[D_OPQ];
    p0_clean = forced_phase(live.phase, live.forced);
    // restart the count after a failure of the last word
    // The failure reaches only rem_clear at the end of that word, so its late terms
    // stay off the count's many flops; the count restarts here, from the registers.
    rem_eq = live.rem_clear ? 4'b0000 : live.rem_eq;
    rem_gt = live.rem_clear ? 4'b0000 : live.rem_gt;
    rem_raw0 = live.rem_clear ? 28'd1 : live.rem_raw;
    rem_corr0 = live.rem_clear ? 2'd0 : live.rem_corr;
    rem_true = add_small_wide(rem_raw0, -5'(rem_corr0));
    hist0 = live.hist;
    hist_n0 = live.hist_n;
    items0 = live.items;
    if (live.items_less) begin
      items0 = live.items_endless ? MAXC : add_small(live.items, -5'sd1);
    end
    items_endless0 = live.items_endless;
    items_one0 = live.items_one;
    items_two0 = live.items_two;
    items_three0 = (items0 == 24'd3);
    args0 = live.args_endless ? MAXC : add_small(live.args_raw, -5'(live.args_corr));
    args_eq0 = live.args_eq;
    elems0 = live.elems_endless ? MAXC : add_small(live.elems_raw, -5'(live.elems_corr));
    elems_eq0 = live.elems_eq;
    svc0 = live.svc;
    vt0 = live.vt;
    varr0 = live.varr;
    vdims0 = live.vdims;
    vxf0 = live.vxf;
    ltm0 = live.ltm;
    tail0 = live.tail;
    ref0 = live.ref16;
    pval0 = live.pval;
    dval0 = live.dval;
    key0 = live.key;
    len0 = live.len;
    kind0 = live.kind;
    rem_endless = live.rem_endless && !live.rem_clear;
  end

  // byte window: index k holds payload byte k-3 relative to lane 0
  // The 32-bit and 16-bit values read the framer's own copies of the word and of the
  // history, which split the fanout of fr_data and hist.
  logic [55:0] stream;
  logic [55:0] stream_word;
  logic [55:0] stream_pair;
  logic [7:0]  wb [7];
  logic [7:0]  wp [7];

  assign stream = {fr_data, hist0};
  assign stream_word = {~fr_word_n, ~hist_n0};
  assign stream_pair = {fr_pair, hist0};

  always_comb begin
    for (int k = 0; k < 7; k++) begin
      wb[k] = stream[8*k +: 8];
      wp[k] = stream_pair[8*k +: 8];
    end
  end

  // field values ending at each lane
  logic [31:0] v32 [4];
  logic [15:0] v16 [4];
  logic [15:0] be [6];
  logic [3:0]  pos;
  logic [23:0] lenc [4];
  logic [3:0]  len_endless;
  logic [15:0] len_flags [4];

  // Flags of the 32-bit value ending at each lane, from the bytes' own flags:
  // the framer's for the word, registers beside the history for the rest. They
  // equal small_flags(count_of(v32[i])) and the test for a positive value.
  logic [6:0] s_nz_all;
  logic [6:0] s_nz_high;
  logic [6:0] s_nz_low7;

  always_comb begin
    s_nz_all = '0;
    s_nz_high = '0;
    s_nz_low7 = '0;
    for (int k = 0; k < 3; k++) begin
      s_nz_all[k] = hist_nz_all[k];
      s_nz_high[k] = hist_nz_high[k];
      s_nz_low7[k] = hist_nz_low7[k];
    end
    for (int k = 0; k < 4; k++) begin
      s_nz_all[k+3] = fr_class[k].nz_all;
      s_nz_high[k+3] = fr_class[k].nz_high;
      s_nz_low7[k+3] = fr_class[k].nz_low7;
    end
    for (int i = 0; i < 4; i++) begin
      logic       neg;
      logic       big;
      logic       low;
      logic [2:0] bits;
      v32[i] = stream_word[8*i +: 32];
      v16[i] = stream_pair[8*i + 16 +: 16];
      neg = v32[i][31];
      big = !neg && s_nz_low7[i+3];
      low = neg || (!big && !s_nz_all[i+2] && !s_nz_all[i+1] && !s_nz_high[i]);
      bits = neg ? 3'd0 : v32[i][2:0];
      pos[i] = !neg && (s_nz_all[i+3] | s_nz_all[i+2] | s_nz_all[i+1] | s_nz_all[i]);
      lenc[i] = count_of(v32[i]);
      len_endless[i] = big;
      for (int m = 0; m < 8; m++) begin
        len_flags[i][m] = low && (bits == 3'(m));
        len_flags[i][8 + m] = !low || (bits > 3'(m));
      end
    end
    // big-endian 16-bit values ending at lanes -2 to 3
    for (int k = 0; k < 6; k++) begin
      be[k] = {wp[k], wp[k+1]};
    end
  end

  // S7comm parameter and data lengths as seen from each lane
  logic [15:0] p_at_func [4];
  logic [15:0] d_at_func [4];
  logic [15:0] p_at_n [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      p_at_func[i] = pval0;
      d_at_func[i] = dval0;
      p_at_n[i] = pval0;
      if (i >= 1) begin
        p_at_func[i] = be[i-1];
        d_at_func[i] = be[i+1];
      end
      if (i >= 2) begin
        p_at_n[i] = be[i-2];
      end
    end
  end

  // counts of counted fields that start after each lane, and their flags
  logic [27:0] cval [NSRC][4];
  logic        cval_endless [NSRC][4];
  logic [15:0] cflags [NSRC][4];
  logic [2:0]  vshift;

  // The byte count of an array or of its dimensions is the element count shifted in
  // full, so only an element count of 2^24 or more leaves the field without end.
  always_comb begin
    vshift = vt_shift;
    for (int s = 0; s < 4; s++) begin
      cval[SRC_L][s] = 28'(lenc[s]);
      cval[SRC_TM][s] = 28'(tail_of(wb[s+3][5:1]));
      cval[SRC_ARR][s] = 28'(lenc[s]);
      for (int k = 1; k <= 4; k++) begin
        if (vshift == 3'(k)) begin
          cval[SRC_ARR][s] = 28'(lenc[s]) << k;
        end
      end
      cval[SRC_DIM][s] = {2'b00, lenc[s], 2'b00};
      for (int c = 0; c < NSRC; c++) begin
        cval_endless[c][s] = 1'b0;
      end
      cval_endless[SRC_L][s] = len_endless[s];
      cval_endless[SRC_ARR][s] = len_endless[s];
      cval_endless[SRC_DIM][s] = len_endless[s];
      cval[SRC_SZ][s] = 28'd1 << scalar_shift(wb[s+3][4:0]);
      cval[SRC_JD][s] = 28'(be[s+2]);
      cval[SRC_JF][s] = 28'(p_at_func[s]) + 28'(d_at_func[s]) - 28'd1;
      cval[SRC_IA][s] = 28'(dval0);
      cval[SRC_AD][s] = 28'(be[s]) + 28'(be[s+2]) + 28'd2;
      cval[SRC_UD][s] = 28'(be[s]) + 28'(be[s+2]);
      for (int c = 0; c < NSRC; c++) begin
        cflags[c][s] = small_flags(cval[c][s][23:0]);
      end
      cflags[SRC_L][s] = len_flags[s];
      // The flags of a shifted count follow from the count's own flags, which
      // keeps the shift and its saturation out of the walk.
      cflags[SRC_ARR][s] = shifted_flags(len_flags[s], vshift);
      cflags[SRC_DIM][s] = shifted_flags(len_flags[s], 3'd2);
      cflags[SRC_JF][s] = sum_flags(p_at_func[s], d_at_func[s], -1);
      cflags[SRC_AD][s] = sum_flags(be[s], be[s+2], 2);
      cflags[SRC_UD][s] = sum_flags(be[s], be[s+2], 0);
    end
  end

  // field walk over the four lanes
  // A field that fails a pure check still leads on to its successor, so that the
  // check stays out of the walk; the failure kills the state at the end of the word
  // and masks everything after it.
  logic [NP-1:0]      fin [4];
  logic [NP-1:0]      fin_v [4];
  logic [NP-1:0]      st [5];
  logic [3:0]         mal;
  logic [3:0]         opq;
  logic [3:0]         unw;
  logic [3:0]         item_at;
  logic [3:0]         set_args;
  logic [3:0]         dec_args;
  logic [3:0]         set_elems;
  logic [3:0]         dec_elems;
  logic [3:0]         dec_items;
  logic [4:1]         args_e [5];
  logic [4:1]         elems_e [5];
  logic [4:0]         tail_f [4];
  logic [15:0]        tail_flags [4];
  logic [NP-1:0]      vstart_reg;

  always_comb begin
    vstart_reg = value_start_of(vt_kind);
    st[0] = '0;
    args_e[0] = args_eq0;
    elems_e[0] = elems_eq0;
    for (int i = 0; i < 4; i++) begin
      logic [7:0]    b;
      byte_class_t   byte_is;
      logic          varr_f;
      logic          items_last;
      logic          args_last;
      logic          elems_last;
      logic          svc_write;
      logic          svc_call;
      logic          tail_nz;
      logic [31:0]   service;
      logic [1:0]    xflags;
      logic [NP-1:0] nx;
      logic [NP-1:0] t_wvend;
      logic [NP-1:0] t_cmend;
      logic [NP-1:0] t_vend;
      logic [NP-1:0] t_arrdone;
      logic [NP-1:0] t_elemend;
      logic          vend_items;
      logic          e_vend;
      logic          a_vend;
      logic          c_elem;
      logic          c_arr;
      logic          c_vend;
      logic          c_items;

      b = wb[i+3];
      byte_is = fr_class[i];
      fin[i] = '0;
      nx = '0;

      // forwarded Variant array flag and DataValue tail
      varr_f = varr0;
      tail_f[i] = tail0;
      for (int k = 0; k < i; k++) begin
        if (fin[k][V_ENC]) begin
          varr_f = wb[k+3][7];
        end
        if (fin[k][DV_MASK]) begin
          tail_f[i] = tail_of(wb[k+3][5:1]);
        end
      end
      tail_flags[i] = small_flags(24'(tail_f[i]));

      // fields that end at this lane
      for (int q = 0; q < NP; q++) begin
        if ((q == D_MAL) || (q == D_OPQ)) begin
          fin[i][q] = (i == 0) ? p0[q] : st[i][q];
        end else if (FIELD_SIZE[q] > 0) begin
          fin[i][q] = p0[q] & rem_eq[i+1];
          if (i - FIELD_SIZE[q] + 1 >= 1) begin
            fin[i][q] = fin[i][q] | st[i - FIELD_SIZE[q] + 1][q];
          end
        end else begin
          fin[i][q] = p0[q] & rem_eq[i+1];
          for (int j = 1; j <= i; j++) begin
            if (COUNT_SOURCE[q] == SRC_TV) begin
              fin[i][q] = fin[i][q] | (st[j][q] & tail_flags[j-1][i-j+1]);
            end else begin
              fin[i][q] = fin[i][q] | (st[j][q] & cflags[COUNT_SOURCE[q]][j-1][i-j+1]);
            end
          end
        end
      end
      if (i == 0) begin
        fin[0][S_PID] = fin[0][S_PID] | live.forced[FORCE_S7];
        fin[0][T_ENC] = fin[0][T_ENC] | live.forced[FORCE_UA];
      end

      // context of this lane
      items_last = items_one0;
      args_last = args_e[i][1];
      elems_last = elems_e[i][1];
      svc_write = (svc0 == SVC_WRITE);
      svc_call = (svc0 == SVC_CALL);
      tail_nz = (tail_f[i] != '0);
      service = fin[i][T_ID1] ? {24'd0, b} : (fin[i][T_ID2] ? {16'd0, v16[i]} : v32[i]);
      xflags = vxf0;
      if (fin[i][node(X_VX, N_F1)]) begin
        xflags = wb[i+2][7:6];
      end
      if (fin[i][node(X_VX, N_F3)]) begin
        xflags = wb[i][7:6];
      end

      // where the ends of a WriteValue, a CallMethodRequest, a Variant, an array and an element lead
      t_wvend = items_last ? one(DONE) : one(node(X_WV, N_ENC));
      t_cmend = items_last ? one(DONE) : one(node(X_OB, N_ENC));
      if (svc_write) begin
        t_vend = tail_nz ? one(DV_TAILV) : t_wvend;
        vend_items = !tail_nz;
      end else begin
        t_vend = args_last ? t_cmend : one(V_ENC);
        vend_items = args_last;
      end
      t_arrdone = vdims0 ? one(V_DLEN) : t_vend;
      if (!varr_f) begin
        t_elemend = t_vend;
      end else if (elems_last) begin
        t_elemend = t_arrdone;
      end else begin
        t_elemend = vstart_reg;
      end
      e_vend = !varr_f || (elems_last && !vdims0);
      a_vend = !vdims0;

      // classes of the fields that end here
      c_elem = fin[i][V_FIX] | (fin[i][V_SLEN] & !pos[i]) | fin[i][V_SB]
             | fin[i][node(X_VN, N_F1)] | fin[i][node(X_VN, N_F3)] | fin[i][node(X_VN, N_F6)]
             | fin[i][node(X_VN, N_F18)] | fin[i][node(X_VN, N_SB)] | (fin[i][node(X_VN, N_SLEN)] & !pos[i])
             | ((fin[i][node(X_VX, N_F1)] | fin[i][node(X_VX, N_F3)] | fin[i][node(X_VX, N_F6)]
                | fin[i][node(X_VX, N_F18)] | fin[i][node(X_VX, N_SB)] | (fin[i][node(X_VX, N_SLEN)] & !pos[i]))
                & (xflags == 2'b00))
             | (((fin[i][VX_ULEN] & !pos[i]) | fin[i][VX_UB]) & !vxf0[0]) | fin[i][VX_SRV]
             | (fin[i][V_QN_LEN] & !pos[i]) | fin[i][V_QN_B]
             | (fin[i][V_LT_M] & byte_is.zero)
             | (((fin[i][V_LT1_LEN] & !pos[i]) | fin[i][V_LT1_B]) & !ltm0)
             | (fin[i][V_LT2_LEN] & !pos[i]) | fin[i][V_LT2_B]
             | (fin[i][VE_E] & byte_is.zero) | (fin[i][VE_LEN] & !pos[i]) | fin[i][VE_B];
      c_arr = (fin[i][V_ALEN] & !pos[i]) | fin[i][V_SKIPN];
      c_vend = (fin[i][V_ENC] & byte_is.zero) | (fin[i][V_DLEN] & !pos[i]) | fin[i][V_DSKIP];
      c_items = fin[i][DV_TAILM] | fin[i][DV_TAILV]
              | (fin[i][DV_MASK] & byte_is.flags_clear & !b[0] & byte_is.tail_empty)
              | (fin[i][ARGN] & !pos[i]);

      // cascades through empty ends, flattened per field so that no end waits for another
      for (int q = 0; q < NP; q++) begin
        logic elem_member;
        elem_member = 1'b0;
        case (q)
          V_FIX, V_SB, VX_SRV, V_QN_B, V_LT2_B, VE_B: elem_member = 1'b1;
          V_SLEN, V_QN_LEN, V_LT2_LEN, VE_LEN: elem_member = !pos[i];
          V_LT_M, VE_E: elem_member = byte_is.zero;
          VX_ULEN: elem_member = !pos[i] && !vxf0[0];
          VX_UB: elem_member = !vxf0[0];
          V_LT1_LEN: elem_member = !pos[i] && !ltm0;
          V_LT1_B: elem_member = !ltm0;
          default: begin
            if ((q >= node(X_VN, 0)) && (q < node(X_VN, 8)) && (q != node(X_VN, N_ENC)) && (q != node(X_VN, N_NS2))) begin
              elem_member = ((q != node(X_VN, N_SLEN)) || !pos[i]);
            end
            if ((q >= node(X_VX, 0)) && (q < node(X_VX, 8)) && (q != node(X_VX, N_ENC)) && (q != node(X_VX, N_NS2))) begin
              elem_member = ((q != node(X_VX, N_SLEN)) || !pos[i]) && (xflags == 2'b00);
            end
          end
        endcase
        if (elem_member) begin
          nx = nx | ({NP{fin[i][q]}} & t_elemend);
        end
      end
      nx = nx | ({NP{(fin[i][V_ALEN] & !pos[i]) | fin[i][V_SKIPN]}} & t_arrdone);
      nx = nx | ({NP{(fin[i][V_ENC] & byte_is.zero) | (fin[i][V_DLEN] & !pos[i]) | fin[i][V_DSKIP]}} & t_vend);
      nx = nx | ({NP{fin[i][DV_TAILM] | fin[i][DV_TAILV]
                     | (fin[i][DV_MASK] & byte_is.flags_clear & !b[0] & byte_is.tail_empty)}} & t_wvend);
      nx = nx | ({NP{fin[i][ARGN] & !pos[i]}} & t_cmend);

      // side effects of the ends
      dec_elems[i] = c_elem & varr_f;
      dec_args[i] = svc_call & ((c_elem & e_vend) | (c_arr & a_vend) | c_vend);
      dec_items[i] = c_items
                   | (((c_elem & e_vend) | (c_arr & a_vend) | c_vend) & vend_items)
                   | fin[i][I_ADDR];
      set_args[i] = fin[i][ARGN] & pos[i];
      set_elems[i] = fin[i][V_ALEN] & pos[i];

      // S7comm header
      mal[i] = 1'b0;
      opq[i] = fin[i][S_PID] & byte_is.x72;
      unw[i] = 1'b0;
      item_at[i] = 1'b0;
      nx[S_ROS] = fin[i][S_PID] & byte_is.x32;
      mal[i] = mal[i] | (fin[i][S_PID] & !byte_is.x32 & !byte_is.x72);
      nx[J_RR] = fin[i][S_ROS] & !fr_info.dir & byte_is.one;
      nx[A_RR] = fin[i][S_ROS] & fr_info.dir & (byte_is.two | byte_is.three);
      nx[U_RR] = fin[i][S_ROS] & byte_is.seven;
      unw[i] = unw[i] | (fin[i][S_ROS] & byte_is.seven);
      mal[i] = mal[i] | (fin[i][S_ROS] & !((!fr_info.dir & byte_is.one) | (fr_info.dir & (byte_is.two | byte_is.three))
                                           | byte_is.seven));
      nx[J_P] = fin[i][J_RR];
      nx[J_D] = fin[i][J_P];
      nx[A_P] = fin[i][A_RR];
      nx[A_D] = fin[i][A_P];
      nx[U_P] = fin[i][U_RR];
      nx[U_D] = fin[i][U_P];

      // S7comm job parameters
      nx[J_FUNC] = fin[i][J_D] & (be[i] != 16'd0);
      nx[SK_JD] = fin[i][J_D] & (be[i] == 16'd0) & (be[i+2] != 16'd0);
      unw[i] = unw[i] | (fin[i][J_D] & (be[i] == 16'd0));
      nx[J_N] = fin[i][J_FUNC] & (byte_is.four | byte_is.five);
      nx[SK_JF] = fin[i][J_FUNC] & !byte_is.four & !byte_is.five & !cflags[SRC_JF][i][0];
      unw[i] = unw[i] | (fin[i][J_FUNC] & !byte_is.four & !byte_is.five & !byte_is.xf0);
      nx[I_SPEC] = fin[i][J_N];
      mal[i] = mal[i] | (fin[i][J_N] & !(!byte_is.zero & (p_at_n[i] == 16'd2 + 16'd12 * 16'(b))));

      // S7comm items
      nx[I_LEN] = fin[i][I_SPEC];
      nx[I_SYN] = fin[i][I_LEN];
      nx[I_T] = fin[i][I_SYN];
      nx[I_C] = fin[i][I_T];
      nx[I_DBA] = fin[i][I_C];
      nx[I_ADDR] = fin[i][I_DBA];
      mal[i] = mal[i]
             | (fin[i][I_SPEC] & !byte_is.x12)
             | (fin[i][I_LEN] & !byte_is.x0a)
             | (fin[i][I_SYN] & !byte_is.x10)
             | (fin[i][I_T] & byte_is.transport_bad)
             | (fin[i][I_C] & ((be[i+2] == 16'd0) | ((wb[i+1] == 8'h01) & (be[i+2] != 16'd1))));
      item_at[i] = item_at[i] | fin[i][I_ADDR];
      nx[I_SPEC] = nx[I_SPEC] | (fin[i][I_ADDR] & !items_last);
      nx[SK_IA] = fin[i][I_ADDR] & items_last & !cflags[SRC_IA][i][0];

      // S7comm skips and the end of the PDU
      nx[SK_AD] = fin[i][A_D];
      nx[SK_UD] = fin[i][U_D] & !cflags[SRC_UD][i][0];
      nx[E_NONE] = (fin[i][U_D] & cflags[SRC_UD][i][0]) | fin[i][SK_UD];
      nx[E_REQ] = (fin[i][J_D] & (be[i] == 16'd0) & (be[i+2] == 16'd0))
                | (fin[i][J_FUNC] & !byte_is.four & !byte_is.five & cflags[SRC_JF][i][0])
                | (fin[i][I_ADDR] & items_last & cflags[SRC_IA][i][0])
                | fin[i][SK_JD] | fin[i][SK_JF] | fin[i][SK_IA];
      nx[E_RSP] = fin[i][SK_AD];
      mal[i] = mal[i] | fin[i][E_REQ] | fin[i][E_RSP] | fin[i][E_NONE];

      // OPC UA service type
      nx[T_ID1] = fin[i][T_ENC] & byte_is.zero;
      nx[T_NS1] = fin[i][T_ENC] & byte_is.one;
      nx[T_NS2] = fin[i][T_ENC] & byte_is.two;
      mal[i] = mal[i] | (fin[i][T_ENC] & byte_is.above_two);
      nx[T_ID2] = fin[i][T_NS1] & byte_is.zero;
      nx[T_ID4] = fin[i][T_NS2] & (v16[i] == 16'd0);
      mal[i] = mal[i] | (fin[i][T_NS1] & !byte_is.zero) | (fin[i][T_NS2] & (v16[i] != 16'd0));
      if (fin[i][T_ID1] || fin[i][T_ID2] || fin[i][T_ID4]) begin
        if ((service == 32'd673) || (service == 32'd712)) begin
          nx[node(X_AU, N_ENC)] = 1'b1;
        end else begin
          nx[DONE] = 1'b1;
          unw[i] = !((service == 32'd428) || (service == 32'd461) || (service == 32'd467)
                  || (service == 32'd473) || (service == 32'd527) || (service == 32'd631));
        end
      end
      nx[DONE] = nx[DONE] | fin[i][DONE] | (fin[i][LIST_N] & !pos[i]);

      // NodeIds
      for (int x = 0; x < 8; x++) begin
        logic flags_ok;
        flags_ok = byte_is.flags_clear || (x == X_VX);
        nx[node(x, N_F1)] = fin[i][node(x, N_ENC)] & flags_ok & byte_is.low_equal[0];
        nx[node(x, N_F3)] = fin[i][node(x, N_ENC)] & flags_ok & byte_is.low_equal[1];
        nx[node(x, N_F6)] = fin[i][node(x, N_ENC)] & flags_ok & byte_is.low_equal[2];
        nx[node(x, N_NS2)] = fin[i][node(x, N_ENC)] & flags_ok & (byte_is.low_equal[3] | byte_is.low_equal[5]);
        nx[node(x, N_F18)] = fin[i][node(x, N_ENC)] & flags_ok & byte_is.low_equal[4];
        mal[i] = mal[i] | (fin[i][node(x, N_ENC)] & (!flags_ok | byte_is.low_above_five));
        nx[node(x, N_SLEN)] = fin[i][node(x, N_NS2)];
        nx[node(x, N_SB)] = fin[i][node(x, N_SLEN)] & pos[i];
      end

      // NodeId ends that lead somewhere fixed
      for (int k = N_F1; k <= N_SB; k++) begin
        logic ends;
        if ((k == N_ENC) || (k == N_NS2)) begin
          ends = 1'b0;
        end else begin
          ends = (k != N_SLEN) || !pos[i];
        end
        if (ends) begin
          nx[RH16] = nx[RH16] | fin[i][node(X_AU, k)];
          nx[AD_E] = nx[AD_E] | fin[i][node(X_AD, k)];
          nx[WV_ATTR] = nx[WV_ATTR] | fin[i][node(X_WV, k)];
          nx[node(X_ME, N_ENC)] = nx[node(X_ME, N_ENC)] | fin[i][node(X_OB, k)];
          nx[ARGN] = nx[ARGN] | fin[i][node(X_ME, k)];
          item_at[i] = item_at[i] | fin[i][node(X_ME, k)];
          nx[VE_E] = nx[VE_E] | fin[i][node(X_VE, k)];
          nx[VX_ULEN] = nx[VX_ULEN] | (fin[i][node(X_VX, k)] & xflags[1]);
          nx[VX_SRV] = nx[VX_SRV] | (fin[i][node(X_VX, k)] & !xflags[1] & xflags[0]);
        end
      end

      // request header
      nx[AUD_LEN] = fin[i][RH16];
      nx[AUD_B] = fin[i][AUD_LEN] & pos[i];
      nx[TO4] = (fin[i][AUD_LEN] & !pos[i]) | fin[i][AUD_B];
      nx[node(X_AD, N_ENC)] = fin[i][TO4];
      nx[AD_LEN] = fin[i][AD_E] & (byte_is.one | byte_is.two);
      mal[i] = mal[i] | (fin[i][AD_E] & byte_is.above_two);
      nx[AD_B] = fin[i][AD_LEN] & pos[i];
      nx[LIST_N] = (fin[i][AD_E] & byte_is.zero) | (fin[i][AD_LEN] & !pos[i]) | fin[i][AD_B];
      nx[node(X_OB, N_ENC)] = nx[node(X_OB, N_ENC)] | (fin[i][LIST_N] & pos[i] & svc_call);
      nx[node(X_WV, N_ENC)] = nx[node(X_WV, N_ENC)] | (fin[i][LIST_N] & pos[i] & !svc_call);

      // WriteValue
      nx[IR_LEN] = fin[i][WV_ATTR];
      mal[i] = mal[i] | (fin[i][WV_ATTR] & (v32[i][31:21] != '0));
      item_at[i] = item_at[i] | fin[i][WV_ATTR];
      nx[IR_B] = fin[i][IR_LEN] & pos[i];
      nx[DV_MASK] = (fin[i][IR_LEN] & !pos[i]) | fin[i][IR_B];
      nx[V_ENC] = nx[V_ENC] | (fin[i][DV_MASK] & byte_is.flags_clear & b[0]);
      nx[DV_TAILM] = fin[i][DV_MASK] & byte_is.flags_clear & !b[0] & !byte_is.tail_empty;
      mal[i] = mal[i] | (fin[i][DV_MASK] & !byte_is.flags_clear);

      // CallMethodRequest
      nx[V_ENC] = nx[V_ENC] | (fin[i][ARGN] & pos[i]);

      // Variant encoding byte
      begin
        logic bad_variant;
        bad_variant = byte_is.variant_bad;
        mal[i] = mal[i] | (fin[i][V_ENC] & bad_variant);
        nx[V_ALEN] = fin[i][V_ENC] & !bad_variant & !byte_is.low_equal[0] & b[7];
        nx = nx | ({NP{fin[i][V_ENC] & !bad_variant & !b[7]}} & value_start_of(byte_is.value_kind));
      end

      // arrays
      nx[V_SKIPN] = fin[i][V_ALEN] & pos[i] & (vshift != 3'd7);
      nx = nx | ({NP{fin[i][V_ALEN] & pos[i] & (vshift == 3'd7)}} & vstart_reg);
      nx[V_DSKIP] = fin[i][V_DLEN] & pos[i];

      // Variant values
      nx[V_SB] = fin[i][V_SLEN] & pos[i];
      nx[V_QN_LEN] = fin[i][V_QN_NS];
      nx[V_QN_B] = fin[i][V_QN_LEN] & pos[i];
      nx[VE_LEN] = fin[i][VE_E] & (byte_is.one | byte_is.two);
      mal[i] = mal[i] | (fin[i][VE_E] & byte_is.above_two);
      nx[VE_B] = fin[i][VE_LEN] & pos[i];
      nx[V_LT1_LEN] = fin[i][V_LT_M] & b[0] & byte_is.high_clear;
      nx[V_LT1_B] = fin[i][V_LT1_LEN] & pos[i];
      nx[V_LT2_LEN] = (fin[i][V_LT_M] & !b[0] & b[1] & byte_is.high_clear)
                    | (((fin[i][V_LT1_LEN] & !pos[i]) | fin[i][V_LT1_B]) & ltm0);
      nx[V_LT2_B] = fin[i][V_LT2_LEN] & pos[i];
      mal[i] = mal[i] | (fin[i][V_LT_M] & !byte_is.high_clear);
      nx[VX_UB] = fin[i][VX_ULEN] & pos[i];
      nx[VX_SRV] = nx[VX_SRV] | (((fin[i][VX_ULEN] & !pos[i]) | fin[i][VX_UB]) & vxf0[0]);

      // failures
      nx[D_MAL] = fin[i][D_MAL] | mal[i];
      nx[D_OPQ] = fin[i][D_OPQ] | opq[i];
      st[i+1] = nx;

      // drop the effects of a lane past the end of the word
      mal[i] = mal[i] & lane_valid[i];
      opq[i] = opq[i] & lane_valid[i];
      unw[i] = unw[i] & lane_valid[i];
      item_at[i] = item_at[i] & lane_valid[i];
      dec_items[i] = dec_items[i] & lane_valid[i];
      dec_args[i] = dec_args[i] & lane_valid[i];
      dec_elems[i] = dec_elems[i] & lane_valid[i];
      set_args[i] = set_args[i] & lane_valid[i];
      set_elems[i] = set_elems[i] & lane_valid[i];

      // Mask the whole lane from the one-hot count, so that lane_valid keeps a small fanout.
      fin_v[i] = fin[i] & {NP{|(count_is >> (i + 1))}};

      // counters seen by the next lane
      for (int m = 1; m <= 3; m++) begin
        args_e[i+1][m] = dec_args[i] ? args_e[i][m+1] : args_e[i][m];
        elems_e[i+1][m] = dec_elems[i] ? elems_e[i][m+1] : elems_e[i][m];
      end
      args_e[i+1][4] = dec_args[i] ? 1'b0 : args_e[i][4];
      elems_e[i+1][4] = dec_elems[i] ? 1'b0 : elems_e[i][4];
      if (set_args[i]) begin
        args_e[i+1] = len_flags[i][4:1];
      end
      if (set_elems[i]) begin
        elems_e[i+1] = len_flags[i][4:1];
      end
    end
  end

  // failures before each lane
  logic [3:0] failed_before;
  logic       first_opaque;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      failed_before[i] = 1'b0;
      for (int k = 0; k < i; k++) begin
        failed_before[i] = failed_before[i] | mal[k] | opq[k];
      end
    end
    first_opaque = 1'b0;
    for (int i = 3; i >= 0; i--) begin
      if (mal[i] || opq[i]) begin
        first_opaque = !mal[i];
      end
    end
  end

  // end state of the word
  localparam int NCAND = 1 + 4 * (7 + NSRC + 1);

  logic [NP-1:0]    p_end;
  logic [27:0]      rem_raw_next;
  logic             rem_clear_next;
  logic             rem_endless_next;
  logic [1:0]       rem_corr_next;
  logic [4:1]       rem_eq_next;
  logic [4:1]       rem_gt_next;
  logic [NP-1:0]    p_next;
  logic [3:0]       forced_next;
  logic             any_fail;
  logic             word_dead;
  logic [4:1]       left_eq;
  logic [4:1]       left_gt;
  logic [27:0]      rem_left;
  logic [4:0]       rem_gt_ext;
  logic [27:0]      rem_raw_sel;
  logic             rem_endless_sel;
  logic [1:0]       rem_corr_sel;
  logic [4:1]       rem_eq_sel;
  logic [4:1]       rem_gt_sel;
  logic             restart;
  logic [NCAND-1:0] cand_hit;
  logic [NCAND-1:0] cand_win;
  logic [27:0]      cand_raw [NCAND];
  logic             cand_endless [NCAND];
  logic [1:0]       cand_corr [NCAND];
  logic [4:1]       cand_eq [NCAND];
  logic [4:1]       cand_gt [NCAND];

  // list the counts that the field open at the end of the word can take
  // The byte count selects from the one-hot copy, which spares fr_count a decode in
  // series with the fanout of several hundred selects.
  always_comb begin
    rem_left = rem_endless ? '1 : add_small_wide(rem_raw0, -(5'(rem_corr0) + 5'(nbytes)));
    for (int k = 1; k <= 4; k++) begin
      left_eq[k] = (rem_left == 28'(k));
      left_gt[k] = (rem_left > 28'(k));
    end
    rem_gt_ext = {rem_gt, 1'b1};
    cand_hit[0] = rem_endless || (|(count_is & rem_gt_ext));
    cand_raw[0] = rem_left;
    cand_endless[0] = rem_endless;
    cand_corr[0] = 2'd0;
    cand_eq[0] = left_eq;
    cand_gt[0] = left_gt;
    for (int j = 1; j <= 4; j++) begin
      for (int n = 0; n < 7; n++) begin
        int m;
        m = 1 + (j - 1) * (8 + NSRC) + n;
        cand_hit[m] = (|(st[j] & SIZE_MASK[n])) && count_within(count_is, j, j + SIZES[n] - 1);
        cand_raw[m] = 28'(SIZES[n]);
        cand_endless[m] = 1'b0;
        cand_corr[m] = '0;
        cand_eq[m] = '0;
        cand_gt[m] = '0;
        for (int b = j; b <= 4; b++) begin
          cand_corr[m] = cand_corr[m] | ({2{count_is[b]}} & 2'(b - j));
          for (int k = 1; k <= 4; k++) begin
            cand_eq[m][k] = cand_eq[m][k] | (count_is[b] && (SIZES[n] + j - b == k));
            cand_gt[m][k] = cand_gt[m][k] | (count_is[b] && (SIZES[n] + j - b > k));
          end
        end
      end
      for (int c = 0; c <= NSRC; c++) begin
        int          m;
        logic [15:0] flags;
        m = 1 + (j - 1) * (8 + NSRC) + 7 + c;
        flags = (c == SRC_TV) ? tail_flags[j-1] : cflags[c][j-1];
        cand_hit[m] = (|(st[j] & SOURCE_MASK[c])) && (|(count_is & 5'(flags[15:8] << j)));
        cand_raw[m] = (c == SRC_TV) ? 28'(tail_f[j-1]) : cval[c][j-1];
        cand_endless[m] = (c == SRC_TV) ? 1'b0 : cval_endless[c][j-1];
        cand_corr[m] = '0;
        cand_eq[m] = '0;
        cand_gt[m] = '0;
        for (int b = j; b <= 4; b++) begin
          cand_corr[m] = cand_corr[m] | ({2{count_is[b]}} & 2'(b - j));
          for (int k = 1; k <= 4; k++) begin
            cand_eq[m][k] = cand_eq[m][k] | (count_is[b] && flags[k + b - j]);
            cand_gt[m][k] = cand_gt[m][k] | (count_is[b] && flags[8 + k + b - j]);
          end
        end
      end
    end
  end

  // select the open field's count as one AND-OR level
  // The walk is one-hot apart from the failure phases, which hold no count, so at most
  // one candidate applies and no priority is needed.
  always_comb begin
    cand_win = cand_hit;
    rem_raw_sel = {27'd0, cand_hit == '0};
    rem_endless_sel = 1'b0;
    rem_corr_sel = 2'd0;
    rem_eq_sel = {3'b000, cand_hit == '0};
    rem_gt_sel = 4'b0000;
    for (int m = 0; m < NCAND; m++) begin
      rem_raw_sel = rem_raw_sel | ({28{cand_win[m]}} & cand_raw[m]);
      rem_endless_sel = rem_endless_sel | (cand_win[m] & cand_endless[m]);
      rem_corr_sel = rem_corr_sel | ({2{cand_win[m]}} & cand_corr[m]);
      rem_eq_sel = rem_eq_sel | ({4{cand_win[m]}} & cand_eq[m]);
      rem_gt_sel = rem_gt_sel | ({4{cand_win[m]}} & cand_gt[m]);
    end
  end

  always_comb begin
    p_end = {NP{cand_hit[0]}} & p0_clean & ~(one(D_MAL) | one(D_OPQ));
    for (int j = 1; j <= 4; j++) begin
      for (int n = 0; n < 7; n++) begin
        if (count_within(count_is, j, j + SIZES[n] - 1)) begin
          p_end = p_end | (st[j] & SIZE_MASK[n]);
        end
      end
      for (int c = 0; c <= NSRC; c++) begin
        p_end = p_end | ({NP{cand_hit[1 + (j - 1) * (8 + NSRC) + 7 + c]}} & st[j] & SOURCE_MASK[c]);
      end
      if (count_is[j]) begin
        p_end = p_end | (st[j] & (one(D_MAL) | one(D_OPQ)));
      end
    end
    if (p0[D_MAL] || p0[D_OPQ]) begin
      p_end = p0_clean;
    end
  end

  // message ends, failures and the start of the next message
  always_comb begin
    logic mal_end;
    logic opq_end;
    any_fail = (|mal) | (|opq) | p0[D_MAL] | p0[D_OPQ];
    restart = !any_fail && ((fr_event == EV_PDU) || (fr_event == EV_MSGF) || (fr_event == EV_ABORT));
    mal_end = !any_fail && (fr_malformed || ((fr_event == EV_PDU) && !(p_end[E_REQ] || p_end[E_RSP] || p_end[E_NONE]))
                            || ((fr_event == EV_MSGF) && !p_end[DONE]));
    opq_end = !any_fail && !mal_end && fr_opaque;
    word_dead = any_fail | mal_end | opq_end;
    forced_next = '0;
    if ((|mal) || (|opq)) begin
      forced_next[first_opaque ? FORCE_OPQ : FORCE_MAL] = 1'b1;
    end else if (mal_end) begin
      forced_next[FORCE_MAL] = 1'b1;
    end else if (opq_end) begin
      forced_next[FORCE_OPQ] = 1'b1;
    end else if (restart) begin
      forced_next[proto ? FORCE_UA : FORCE_S7] = 1'b1;
    end
    p_next = forced_phase(p_end, forced_next);

    // the count restarts at 1 after a message end or a failure
    // Take the condition from its terms, not from p_next, to keep the phase select out of
    // the count's path. A failed start phase reaches p_end. The flags are cleared, not set
    // for one byte, because every restart forces the phase, and the forced start phase
    // enters the first lane on its own. A failure in the lanes or in the phase restarts
    // the count through rem_clear, which the next word applies.
    rem_raw_next = rem_raw_sel;
    rem_clear_next = (|mal) || (|opq) || p_end[D_MAL] || p_end[D_OPQ];
    rem_endless_next = rem_endless_sel;
    rem_corr_next = rem_corr_sel;
    rem_eq_next = rem_eq_sel;
    rem_gt_next = rem_gt_sel;
    if (fr_malformed || fr_opaque || (fr_event == EV_PDU) || (fr_event == EV_MSGF) || (fr_event == EV_ABORT)) begin
      rem_raw_next = 28'd1;
      rem_endless_next = 1'b0;
      rem_corr_next = 2'd0;
      rem_eq_next = 4'b0000;
      rem_gt_next = 4'b0000;
    end
  end

  // counters and contexts at the end of the word
  logic [23:0] hist_next;
  logic [23:0] items_next;
  logic        items_less_next;
  logic        items_endless_next;
  logic        items_one_next;
  logic        items_two_next;
  logic [23:0] args_raw_next;
  logic        args_endless_next;
  logic [2:0]  args_corr_next;
  logic [4:1]  args_eq_next;
  logic [23:0] elems_raw_next;
  logic        elems_endless_next;
  logic [2:0]  elems_corr_next;
  logic [4:1]  elems_eq_next;
  logic [1:0]  svc_next;
  logic [4:0]  vt_next;
  logic [2:0]  vt_shift_next;
  logic [2:0]  hist_nz_all_next;
  logic [2:0]  hist_nz_high_next;
  logic [2:0]  hist_nz_low7_next;
  logic [6:0]  vt_kind_next;
  logic        varr_next;
  logic        vdims_next;
  logic [1:0]  vxf_next;
  logic        ltm_next;
  logic [4:0]  tail_next;
  logic [15:0] ref_next;
  logic [15:0] pval_next;
  logic [15:0] dval_next;
  logic [23:0] key_next;
  logic [17:0] len_next;
  logic        kind_next;
  logic [8:0]  args_eq_ext;
  logic [8:1]  args_run [5];
  logic [8:1]  elems_run [5];
  logic [8:0]  elems_eq_ext;

  always_comb begin
    hist_next = stream[8*int'(nbytes) +: 24];
    svc_next = svc0;
    hist_nz_all_next = s_nz_all[int'(nbytes) +: 3];
    hist_nz_high_next = s_nz_high[int'(nbytes) +: 3];
    hist_nz_low7_next = s_nz_low7[int'(nbytes) +: 3];
    vt_next = vt0;
    vt_shift_next = vt_shift;
    vt_kind_next = vt_kind;
    varr_next = varr0;
    vdims_next = vdims0;
    vxf_next = vxf0;
    ltm_next = ltm0;
    tail_next = tail0;
    ref_next = ref0;
    pval_next = pval0;
    dval_next = dval0;
    key_next = key0;
    len_next = len0;
    kind_next = kind0;
    for (int i = 0; i < 4; i++) begin
      logic [7:0]  b;
      byte_class_t byte_is;
      logic [31:0] service;
      b = wb[i+3];
      byte_is = fr_class[i];
      service = fin_v[i][T_ID1] ? {24'd0, b} : (fin_v[i][T_ID2] ? {16'd0, v16[i]} : v32[i]);
      if (fin_v[i][T_ID1] || fin_v[i][T_ID2] || fin_v[i][T_ID4]) begin
        svc_next = (service == 32'd673) ? SVC_WRITE : ((service == 32'd712) ? SVC_CALL : SVC_OTHER);
      end
      if (fin_v[i][V_ENC]) begin
        vt_next = b[4:0];
        vt_shift_next = scalar_shift(b[4:0]);
        vt_kind_next = value_kind_of(b[4:0]);
        varr_next = b[7];
        vdims_next = b[6];
      end
      if (fin_v[i][node(X_VX, N_ENC)]) begin
        vxf_next = b[7:6];
      end
      if (fin_v[i][V_LT_M]) begin
        ltm_next = b[1];
      end
      if (fin_v[i][DV_MASK]) begin
        tail_next = tail_of(b[5:1]);
      end
      if (fin_v[i][J_RR] || fin_v[i][A_RR] || fin_v[i][U_RR]) begin
        ref_next = be[i+2];
      end
      if (fin_v[i][J_D]) begin
        pval_next = be[i];
        dval_next = be[i+2];
      end
      if (fin_v[i][J_FUNC]) begin
        kind_next = byte_is.five;
      end
      if (fin_v[i][I_C]) begin
        len_next = item_length(wb[i+1], be[i+2]);
      end
      if (fin_v[i][I_DBA]) begin
        key_next = {b, be[i+1]};
      end
    end

  end

  // item and argument counters
  // An item end leaves its decrement pending beside the item count, and the next word
  // applies it from the registers, so the last lane's end reaches only the flag and the
  // two small-count flags. A word holds at most one load or item end, because every
  // item and every list or job header before the first item is longer than a word.
  always_comb begin
    logic [3:0]  items_set;
    logic [23:0] items_load;
    logic        items_load_one;
    logic        items_load_two;
    logic [3:0]  args_win;
    logic [3:0]  elems_win;
    logic [2:0]  args_decs [5];
    logic [2:0]  elems_decs [5];

    // counter values equal to 0 to 8 at the start of the word
    for (int v = 0; v <= 8; v++) begin
      args_eq_ext[v] = (args0 == 24'(v));
      elems_eq_ext[v] = (elems0 == 24'(v));
    end

    // count the decrements from each lane to the end of the word
    args_decs[4] = 3'd0;
    elems_decs[4] = 3'd0;
    for (int i = 3; i >= 0; i--) begin
      args_decs[i] = args_decs[i+1] + 3'(dec_args[i]);
      elems_decs[i] = elems_decs[i+1] + 3'(dec_elems[i]);
    end
    for (int i = 0; i < 4; i++) begin
      args_win[i] = set_args[i] && ((set_args >> (i + 1)) == 4'd0);
      elems_win[i] = set_elems[i] && ((set_elems >> (i + 1)) == 4'd0);
    end

    // load the item count from a job or list header
    items_load = '0;
    items_load_one = 1'b0;
    items_load_two = 1'b0;
    for (int i = 0; i < 4; i++) begin
      byte_class_t byte_is;
      byte_is = fr_class[i];
      items_set[i] = fin_v[i][J_N] | fin_v[i][LIST_N];
      items_load = items_load | ({24{fin_v[i][J_N]}} & {16'd0, wb[i+3]}) | ({24{fin_v[i][LIST_N]}} & lenc[i]);
      items_load_one = items_load_one | (fin_v[i][J_N] & byte_is.one) | (fin_v[i][LIST_N] & len_flags[i][1]);
      items_load_two = items_load_two | (fin_v[i][J_N] & byte_is.two) | (fin_v[i][LIST_N] & len_flags[i][2]);
    end
    items_less_next = |dec_items;
    items_next = (items_set != 4'd0) ? items_load : items0;
    items_one_next = items_less_next ? items_two0 : ((items_set != 4'd0) ? items_load_one : items_one0);
    items_two_next = items_less_next ? items_three0 : ((items_set != 4'd0) ? items_load_two : items_two0);

    // The items' flag changes only where their count is loaded, which leaves it off the
    // select of the last lane. A decrement keeps a count without end, no item ends in the
    // word of the load, and an S7comm count, restored with the flag clear, has no end flag.
    items_endless_next = items_endless0;
    for (int i = 0; i < 4; i++) begin
      if (fin_v[i][LIST_N]) begin
        items_endless_next = len_endless[i];
      end
    end

    // a set loads the new count and the decrements after it correct it
    args_raw_next = (set_args == 4'd0) ? args0 : '0;
    args_endless_next = (set_args == 4'd0) && live.args_endless;
    args_corr_next = (set_args == 4'd0) ? args_decs[0] : 3'd0;
    elems_raw_next = (set_elems == 4'd0) ? elems0 : '0;
    elems_endless_next = (set_elems == 4'd0) && live.elems_endless;
    elems_corr_next = (set_elems == 4'd0) ? elems_decs[0] : 3'd0;
    for (int i = 0; i < 4; i++) begin
      args_raw_next = args_raw_next | ({24{args_win[i]}} & lenc[i]);
      args_endless_next = args_endless_next | (args_win[i] && len_endless[i]);
      args_corr_next = args_corr_next | ({3{args_win[i]}} & args_decs[i]);
      elems_raw_next = elems_raw_next | ({24{elems_win[i]}} & lenc[i]);
      elems_endless_next = elems_endless_next | (elems_win[i] && len_endless[i]);
      elems_corr_next = elems_corr_next | ({3{elems_win[i]}} & elems_decs[i]);
    end

    // The flags follow the start value or a set through each lane, and every decrement
    // shifts them down. The shift waits only for its own lane's decrement, where a count
    // of all four and a select by it would wait for the last lane and add the count.
    args_run[0] = args_eq_ext[8:1];
    elems_run[0] = elems_eq_ext[8:1];
    for (int i = 0; i < 4; i++) begin
      logic [8:1] args_at;
      logic [8:1] elems_at;
      args_at = set_args[i] ? {1'b0, len_flags[i][7:1]} : args_run[i];
      elems_at = set_elems[i] ? {1'b0, len_flags[i][7:1]} : elems_run[i];
      args_run[i+1] = dec_args[i] ? (args_at >> 1) : args_at;
      elems_run[i+1] = dec_elems[i] ? (elems_at >> 1) : elems_at;
    end
    args_eq_next = args_run[4][4:1];
    elems_eq_next = elems_run[4][4:1];
  end

  // deny of the word: the first failure or default in stream order
  logic       deny;
  logic [3:0] reason;
  logic       failed_start;

  // deny every segment that starts in a failed stream
  // The failed phase masks every other term of the word, so this is the only denial of
  // such a segment. It comes from registers alone and joins the denial at its flop, to
  // keep it off the walk's path.
  assign failed_start = p0[D_MAL] && fr_first;

  always_comb begin
    deny = 1'b0;
    reason = RSN_NONE;
    if (p0[D_OPQ] && fr_first && !allow) begin
      deny = 1'b1;
      reason = RSN_DEFAULT;
    end
    for (int i = 3; i >= 0; i--) begin
      if (mal[i] && !failed_before[i]) begin
        deny = 1'b1;
        reason = RSN_MALFORMED;
      end else if ((opq[i] || unw[i]) && !allow && !failed_before[i]) begin
        deny = 1'b1;
        reason = RSN_DEFAULT;
      end
    end
    if (!deny && !any_fail && word_dead) begin
      if (fr_opaque && !p_next[D_MAL]) begin
        deny = !allow;
        reason = RSN_DEFAULT;
      end else begin
        deny = 1'b1;
        reason = RSN_MALFORMED;
      end
    end
  end

  // item of the word
  logic        item;
  logic [1:0]  item_kind;
  logic [28:0] item_key;
  logic [20:0] item_offset;
  logic [17:0] item_length_out;

  // A word holds at most one item end, because every item is longer than a word, so the
  // fields are selected by the end alone. The decoder clears them when al_item is low,
  // which keeps the failure terms off their paths.
  always_comb begin
    item = 1'b0;
    item_kind = KIND_READ;
    item_key = '0;
    item_offset = '0;
    item_length_out = 18'd1;
    for (int i = 0; i < 4; i++) begin
      item = item | (item_at[i] & !mal[i] & !failed_before[i]);
      if (!proto) begin
        item_kind = item_kind | ({2{item_at[i]}} & (kind0 ? KIND_WRITE : KIND_READ));
        item_key = item_key | ({29{item_at[i]}} & ((i >= 3) ? {5'd0, wb[i], be[i-2]} : {5'd0, key0}));
        item_offset = item_offset | ({21{item_at[i]}} & {wb[i+1], wb[i+2], wb[i+3][7:3]});
      end else begin
        item_kind = item_kind | ({2{item_at[i]}} & (fin[i][WV_ATTR] ? KIND_WRITE : KIND_CALL));
        item_offset = item_offset | ({21{item_at[i] & fin[i][WV_ATTR]}} & v32[i][20:0]);
      end
    end
    if (!proto && (item_at != 4'd0)) begin
      item_length_out = len0;
    end
  end

  // hash role of each lane
  logic [2:0] hash_role [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      byte_class_t byte_is;
      logic        in_field;
      byte_is = fr_class[i];
      hash_role[i] = H_NONE;
      in_field = 1'b0;
      for (int x = X_WV; x <= X_ME; x++) begin
        for (int k = N_F6; k <= N_SB; k++) begin
          if (k != N_SLEN) begin
            if (p0_clean[node(x, k)] && (rem_endless || (rem_true > 28'(i)))) begin
              in_field = 1'b1;
            end
            for (int j = 1; j <= i; j++) begin
              if (k == N_SB) begin
                if (st[j][node(x, k)] && cflags[SRC_L][j-1][8 + i - j]) begin
                  in_field = 1'b1;
                end
              end else if (st[j][node(x, k)] && (FIELD_SIZE[node(x, k)] > i - j)) begin
                in_field = 1'b1;
              end
            end
          end
        end
      end
      if (in_field) begin
        hash_role[i] = H_BYTE;
      end
      if ((fin[i][node(X_WV, N_ENC)] || fin[i][node(X_OB, N_ENC)]) && (|byte_is.low_equal[5:2])) begin
        hash_role[i] = H_TYPE_FRESH;
      end
      if (fin[i][node(X_ME, N_ENC)] && (|byte_is.low_equal[5:2])) begin
        hash_role[i] = H_TYPE_CONT;
      end
      if (fin[i][node(X_WV, N_F1)] || fin[i][node(X_OB, N_F1)]) begin
        hash_role[i] = H_U0_FRESH;
      end
      if (fin[i][node(X_ME, N_F1)]) begin
        hash_role[i] = H_U0_CONT;
      end
      if (fin[i][node(X_WV, N_F3)] || fin[i][node(X_OB, N_F3)]) begin
        hash_role[i] = H_U1_FRESH;
      end
      if (fin[i][node(X_ME, N_F3)]) begin
        hash_role[i] = H_U1_CONT;
      end
      if (!lane_valid[i] || fin[i][D_MAL] || fin[i][D_OPQ] || failed_before[i]) begin
        hash_role[i] = H_NONE;
      end
    end
  end

  // gather the end state of the word
  always_comb begin
    next.phase = p_end;
    next.forced = forced_next;
    next.rem_raw = rem_raw_next;
    next.rem_clear = rem_clear_next;
    next.rem_endless = rem_endless_next;
    next.rem_corr = rem_corr_next;
    next.rem_eq = rem_eq_next;
    next.rem_gt = rem_gt_next;
    next.hist = hist_next;
    next.hist_n = ~hist_next;
    next.items = items_next;
    next.items_less = items_less_next;
    next.items_endless = items_endless_next;
    next.items_one = items_one_next;
    next.items_two = items_two_next;
    next.args_raw = args_raw_next;
    next.args_endless = args_endless_next;
    next.args_corr = args_corr_next;
    next.args_eq = args_eq_next;
    next.elems_raw = elems_raw_next;
    next.elems_endless = elems_endless_next;
    next.elems_corr = elems_corr_next;
    next.elems_eq = elems_eq_next;
    next.svc = svc_next;
    next.vt = vt_next;
    next.varr = varr_next;
    next.vdims = vdims_next;
    next.vxf = vxf_next;
    next.ltm = ltm_next;
    next.tail = tail_next;
    next.ref16 = ref_next;
    next.pval = pval_next;
    next.dval = dval_next;
    next.key = key_next;
    next.len = len_next;
    next.kind = kind_next;
  end

  // live state registers
  // The restored state is loaded here, behind the walk, so the walk never waits for
  // the restore select. The write-back reads its own copy, which a restore leaves alone.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live <= WALK_RESET;
      last <= WALK_RESET;
    end else begin
      if (restore_in) begin
        live <= restored;
      end else if (inspect) begin
        live <= next;
      end
      if (inspect) begin
        last <= next;
      end
    end
  end

  // The Variant type's element size and first phase, decoded when the type is
  // loaded rather than from vt0 in the walk, where the decode sat at the head of
  // the worst placed paths. They follow live.vt in every cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vt_shift <= scalar_shift(WALK_RESET.vt);
      vt_kind <= value_kind_of(WALK_RESET.vt);
    end else if (restore_in) begin
      vt_shift <= scalar_shift(restored.vt);
      vt_kind <= value_kind_of(restored.vt);
    end else if (inspect) begin
      vt_shift <= vt_shift_next;
      vt_kind <= vt_kind_next;
    end
  end

  // Flags of the history bytes, which follow live.hist in every cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_nz_all <= '0;
      hist_nz_high <= '0;
      hist_nz_low7 <= '0;
    end else if (restore_in) begin
      for (int k = 0; k < 3; k++) begin
        hist_nz_all[k] <= (restored.hist[8*k +: 8] != 8'h00);
        hist_nz_high[k] <= (restored.hist[8*k + 3 +: 5] != 5'd0);
        hist_nz_low7[k] <= (restored.hist[8*k +: 7] != 7'd0);
      end
    end else if (inspect) begin
      hist_nz_all <= hist_nz_all_next;
      hist_nz_high <= hist_nz_high_next;
      hist_nz_low7 <= hist_nz_low7_next;
    end
  end

  // encode the live state for the write-back
  logic [7:0]  code_out;
  logic [27:0] rem_out;
  logic [23:0] items_true;
  logic [23:0] items_out;
  logic [23:0] args_out;
  logic [23:0] elems_out;
  logic        skip_out;
  logic        in_expanded;
  logic        in_func;
  logic [NP-1:0] last_phase;

  always_comb begin
    last_phase = forced_phase(last.phase, last.forced);
    code_out = 8'd0;
    in_expanded = 1'b0;
    in_func = last_phase[J_FUNC] | last_phase[J_N];
    for (int q = 0; q < NP; q++) begin
      if (q != T_ENC) begin
        code_out = code_out | ({8{last_phase[q]}} & 8'(q));
      end
      if (expanded_phase(q)) begin
        in_expanded = in_expanded | last_phase[q];
      end
    end
    // Save a field without end as all ones, which no finite count minus 1 reaches, and
    // a count of items, arguments or elements without end as 0.
    rem_out = last.rem_endless ? '1 : add_small_wide(last.rem_raw, -(5'(last.rem_corr) + 5'd1));
    if (last.rem_clear) begin
      rem_out = '0;
    end
    items_true = last.items;
    if (last.items_less) begin
      items_true = last.items_endless ? MAXC : add_small(last.items, -5'sd1);
    end
    items_out = last.items_endless ? '0 : items_true;
    args_out = last.args_endless ? '0 : add_small(last.args_raw, -5'(last.args_corr));
    elems_out = last.elems_endless ? '0 : add_small(last.elems_raw, -5'(last.elems_corr));
    skip_out = last_phase[V_SKIPN] | last_phase[V_DSKIP];
    if (al_info.proto) begin
      al_walker = {in_expanded ? last.vxf : {1'b0, last.ltm}, last.vdims, last.varr, last.vt, last.svc,
                   skip_out ? {20'd0, rem_out[27:24]} : elems_out,
                   (last.svc == SVC_WRITE) ? {19'd0, last.tail} : args_out, items_out, last.hist, rem_out[23:0],
                   code_out};
    end else begin
      al_walker = {last.len[17:8], last.kind, in_func ? {8'd0, last.pval} : last.key, last.len[7:0], last.dval,
                   last.ref16, items_true[7:0], last.hist, rem_out[23:0], code_out};
    end
  end

  // view to the decoder
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      al_valid <= 1'b0;
      al_first <= 1'b0;
      al_last <= 1'b0;
      al_item <= 1'b0;
      al_request <= 1'b0;
      al_response <= 1'b0;
      al_deny <= 1'b0;
      al_reason <= RSN_NONE;
      al_hash <= '0;
    end else begin
      al_valid <= fr_valid;
      al_first <= fr_first;
      al_last <= fr_last;
      al_item <= inspect && item;
      al_request <= 1'b0;
      al_response <= 1'b0;
      al_deny <= inspect && (deny || failed_start);
      al_reason <= failed_start ? RSN_MALFORMED : reason;
      al_hash <= inspect ? {hash_role[3], hash_role[2], hash_role[1], hash_role[0]} : 12'd0;
      // A default denial earlier in the word already covers its own request.
      if (inspect && !any_fail && !((|unw) && !allow)) begin
        if (fr_event == EV_REQ) begin
          al_request <= 1'b1;
        end
        if (fr_event == EV_RSP) begin
          al_response <= 1'b1;
        end
        if ((fr_event == EV_PDU) && p_end[E_REQ]) begin
          al_request <= 1'b1;
        end
        if ((fr_event == EV_PDU) && p_end[E_RSP]) begin
          al_response <= 1'b1;
        end
        if ((fr_event == EV_MSGF) && p_end[DONE]) begin
          al_request <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fr_valid) begin
      al_info <= fr_info;
      al_bytes <= stream;
      al_kind <= item_kind;
      al_key <= item_key;
      al_offset <= item_offset;
      al_length <= item_length_out;
      al_reference <= proto ? fr_reference : {16'd0, ref0};
    end
    if (fr_valid && fr_last) begin
      al_framer <= fr_state;
    end
    if (fr_valid && fr_first) begin
      al_restore <= rs_crc;
    end
  end

endmodule
