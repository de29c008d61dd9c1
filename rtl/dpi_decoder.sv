// Item keys, records and parser write-back

module dpi_decoder
  import dpi_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  al_valid,
  input  logic                  al_first,
  input  logic                  al_last,
  input  seg_info_t             al_info,
  input  logic [55:0]           al_bytes,
  input  logic [11:0]           al_hash,
  input  logic                  al_item,
  input  logic [1:0]            al_kind,
  input  logic [28:0]           al_key,
  input  logic [20:0]           al_offset,
  input  logic [17:0]           al_length,
  input  logic                  al_request,
  input  logic                  al_response,
  input  logic [31:0]           al_reference,
  input  logic                  al_deny,
  input  logic [3:0]            al_reason,
  input  logic [89:0]           al_framer,
  input  logic [31:0]           al_restore,
  input  logic [138:0]          al_walker,

  output logic                  rec_valid,
  output rec_t                  rec,
  output logic                  wb_valid,
  output logic [7:0]            wb_sd,
  output logic [15:0]           wb_index,
  output logic [STATE_BITS-1:0] wb_state
);

  localparam logic [31:0] POLY = 32'h04C1_1DB7;

  // hash roles of a lane
  localparam logic [2:0] H_BYTE       = 3'd1;
  localparam logic [2:0] H_TYPE_CONT  = 3'd2;
  localparam logic [2:0] H_TYPE_FRESH = 3'd3;
  localparam logic [2:0] H_U0_FRESH   = 3'd4;
  localparam logic [2:0] H_U0_CONT    = 3'd5;
  localparam logic [2:0] H_U1_FRESH   = 3'd6;
  localparam logic [2:0] H_U1_CONT    = 3'd7;

  // shift one byte into the key CRC, most significant bit first
  function automatic logic [31:0] crc_byte(logic [31:0] c, logic [7:0] b);
    logic [31:0] r;
    r = c;
    for (int k = 7; k >= 0; k--) begin
      if (r[31] ^ b[k]) begin
        r = {r[30:0], 1'b0} ^ POLY;
      end else begin
        r = {r[30:0], 1'b0};
      end
    end
    return r;
  endfunction

  // linear maps of the key CRC: a base map, then zero bytes shifted in
  localparam int MAP_STATE  = 0;
  localparam int MAP_WINDOW = 1;
  localparam int MAP_UNIT0  = 2;
  localparam int MAP_UNIT1  = 3;

  function automatic logic [31:0] crc_map(int base, int zeros, logic [31:0] x);
    logic [31:0] r;
    case (base)
      MAP_WINDOW: begin
        r = '0;
        r = crc_byte(r, x[31:24]);
        r = crc_byte(r, x[23:16]);
        r = crc_byte(r, x[15:8]);
        r = crc_byte(r, x[7:0]);
      end
      MAP_UNIT0: begin
        r = '0;
        r = crc_byte(r, 8'h00);
        r = crc_byte(r, 8'h00);
        r = crc_byte(r, 8'h00);
        r = crc_byte(r, x[7:0]);
        r = crc_byte(r, 8'h00);
        r = crc_byte(r, 8'h00);
        r = crc_byte(r, 8'h00);
      end
      MAP_UNIT1: begin
        r = '0;
        r = crc_byte(r, 8'h00);
        r = crc_byte(r, x[23:16]);
        r = crc_byte(r, 8'h00);
        r = crc_byte(r, x[15:8]);
        r = crc_byte(r, x[7:0]);
        r = crc_byte(r, 8'h00);
        r = crc_byte(r, 8'h00);
      end
      default: r = x;
    endcase
    for (int k = 0; k < zeros; k++) begin
      r = crc_byte(r, 8'h00);
    end
    return r;
  endfunction

  // rows of a map as masks over its 32 input bits
  function automatic logic [31:0][31:0] map_rows(int base, int zeros);
    logic [31:0][31:0] rows;
    logic [31:0]       column;
    rows = '0;
    for (int j = 0; j < 32; j++) begin
      column = crc_map(base, zeros, 32'd1 << j);
      for (int b = 0; b < 32; b++) begin
        rows[b][j] = column[b];
      end
    end
    return rows;
  endfunction

  // apply a map as one XOR tree per output bit
  function automatic logic [31:0] apply(logic [31:0][31:0] rows, logic [31:0] x);
    logic [31:0] y;
    for (int b = 0; b < 32; b++) begin
      y[b] = ^(rows[b] & x);
    end
    return y;
  endfunction

  localparam logic [31:0][31:0] SHIFT1  = map_rows(MAP_STATE, 1);
  localparam logic [31:0][31:0] SHIFT2  = map_rows(MAP_STATE, 2);
  localparam logic [31:0][31:0] SHIFT3  = map_rows(MAP_STATE, 3);
  localparam logic [31:0][31:0] SHIFT4  = map_rows(MAP_STATE, 4);
  localparam logic [31:0][31:0] SHIFT7  = map_rows(MAP_STATE, 7);
  localparam logic [31:0][31:0] SHIFT8  = map_rows(MAP_STATE, 8);
  localparam logic [31:0][31:0] SHIFT9  = map_rows(MAP_STATE, 9);
  localparam logic [31:0][31:0] WINDOW  = map_rows(MAP_WINDOW, 0);
  localparam logic [31:0][31:0] WINDOW7 = map_rows(MAP_WINDOW, 7);
  localparam logic [31:0][31:0] UNIT0   = map_rows(MAP_UNIT0, 0);
  localparam logic [31:0][31:0] UNIT1   = map_rows(MAP_UNIT1, 0);

  // key CRC state after a fresh two-byte or four-byte NodeId, without its bytes
  localparam logic [31:0] FRESH_UNIT = crc_map(MAP_STATE, 7, 32'hFFFF_FFFF);

  // state after a fresh type byte and k more bytes, without their values
  function automatic logic [31:0] fresh_type(int k);
    return crc_map(MAP_STATE, k, 32'hFFFF_FFFF);
  endfunction

  // byte window: index k holds payload byte k-3 relative to lane 0
  logic [7:0] wb [7];
  logic [2:0] role [4];
  logic       inspect;

  assign inspect = al_valid && (al_info.cls == CLS_INSPECT);

  always_comb begin
    for (int k = 0; k < 7; k++) begin
      wb[k] = al_bytes[8*k +: 8];
    end
    for (int i = 0; i < 4; i++) begin
      role[i] = al_hash[3*i +: 3];
    end
  end

  // key CRC of the word
  logic [31:0] crc;
  logic [31:0] crc_in;
  logic [31:0] crc_sel;
  logic [31:0] crc_const;
  logic [31:0] crc_scaled;
  logic [31:0] crc_out;
  logic [7:0]  win_byte [4];
  logic [3:0]  in_win;
  logic [31:0] window;
  logic [31:0] window_crc;
  logic [4:0]  count_is;
  logic [3:0]  last_is;
  logic        fresh_byte;
  logic        fresh_unit0;
  logic        fresh_unit1;
  logic        cont_unit0;
  logic        cont_unit1;
  logic [23:0] fresh_in;
  logic [23:0] cont_in;
  logic [31:0] cont_data;

  assign crc_in = (al_first && !al_info.chain) ? al_restore : crc;

  always_comb begin
    fresh_byte = 1'b0;
    fresh_unit0 = 1'b0;
    fresh_unit1 = 1'b0;
    cont_unit0 = 1'b0;
    cont_unit1 = 1'b0;
    fresh_in = '0;
    cont_in = '0;
    for (int i = 0; i < 4; i++) begin
      in_win[i] = (role[i] == H_BYTE) || (role[i] == H_TYPE_CONT) || (role[i] == H_TYPE_FRESH);
      win_byte[i] = (role[i] == H_BYTE) ? wb[i+3] : {6'd0, wb[i+3][1:0] - 2'd2};
      fresh_byte = fresh_byte | (role[i] == H_TYPE_FRESH);
      if ((role[i] == H_U0_FRESH) || (role[i] == H_U1_FRESH)) begin
        fresh_unit0 = (role[i] == H_U0_FRESH);
        fresh_unit1 = (role[i] == H_U1_FRESH);
        fresh_in = {wb[i+1], wb[i+2], wb[i+3]};
      end
      if ((role[i] == H_U0_CONT) || (role[i] == H_U1_CONT)) begin
        cont_unit0 = (role[i] == H_U0_CONT);
        cont_unit1 = (role[i] == H_U1_CONT);
        cont_in = {wb[i+1], wb[i+2], wb[i+3]};
      end
    end

    // count the hashed bytes as a one-hot value, and find the last one
    // A ripple count of the four lanes would sit in series with the shift select.
    for (int n = 0; n <= 4; n++) begin
      count_is[n] = ($countones(in_win) == n);
    end
    for (int l = 0; l < 4; l++) begin
      last_is[l] = in_win[l] && ((in_win >> (l + 1)) == 4'd0);
    end

    // one-to-one hashed bytes, the last one in the last position
    window = '0;
    for (int m = 0; m < 4; m++) begin
      for (int l = 0; l < 4; l++) begin
        if ((m - 3 + l >= 0) && (m - 3 + l <= 3)) begin
          window[31 - 8*m -: 8] = window[31 - 8*m -: 8]
                                | ({8{last_is[l] && in_win[m - 3 + l]}} & win_byte[m - 3 + l]);
        end
      end
    end

    // state the word starts from: the saved key CRC or a fresh NodeId
    crc_sel = crc_in;
    if (fresh_byte) begin
      crc_sel = '0;
    end
    if (fresh_unit0) begin
      crc_sel = FRESH_UNIT ^ apply(UNIT0, {24'd0, fresh_in[7:0]});
    end
    if (fresh_unit1) begin
      crc_sel = FRESH_UNIT ^ apply(UNIT1, {8'd0, fresh_in});
    end

    // shift the start state past the bytes of the word
    crc_const = '0;
    if (fresh_byte) begin
      crc_const = ({32{count_is[0]}} & fresh_type(0)) | ({32{count_is[1]}} & fresh_type(1))
                | ({32{count_is[2]}} & fresh_type(2)) | ({32{count_is[3]}} & fresh_type(3))
                | ({32{count_is[4]}} & fresh_type(4));
    end
    if (cont_unit0 || cont_unit1) begin
      crc_scaled = ({32{count_is[1]}} & apply(SHIFT8, crc_sel)) | ({32{count_is[2]}} & apply(SHIFT9, crc_sel))
                 | ({32{!count_is[1] && !count_is[2]}} & apply(SHIFT7, crc_sel));
      window_crc = apply(WINDOW7, window);
    end else begin
      crc_scaled = ({32{count_is[0]}} & crc_sel) | ({32{count_is[1]}} & apply(SHIFT1, crc_sel))
                 | ({32{count_is[2]}} & apply(SHIFT2, crc_sel)) | ({32{count_is[3]}} & apply(SHIFT3, crc_sel))
                 | ({32{count_is[4]}} & apply(SHIFT4, crc_sel));
      window_crc = apply(WINDOW, window);
    end

    // bytes of a two-byte or four-byte methodId at the end of the word
    cont_data = '0;
    if (cont_unit0) begin
      cont_data = apply(UNIT0, {24'd0, cont_in[7:0]});
    end
    if (cont_unit1) begin
      cont_data = apply(UNIT1, {8'd0, cont_in});
    end
    crc_out = crc_scaled ^ crc_const ^ window_crc ^ cont_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc <= 32'hFFFF_FFFF;
    end else if (inspect) begin
      crc <= crc_out;
    end
  end

  // records
  rec_t rec_next;
  logic rec_any;

  always_comb begin
    rec_next = '0;
    rec_next.seg = al_info;
    rec_next.seg_end = al_last;
    if (inspect) begin
      rec_next.item = al_item;
      rec_next.kind = al_item ? al_kind : KIND_READ;
      rec_next.key = al_info.proto ? {1'b1, crc_out[27:0]} : (al_item ? al_key : '0);
      rec_next.offset = al_item ? al_offset : '0;
      rec_next.length = al_item ? al_length : 18'd1;
      rec_next.request = al_request;
      rec_next.response = al_response;
      rec_next.reference = al_reference;
      rec_next.deny = al_deny;
      rec_next.reason = al_reason;
    end
    rec_any = al_valid && (rec_next.item || rec_next.request || rec_next.response || rec_next.deny || al_last);
    if (!rec_any) begin
      rec_next = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      rec <= '0;
      wb_valid <= 1'b0;
      wb_sd <= '0;
      wb_index <= '0;
    end else begin
      rec_valid <= rec_any;
      rec <= rec_next;
      wb_valid <= inspect && al_last;
      wb_sd <= {al_info.session, al_info.dir};
      wb_index <= al_info.index;
    end
  end

  // saved parser state
  always_ff @(posedge clk) begin
    if (inspect && al_last) begin
      wb_state <= {27'd0, crc_out, al_walker, al_framer};
    end
  end

endmodule
