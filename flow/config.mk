# dpi flow settings for OpenROAD-flow-scripts

DPI_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)
DPI_FLOW := $(DPI_ROOT)/flow
export DPI_ROOT

# Design
export DESIGN_NAME = dpi
export DESIGN_NICKNAME = dpi
export PLATFORM = ihp-sg13g2
export NUM_CORES = 8

# The package goes first because every unit imports it.
export VERILOG_FILES ?= $(DPI_ROOT)/rtl/dpi_pkg.sv \
  $(sort $(filter-out %/dpi_pkg.sv,$(wildcard $(DPI_ROOT)/rtl/*.sv)))
export SDC_FILE = $(DPI_ROOT)/constraints/dpi.sdc

# SRAM views
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_2P_256x32_c2_bm_bist \
        RM_IHPSG13_2P_512x32_c2_bm_bist \
        RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# Corners
# The flow repairs both corners. Synthesis maps against the slow corner,
# where the setup limit is judged.
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
# ABC's delay script. On the early RTL of run r02 it helped some unit
# pairs and hurt others; on the RTL of r16 it maps fewer cells (99,353
# against 112,954 in the synthesis report) and placed the worst clk_core
# path 2.3 ns nearer (run r17).
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 8000

# Floorplan
# The trial netlist places 1.11 mm2 of cells beside 1.245 mm2 of SRAM, so
# 52% utilization needs a core of 4.53 mm2: 2,606.4 x 1,738.8 um, 5,430 sites
# by 460 rows, 3:2.
export DIE_AREA = 0 0 2626.56 1761.48
export CORE_AREA = 10.08 11.34 2616.48 1750.14
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(DPI_FLOW)/tracks.tcl
# Wire parasitics at each corner as sign-off extracts them
export LAYER_PARASITICS_FILE = $(DPI_FLOW)/parasitics.tcl
export FASTROUTE_TCL = $(DPI_FLOW)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
# The floorplan script places the SRAMs and the pins. As FOOTPRINT_TCL it
# also keeps the pin placer of the placement step away from the pins, and
# LOAD_ADDITIONAL_FILES = 0 keeps the pad views out.
export FOOTPRINT_TCL = $(DPI_FLOW)/floorplan.tcl
export LOAD_ADDITIONAL_FILES = 0
export POST_FLOORPLAN_TCL = $(DPI_FLOW)/scan_replace.tcl
export TAPCELL_TCL = $(DPI_FLOW)/rows.tcl
export PDN_TCL = $(DPI_FLOW)/pdn.tcl

# Reports
# The stage reports are left out to save about a minute a stage in CI.
export SKIP_REPORT_METRICS = 1

# Placement
# Global placement is timing-driven through its own option. ORFS's
# GPL_TIMING_DRIVEN would also run remove_buffers first, so it stays 0.
# The chains are stitched after global placement, in its post script.
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 0
export GLOBAL_PLACEMENT_ARGS = -timing_driven
export GPL_ROUTABILITY_DRIVEN = 1
export DONT_BUFFER_PORTS = 1
export POST_GLOBAL_PLACE_TCL = $(DPI_FLOW)/global_place_post.tcl
export PRE_RESIZE_TCL = $(DPI_FLOW)/resize_pre.tcl
export POST_DETAIL_PLACE_TCL = $(DPI_FLOW)/place_repair.tcl

# Scan
# Chains on clk_core; clk_cfg gets one more.
export DPI_SCAN_CHAINS = 8

# Clock tree
# The Liberty fanout limit of 8 binds the tree too. Clock gates and SRAMs
# form the macro tree in clusters of 8 within 200 um. Buffers 400 um apart on
# the trunk keep the insertion delay under the plan's 2.7 ns. The tree
# builder matches the gated banks to the ungated registers only coarsely, so
# the post-tree script pads the early branches before a root chain meets
# 2.7 ns (run r29).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
  -macro_clustering_size 8 -macro_clustering_max_diameter 200 -distance_between_buffers 400
export PRE_CTS_TCL = $(DPI_FLOW)/clock_wires.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 0.03
# SDC_FILE is unset by the clock tree step, which must read the SDC again.
export DPI_SDC = $(SDC_FILE)
export POST_CTS_TCL = $(DPI_FLOW)/cts_post.tcl

# Global route
# Design and timing repair on the global routes, with the wires' corner
# figures
export SKIP_INCREMENTAL_REPAIR ?= 0
export PRE_GLOBAL_ROUTE_TCL = $(DPI_FLOW)/grt_pre.tcl

# Fill
# Decap cells stay out of the fill, which is placed after detailed routing.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export USE_FILL = 1
