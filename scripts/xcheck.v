// Four-state output check
`timescale 1ns / 10ps

module xcheck;

  localparam CORE_PERIOD = 8.0;
  localparam CFG_PERIOD = 20.0;
  localparam RESET_CYCLES = 20;
  localparam RUN_CYCLES = 4000;
  localparam REPORT_LIMIT = 20;

  reg clk_core = 1'b0;
  reg clk_cfg = 1'b0;
  reg rst_core_n = 1'b0;
  reg rst_cfg_n = 1'b0;
  reg cfg_req = 1'b0;
  reg cfg_we = 1'b0;
  reg [15:0] cfg_addr = 16'd0;
  reg [31:0] cfg_wdata = 32'd0;
  reg vd_ready = 1'b0;
  reg ev_ready = 1'b0;

  wire [8:0] scan_out;
  wire in_tready;
  wire vd_valid;
  wire [31:0] vd_data;
  wire ev_valid;
  wire [63:0] ev_data;
  wire cfg_ack;
  wire [31:0] cfg_rdata;

  // Every input is known from time 0, and the resets are asserted.
  dpi dut (
    .clk_core  (clk_core),
    .rst_core_n(rst_core_n),
    .clk_cfg   (clk_cfg),
    .rst_cfg_n (rst_cfg_n),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (9'd0),
    .scan_out  (scan_out),
    .in_tvalid (1'b0),
    .in_tready (in_tready),
    .in_tdata  (32'd0),
    .in_tkeep  (4'd0),
    .in_tlast  (1'b0),
    .in_tuser  (40'd0),
    .vd_valid  (vd_valid),
    .vd_ready  (vd_ready),
    .vd_data   (vd_data),
    .ev_valid  (ev_valid),
    .ev_ready  (ev_ready),
    .ev_data   (ev_data),
    .cfg_req   (cfg_req),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata)
  );

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(CFG_PERIOD / 2) clk_cfg = ~clk_cfg;

  integer core_cycle = 0;
  integer cfg_cycle = 0;
  integer errors = 0;
  integer vd_beats = 0;
  integer ev_beats = 0;
  integer acks = 0;
  reg checking = 1'b0;

  task report(input [255:0] signal, input [255:0] problem, input integer cycle);
    begin
      errors = errors + 1;
      if (errors <= REPORT_LIMIT) $display("xcheck: X %0s %0s at %0.1f ns, cycle %0d", signal, problem, $realtime, cycle);
    end
  endtask

  // Check the core outputs in the middle of every core cycle
  always @(negedge clk_core) begin
    core_cycle = core_cycle + 1;
    if (checking) begin
      if (in_tready !== 1'b0 && in_tready !== 1'b1) report("in_tready", "is unknown", core_cycle);
      if (vd_valid !== 1'b0 && vd_valid !== 1'b1) report("vd_valid", "is unknown", core_cycle);
      if (ev_valid !== 1'b0 && ev_valid !== 1'b1) report("ev_valid", "is unknown", core_cycle);
      if (vd_valid === 1'b0 && vd_data !== 32'd0) report("vd_data", "is not 0 while vd_valid is low", core_cycle);
      if (ev_valid === 1'b0 && ev_data !== 64'd0) report("ev_data", "is not 0 while ev_valid is low", core_cycle);
      if (vd_valid === 1'b1) vd_beats = vd_beats + 1;
      if (ev_valid === 1'b1) ev_beats = ev_beats + 1;
    end
  end

  // Check the register port in the middle of every register-port cycle
  always @(negedge clk_cfg) begin
    cfg_cycle = cfg_cycle + 1;
    if (checking) begin
      if (cfg_ack !== 1'b0 && cfg_ack !== 1'b1) report("cfg_ack", "is unknown", cfg_cycle);
      if (cfg_ack === 1'b0 && cfg_rdata !== 32'd0) report("cfg_rdata", "is not 0 while cfg_ack is low", cfg_cycle);
      if (cfg_ack === 1'b1 && ^cfg_rdata === 1'bx) report("cfg_rdata", "is unknown in a read", cfg_cycle);
      if (cfg_ack === 1'b1) acks = acks + 1;
    end
  end

  // Read one register and return its value
  task read_register(input [15:0] address, output [31:0] value);
    integer waited;
    begin
      @(negedge clk_cfg);
      cfg_req = 1'b1;
      cfg_we = 1'b0;
      cfg_addr = address;
      waited = 0;
      @(negedge clk_cfg);
      while (cfg_ack !== 1'b1 && waited < 200) begin
        waited = waited + 1;
        @(negedge clk_cfg);
      end
      value = cfg_rdata;
      cfg_req = 1'b0;
      if (cfg_ack !== 1'b1) begin
        errors = errors + 1;
        $display("xcheck: no cfg_ack for a read of 0x%04h within 200 cycles", address);
      end
    end
  endtask

  reg [31:0] value;
  integer counter;
  integer block;

  initial begin
    // Let both resets act, then start checking
    repeat (2) @(negedge clk_core);
    checking = 1'b1;
    $display("xcheck: checking from %0.1f ns, resets asserted", $realtime);
    repeat (RESET_CYCLES) @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    $display("xcheck: resets released at cycle %0d", core_cycle);

    // Run idle through the initialization sweep. The sinks stay not ready
    // for the first half, so that output registers hold their value.
    for (block = 1; block <= RUN_CYCLES / 500; block = block + 1) begin
      repeat (500) @(negedge clk_core);
      if (block == RUN_CYCLES / 1000) begin
        vd_ready = 1'b1;
        ev_ready = 1'b1;
        $display("xcheck: vd_ready and ev_ready raised at cycle %0d", core_cycle);
      end
      if (block % 2 == 0) $display("xcheck: cycle %0d, %0d X so far", core_cycle, errors);
    end

    // Read the identity, the status and the counters
    read_register(16'h0000, value);
    $display("xcheck: ID reads 0x%08h", value);
    if (value !== 32'h4450_4901) begin
      errors = errors + 1;
      $display("xcheck: ID 0x%08h, 0x44504901 expected", value);
    end
    read_register(16'h0008, value);
    $display("xcheck: STATUS reads 0x%08h", value);
    if (value[0] !== 1'b1) begin
      errors = errors + 1;
      $display("xcheck: initialization not done after %0d cycles", core_cycle);
    end
    read_register(16'h0018, value);
    for (counter = 0; counter < 13; counter = counter + 1) begin
      read_register(16'h0100 + 4 * counter, value);
      if (value !== 32'd0) begin
        errors = errors + 1;
        $display("xcheck: COUNTER %0d reads 0x%08h, 0 expected", counter, value);
      end
    end
    repeat (10) @(negedge clk_cfg);

    $display("xcheck: %0d core cycles, %0d register-port cycles, %0d verdicts, %0d events, %0d acknowledgements",
             core_cycle, cfg_cycle, vd_beats, ev_beats, acks);
    if (errors == 0) $display("xcheck: simulation PASS");
    else $display("xcheck: simulation FAIL, %0d errors", errors);
    $finish;
  end

endmodule
