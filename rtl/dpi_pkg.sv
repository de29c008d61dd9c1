// dpi shared types

package dpi_pkg;

  // segment classes from the intake
  localparam logic [1:0] CLS_INSPECT = 2'd0;
  localparam logic [1:0] CLS_SEQ     = 2'd1;
  localparam logic [1:0] CLS_BLOCKED = 2'd2;
  localparam logic [1:0] CLS_CLOSED  = 2'd3;

  // item kinds
  localparam logic [1:0] KIND_READ  = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_CALL  = 2'd2;
  localparam logic [1:0] KIND_OTHER = 2'd3;

  // verdict and event reasons
  localparam logic [3:0] RSN_NONE        = 4'd0;
  localparam logic [3:0] RSN_NO_RULE     = 4'd1;
  localparam logic [3:0] RSN_ACCESS      = 4'd2;
  localparam logic [3:0] RSN_RANGE       = 4'd3;
  localparam logic [3:0] RSN_PAGES       = 4'd4;
  localparam logic [3:0] RSN_STORE_FULL  = 4'd5;
  localparam logic [3:0] RSN_UNSOLICITED = 4'd6;
  localparam logic [3:0] RSN_MALFORMED   = 4'd7;
  localparam logic [3:0] RSN_DEFAULT     = 4'd8;
  localparam logic [3:0] RSN_SEQUENCE    = 4'd9;
  localparam logic [3:0] RSN_BLOCKED     = 4'd10;
  localparam logic [3:0] RSN_CLOSED      = 4'd11;

  // saved parser state of one session-direction
  localparam int STATE_BITS = 288;

  // counters
  localparam int CNT_SEGMENTS    = 0;
  localparam int CNT_ALLOWED     = 1;
  localparam int CNT_DENIED      = 2;
  localparam int CNT_SEQUENCE    = 3;
  localparam int CNT_BLOCKED     = 4;
  localparam int CNT_ITEMS       = 5;
  localparam int CNT_ITEMS_DENIED = 6;
  localparam int CNT_REQUESTS    = 7;
  localparam int CNT_MATCHED     = 8;
  localparam int CNT_UNSOLICITED = 9;
  localparam int CNT_STORE_FULL  = 10;
  localparam int CNT_EVENTS_LOST = 11;
  localparam int CNT_MALFORMED   = 12;
  localparam int NUM_COUNTERS    = 13;

  // byte classes that steer the aligner's walk, decoded a cycle ahead in the framer
  typedef struct packed {
    logic       zero;
    logic       one;
    logic       two;
    logic       three;
    logic       four;
    logic       five;
    logic       seven;
    logic       x10;
    logic       x12;
    logic       x0a;
    logic       x32;
    logic       x72;
    logic       xf0;
    logic       above_two;
    logic       transport_bad;
    logic       flags_clear;
    logic       high_clear;
    logic       tail_empty;
    logic [5:0] low_equal;
    logic       low_above_five;
    logic       variant_bad;
    logic [6:0] value_kind;
    // parts of a little-endian length: byte not zero, bits 7:3 not zero, bits 6:0 not zero
    logic       nz_all;
    logic       nz_high;
    logic       nz_low7;
  } byte_class_t;

  // classify one payload byte
  function automatic byte_class_t byte_class(logic [7:0] b);
    byte_class_t c;
    c.zero = (b == 8'h00);
    c.one = (b == 8'h01);
    c.two = (b == 8'h02);
    c.three = (b == 8'h03);
    c.four = (b == 8'h04);
    c.five = (b == 8'h05);
    c.seven = (b == 8'h07);
    c.x10 = (b == 8'h10);
    c.x12 = (b == 8'h12);
    c.x0a = (b == 8'h0A);
    c.x32 = (b == 8'h32);
    c.x72 = (b == 8'h72);
    c.xf0 = (b == 8'hF0);
    c.above_two = (b > 8'h02);
    c.transport_bad = (b < 8'h01) || (b > 8'h08);
    c.flags_clear = (b[7:6] == 2'b00);
    c.high_clear = (b[7:2] == 6'd0);
    c.tail_empty = (b[5:1] == 5'd0);
    for (int k = 0; k < 6; k++) begin
      c.low_equal[k] = (b[5:0] == 6'(k));
    end
    c.low_above_five = (b[5:0] > 6'd5);
    c.variant_bad = ((b[5:0] == 6'd0) && (b[7:6] != 2'b00)) || (b[5:0] > 6'd22) || (b[6] && !b[7]);
    // Variant value kinds: fixed, string, NodeId, ExpandedNodeId, QualifiedName, LocalizedText, ExtensionObject
    c.value_kind[0] = ((b[5:0] >= 6'd1) && (b[5:0] <= 6'd11)) || (b[5:0] == 6'd13) || (b[5:0] == 6'd14)
                    || (b[5:0] == 6'd19);
    c.value_kind[1] = (b[5:0] == 6'd12) || (b[5:0] == 6'd15) || (b[5:0] == 6'd16);
    c.value_kind[2] = (b[5:0] == 6'd17);
    c.value_kind[3] = (b[5:0] == 6'd18);
    c.value_kind[4] = (b[5:0] == 6'd20);
    c.value_kind[5] = (b[5:0] == 6'd21);
    c.value_kind[6] = (b[5:0] == 6'd22);
    c.nz_all = (b != 8'h00);
    c.nz_high = (b[7:3] != 5'd0);
    c.nz_low7 = (b[6:0] != 7'd0);
    return c;
  endfunction

  typedef struct packed {
    logic [6:0]  session;
    logic        dir;
    logic [1:0]  cls;
    logic        proto;
    logic        default_allow;
    logic        chain;
    logic [15:0] index;
  } seg_info_t;

  // one record from the decoder; item, request, response and seg_end may share a cycle
  typedef struct packed {
    logic        item;
    logic [1:0]  kind;
    logic [28:0] key;
    logic [20:0] offset;
    logic [17:0] length;
    logic        request;
    logic        response;
    logic [31:0] reference;
    logic        deny;
    logic [3:0]  reason;
    logic        seg_end;
    seg_info_t   seg;
  } rec_t;

endpackage
