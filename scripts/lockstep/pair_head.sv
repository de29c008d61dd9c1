// RTL and netlist side by side, outputs taken from the RTL
module dpi
  import dpi_pkg::*;
(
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
