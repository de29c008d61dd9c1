# Aligner alone
# The flow's synthesis settings (flow/config.mk) on the aligner by itself, to
# compare the walk's logic depth between versions of the RTL without layout.
UNIT_RTL ?= $(abspath $(dir $(DESIGN_CONFIG))../../rtl)
export DESIGN_NAME = dpi_aligner
export DESIGN_NICKNAME = dpi_aligner
export PLATFORM = ihp-sg13g2
export VERILOG_FILES = $(UNIT_RTL)/dpi_pkg.sv $(UNIT_RTL)/dpi_aligner.sv
export SDC_FILE = $(dir $(DESIGN_CONFIG))unit.sdc
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 8000
export REMOVE_ABC_BUFFERS = 1
export SKIP_REPORT_METRICS = 1
export NUM_CORES = 2
