# Sign-off configuration of the dpi block, base revision

include = "signoff/dpi.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/dpi/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/dpi/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/dpi/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/dpi.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpi.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/dpi.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, and the RTL ties scan_out low"

# Resets and the register-port crossing

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "each reset port enters its own two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["shift", "capture"]
reason = "test_mode takes each reset straight from its pin, past the synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.request", "u_cfg.acknowledge"]
reason = "four-phase handshake levels between clk_cfg and clk_core"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.hold_addr", "u_cfg.hold_we", "u_cfg.hold_wdata", "u_cfg.read_hold"]
reason = "access fields and read data held steady while the handshake level crosses, and loaded on the synchronized level"

# Port budgets that the specification leaves to the project

# functional ports keep their budgets in the test modes
[[timing.port]]
name = "in_*"
modes = ["shift", "capture"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "vd_*"
modes = ["shift", "capture"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ev_*"
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "cfg_*"
modes = ["shift", "capture"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 10

# scan ports in functional mode: a quarter of their chain's clock period
[[timing.port]]
name = "scan_*[8]"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 10

# clocks, resets and test_mode: driver and load only
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# The project's own floorplan check must catch a macro turned the wrong way.
[[fault]]
name = "flipped_carry_macro"
build = "openroad -no_init -no_splash -exit tests/faults/flip_macro.tcl"
command = "make check-floorplan"
says = "FAIL orientation/u_carry2"
needs = ["build/flow/placed.odb"]
