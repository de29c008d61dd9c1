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
