// Scan shift testbench
`timescale 1ns / 10ps

module scan_shift;

  localparam CHAINS = 9;
  localparam PERIOD = 40.0;
  localparam MAX_BITS = 8192;

  reg clk_core = 1'b0;
  reg clk_cfg = 1'b0;
  reg rst_core_n = 1'b1;
  reg rst_cfg_n = 1'b1;
  reg test_mode = 1'b1;
  reg scan_en = 1'b1;
  reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;

  wire in_tready;
  wire vd_valid;
  wire [31:0] vd_data;
  wire ev_valid;
  wire [63:0] ev_data;
  wire cfg_ack;
  wire [31:0] cfg_rdata;

  dpi dut (
    .clk_core  (clk_core),
    .rst_core_n(rst_core_n),
    .clk_cfg   (clk_cfg),
    .rst_cfg_n (rst_cfg_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .in_tvalid (1'b0),
    .in_tready (in_tready),
    .in_tdata  (32'd0),
    .in_tkeep  (4'd0),
    .in_tlast  (1'b0),
    .in_tuser  (40'd0),
    .vd_valid  (vd_valid),
    .vd_ready  (1'b1),
    .vd_data   (vd_data),
    .ev_valid  (ev_valid),
    .ev_ready  (1'b1),
    .ev_data   (ev_data),
    .cfg_req   (1'b0),
    .cfg_we    (1'b0),
    .cfg_addr  (16'd0),
    .cfg_wdata (32'd0),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata)
  );

  // Both clocks run in phase in shift mode.
  always #(PERIOD / 2) clk_core = ~clk_core;
  always #(PERIOD / 2) clk_cfg = ~clk_cfg;

  integer traced [0:CHAINS-1];
  integer inverted [0:CHAINS-1];
  reg [MAX_BITS-1:0] pattern [0:CHAINS-1];
  reg [MAX_BITS-1:0] seen [0:CHAINS-1];

  integer pattern_bits;
  integer cycles;
  integer longest;
  integer chain;
  integer port;
  integer cycle;
  integer found;
  integer offset;
  integer bit_index;
  integer failures;
  integer unknown;
  integer value;
  reg [30:0] lfsr;
  reg [31:0] marker;
  reg [1023:0] name;
  reg [4095:0] text;

  // Return the first cycle from which the stream of port 'where' repeats
  // pattern 'which', or -1
  function integer locate(input integer which, input integer where);
    integer start;
    integer index;
    reg match;
    begin
      locate = -1;
      for (start = 0; start + pattern_bits <= cycles && locate < 0; start = start + 1) begin
        match = 1'b1;
        for (index = 0; index < pattern_bits && match; index = index + 1) begin
          if (seen[where][start + index] !== (pattern[which][index] ^ inverted[where])) match = 1'b0;
        end
        if (match) locate = start;
      end
    end
  endfunction

  initial begin
    // Read the traced lengths
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $sformat(name, "length%0d=%%d", chain);
      if (!$value$plusargs(name, value)) begin
        $display("scan-shift: FAIL no traced length for chain %0d", chain);
        $finish;
      end
      traced[chain] = value;
      $sformat(name, "inverted%0d=%%d", chain);
      if (!$value$plusargs(name, value)) value = 0;
      inverted[chain] = value;
      if (traced[chain] > longest) longest = traced[chain];
    end

    // Build a pattern for each chain from a marker word and a pseudo-random sequence
    pattern_bits = longest + 64;
    cycles = pattern_bits + 2 * longest + 64;
    if (cycles > MAX_BITS) begin
      $display("scan-shift: FAIL chains of %0d flops exceed the testbench's %0d bits", longest, MAX_BITS);
      $finish;
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      pattern[chain] = {MAX_BITS{1'b0}};
      seen[chain] = {MAX_BITS{1'bx}};
      marker = 32'hA5C3_0F00 | chain;
      lfsr = 31'h1234_5678 ^ (31'h0101_0101 * (chain + 1));
      for (bit_index = 0; bit_index < pattern_bits; bit_index = bit_index + 1) begin
        if (bit_index < 32) begin
          pattern[chain][bit_index] = marker[31 - bit_index];
        end else begin
          pattern[chain][bit_index] = lfsr[30];
          lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
        end
      end
    end
    $display("scan-shift: shifting %0d bits into %0d chains over %0d cycles, longest traced chain %0d",
             pattern_bits, CHAINS, cycles, longest);

    // Shift, driving and sampling on the falling edge
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge clk_core);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        seen[chain][cycle] = scan_out[chain];
        scan_in[chain] = cycle < pattern_bits ? pattern[chain][cycle] : 1'b0;
      end
      if (cycle % 500 == 0) $display("scan-shift: cycle %0d of %0d", cycle, cycles);
    end

    // Compare each port's stream with every chain's pattern
    failures = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      offset = locate(chain, chain);
      if (offset == traced[chain]) begin
        $display("scan-shift: chain %0d length %0d PASS", chain, offset);
      end else begin
        failures = failures + 1;
        if (offset >= 0) begin
          $sformat(text, "its pattern comes back after %0d cycles, %0d traced", offset, traced[chain]);
        end else begin
          unknown = 0;
          for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            if (seen[chain][cycle] !== 1'b0 && seen[chain][cycle] !== 1'b1) unknown = unknown + 1;
          end
          $sformat(text, "its pattern never comes back to scan_out[%0d] (%0d of %0d samples X or Z)",
                   chain, unknown, cycles);
          for (port = 0; port < CHAINS; port = port + 1) begin
            if (port != chain) begin
              found = locate(chain, port);
              if (found >= 0) $sformat(text, "%0s, it leaves at scan_out[%0d] after %0d cycles", text, port, found);
            end
          end
        end
        $display("scan-shift: chain %0d length %0d FAIL: %0s", chain, traced[chain], text);
      end
    end

    if (failures == 0) $display("scan-shift: simulation PASS");
    else $display("scan-shift: simulation FAIL in %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
