{
  "top": "dpi",
  "files": [
    "rtl/dpi_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sram_1p_512x64.sv",
    "rtl/dpi_intake.sv",
    "rtl/dpi_framer.sv",
    "rtl/dpi_aligner.sv",
    "rtl/dpi_decoder.sv",
    "rtl/dpi_policy.sv",
    "rtl/dpi_tracker.sv",
    "rtl/dpi_verdict.sv",
    "rtl/dpi_cfg.sv",
    "rtl/dpi.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.0, "target_ns": 8.0},
    {"port": "clk_cfg", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_cfg_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "dpi_tb",
    "files": ["tb/dpi_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=s7",
      "+test=opcua",
      "+test=opaque",
      "+test=tracker",
      "+test=order",
      "+test=rules",
      "+test=opcua +vd_stall=50 +ev_stall=80 +gaps=20 +ev_hold=10000",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=race",
      "+test=workload +spacing=2 +saturate_from=800",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dpi_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/dpi.sdc"]},
  "goal": {"figure": "bench_verdict_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
