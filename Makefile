# dpi build, checks and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := help

export TMPDIR ?= /tmp
PYTHON ?= python3
SIGNOFF ?= signoff
THREADS ?= 4

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

include $(wildcard tb/bench.mk model/model.mk model/murphi/model.mk flow/flow.mk scripts/checks.mk eco/eco.mk)

.PHONY: help lint function early early-only ci signoff

help:
	@echo "make lint          Verilator lint of the RTL"
	@echo "make bench-local   build and run every bench run locally"
	@echo "make model-test    self-test of the reference model"
	@echo "make cases         regenerate tests/cases from the reference model"
	@echo "make cases-check   compare tests/cases with a fresh generation"
	@echo "make model         Murphi models (outside CI)"
	@echo "make synth floorplan place   flow through global placement"
	@echo "make check-floorplan         floorplan and scan targets on the placed database"
	@echo "make unit-image    placement coloured by unit, from DPI_DB (default the placed database)"
	@echo "make function      sign-off checks lock, design, bench, coverage and mutants"
	@echo "make early         sign-off's early checks on the placed database"
	@echo "make ci            everything that CI runs"
	@echo "make eco-revision  the second revision's ECO on the base's routed database"
	@echo "make eco-views     the second revision's views in build/views/eco, and both pin tables"
	@echo "make check-eco     the ECO's limits against the base (check-eco-fault sees it fail)"
	@echo "make signoff       both revisions to GDS and views, the own checks and both full sign-offs"

# lint the RTL
SRAM_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

lint:
	@verilator --lint-only -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
	  -Wno-SYMRSVDWORD -Wno-PINCONNECTEMPTY +define+FUNCTIONAL -I$(SRAM_VERILOG) \
	  $(SRAM_VERILOG)/RM_IHPSG13_2P_256x32_c2_bm_bist.v $(SRAM_VERILOG)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	  $(SRAM_VERILOG)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	  $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v tb/models/sg13g2_slgcp_1.v \
	  $(RTL_FILES) --top-module dpi > build/lint.log 2>&1; \
	if grep '^%' build/lint.log | grep -q 'rtl/'; then grep '^%' build/lint.log | grep 'rtl/'; echo "lint: FAILED"; exit 1; fi; \
	echo "lint: no warning in rtl/"

# run the functional sign-off checks
function:
	$(SIGNOFF) run signoff/dpi.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/function

# run sign-off's early checks on the placed database
early: place early-only

early-only:
	$(SIGNOFF) run signoff/dpi.toml --early $(PLACED_ODB) -j $(THREADS) --out build/signoff/early

# everything that CI runs
CI_STEPS := model-test cases-check prove-flags function place check-floorplan scan-shift xcheck early-only

ci:
	bash scripts/ci_steps.sh $(CI_STEPS)

# the flow to GDS and the hand-off views of the base; then the base's
# sign-off runs beside the ECO, its views, the own checks and the ECO's
# sign-off; a failing own check is reported and the sign-offs still run
OWN_CHECKS := check-final check-clock scan-shift-final xcheck check-eco
SIGNOFF_ARGS ?=

signoff: views
	mkdir -p build/signoff
	$(SIGNOFF) run signoff/dpi.toml -j $(THREADS) $(SIGNOFF_ARGS) --out build/signoff/dpi \
	  > build/signoff/dpi.log 2>&1 & base=$$!; \
	$(MAKE) --no-print-directory eco-views; views=$$?; \
	bash scripts/ci_steps.sh $(OWN_CHECKS) 2>&1 | tee build/own_checks.log; own=$${PIPESTATUS[0]}; \
	$(SIGNOFF) run signoff/dpi_eco.toml -j $(THREADS) $(SIGNOFF_ARGS) --out build/signoff/dpi_eco; eco=$$?; \
	wait $$base; status=$$?; cat build/signoff/dpi.log; \
	[ $$views -eq 0 ] && [ $$own -eq 0 ] && [ $$status -eq 0 ] && [ $$eco -eq 0 ]
