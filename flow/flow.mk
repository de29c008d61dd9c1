# dpi flow

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_WORK := $(FLOW_ROOT)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/dpi/base
# One thread count for every flow step, so that a run repeats exactly
FLOW_THREADS ?= 8
FLOW_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_THREADS) \
  $(if $(VERILOG_FILES),VERILOG_FILES="$(VERILOG_FILES)")
FLOW_OPENROAD = openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit
PLACED_ODB := build/flow/placed.odb

.PHONY: unit-timing synth synth-units floorplan place cts route eco finish views check-floorplan check-final check-clock \
  placed-timing placed-image routed-image unit-image flow-clean

synth:
	$(FLOW_ORFS) synth

# Cell count per unit, from a hierarchical mapping of the same RTL
synth-units: synth
	cd $(FLOW_ROOT) && yosys -q -c flow/units.tcl

floorplan: synth
	$(FLOW_ORFS) floorplan

# Global placement saves 3_3_place_gp.odb with the chains stitched and the
# ports buffered. Repair and legalization follow, to 3_place.odb.
place: floorplan
	$(FLOW_ORFS) place
	cp $(FLOW_RESULTS)/3_place.odb $(FLOW_ROOT)/$(PLACED_ODB)

# Clock tree with its insertion delay and hold repair
cts: place
	$(FLOW_ORFS) cts

# Global and detailed routing with antenna repair and filler cells
route: cts
	$(FLOW_ORFS) route
	@for report in $(FLOW_WORK)/reports/ihp-sg13g2/dpi/base/congestion*.rpt; do \
	  [ ! -f $$report ] || echo "route: $$(grep -c '^violation type' $$report) gcells over capacity in $$(basename $$report)"; \
	done

# Copies of an extracted SPEF at the slow and fast corners, with the
# capacitance scaled as sign-off extracts them (1.12 and 0.88)
corner_spef = grep -q '^\*C_UNIT 1 PF$$' $(1).spef && \
  sed '1,20s/^\*C_UNIT 1 PF$$/*C_UNIT 1.12 PF/' $(1).spef > $(1)_slow.spef && \
  sed '1,20s/^\*C_UNIT 1 PF$$/*C_UNIT 0.88 PF/' $(1).spef > $(1)_fast.spef

# ECO on the routed database in three steps, design repair on estimates,
# slew and setup repair, and hold repair, each on wires extracted in a
# session of its own
ECO_STAMP := $(FLOW_RESULTS)/5_route_eco.done
ECO_ENV = DPI_RESULTS=$(FLOW_RESULTS) DPI_REPORTS=$(FLOW_WORK)/reports/ihp-sg13g2/dpi/base \
  DPI_SDC=constraints/dpi.sdc FASTROUTE_TCL=flow/fastroute.tcl MIN_ROUTING_LAYER=Metal2 \
  MAX_ROUTING_LAYER=Metal5 FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2"

eco: route
	@if [ ! -f $(ECO_STAMP) ] || [ $(FLOW_RESULTS)/5_route.odb -nt $(ECO_STAMP) ]; then \
	  cd $(FLOW_ROOT) && cp $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route_pre_eco.odb && \
	  for step in design slew hold; do \
	    $(ECO_ENV) $(FLOW_OPENROAD) flow/eco_extract.tcl > $(FLOW_WORK)/eco_extract_$$step.log 2>&1 && \
	    $(call corner_spef,$(FLOW_RESULTS)/5_route) && \
	    $(ECO_ENV) DPI_ECO_STEP=$$step $(FLOW_OPENROAD) flow/eco.tcl > $(FLOW_WORK)/eco_$$step.log 2>&1 && \
	    grep '^eco:' $(FLOW_WORK)/eco_$$step.log || { tail -n 20 $(FLOW_WORK)/eco_extract_$$step.log $(FLOW_WORK)/eco_$$step.log; exit 1; }; \
	  done && touch $(ECO_STAMP); \
	fi

# Metal fill, the final reports, the netlist, SPEF and GDS
finish: eco
	$(FLOW_ORFS) finish
	$(call corner_spef,$(FLOW_RESULTS)/6_final)

# Timing views for each corner in its own session, then LEF, netlist, GDS, SPEF and SDC
VIEWS_DIR := build/views
views: finish
	for corner in fast typ slow; do \
	  cd $(FLOW_ROOT) && DPI_RESULTS=$(FLOW_RESULTS) DPI_VIEWS=$(VIEWS_DIR) DPI_CORNER=$$corner \
	    $(FLOW_OPENROAD) flow/views.tcl > $(FLOW_WORK)/views_$$corner.log 2>&1 \
	    || { tail -20 $(FLOW_WORK)/views_$$corner.log; exit 1; }; \
	  grep '^views:' $(FLOW_WORK)/views_$$corner.log; \
	done

check-floorplan:
	cd $(FLOW_ROOT) && DPI_DB=$(PLACED_ODB) $(FLOW_OPENROAD) scripts/check_floorplan.tcl

# Floorplan and scan targets on the final database
check-final:
	cd $(FLOW_ROOT) && DPI_DB=$(FLOW_RESULTS)/6_final.odb $(FLOW_OPENROAD) scripts/check_floorplan.tcl

# Insertion delay, skew and SRAM clock lead over every sink, at each corner,
# on the wires as sign-off extracts them at that corner
check-clock:
	status=0; for corner in slow typ fast; do \
	  spef=$(FLOW_RESULTS)/6_final_$$corner.spef; [ $$corner = typ ] && spef=$(FLOW_RESULTS)/6_final.spef; \
	  cd $(FLOW_ROOT) && DPI_DB=$(FLOW_RESULTS)/6_final.odb DPI_SPEF=$$spef DPI_CORNER=$$corner \
	    $(FLOW_OPENROAD) scripts/check_clock.tcl > $(FLOW_WORK)/check_clock_$$corner.log 2>&1; \
	  grep '^check:' $(FLOW_WORK)/check_clock_$$corner.log || { tail -20 $(FLOW_WORK)/check_clock_$$corner.log; status=1; }; \
	  grep -q '^check: clock PASS' $(FLOW_WORK)/check_clock_$$corner.log || status=1; \
	done; exit $$status

placed-timing:
	cd $(FLOW_ROOT) && DPI_DB=$(PLACED_ODB) $(FLOW_OPENROAD) flow/timing.tcl

routed-image:
	cd $(FLOW_ROOT) && DPI_DEF=$(FLOW_RESULTS)/6_final.def DPI_IMAGE=build/flow/routed.png \
	  DPI_LAYERS=Metal2,Metal3,Metal4,Metal5,TopMetal1,OUTLINE klayout -zz -r flow/image.py

placed-image:
	cd $(FLOW_ROOT) && echo 'read_db $(PLACED_ODB); write_def build/flow/placed.def' | $(FLOW_OPENROAD)
	cd $(FLOW_ROOT) && klayout -zz -r flow/image.py

# Placed cells coloured by unit, from DPI_DB
unit-image:
	cd $(FLOW_ROOT) && DPI_DB=$(or $(DPI_DB),$(PLACED_ODB)) DPI_CELLS=build/flow/unit_cells.txt \
	  $(FLOW_OPENROAD) flow/unit_cells.tcl
	cd $(FLOW_ROOT) && DPI_CELLS=build/flow/unit_cells.txt DPI_IMAGE=build/flow/units.png DPI_WIDTH=2000 \
	  klayout -zz -r flow/unit_image.py
	cd $(FLOW_ROOT) && DPI_CELLS=build/flow/unit_cells.txt DPI_IMAGE=build/flow/units_small.png DPI_WIDTH=1000 \
	  klayout -zz -r flow/unit_image.py

# Aligner alone: synthesis with the flow's settings, then its
# register-to-register depth and endpoint spread at the slow corner without
# wires (UNIT_RTL names another RTL folder)
UNIT_WORK = $(FLOW_ROOT)/build/unit
unit-timing:
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_ROOT)/scripts/unit/config.mk \
	  WORK_HOME=$(UNIT_WORK) $(if $(UNIT_RTL),UNIT_RTL=$(abspath $(UNIT_RTL))) synth
	cd $(FLOW_ROOT) && UNIT_NETLIST=$(UNIT_WORK)/results/ihp-sg13g2/dpi_aligner/base/1_2_yosys.v \
	  sta -no_splash -threads 1 -exit scripts/unit/unit_timing.tcl | tee $(UNIT_WORK)/timing.txt
	cd $(FLOW_ROOT) && UNIT_NETLIST=$(UNIT_WORK)/results/ihp-sg13g2/dpi_aligner/base/1_2_yosys.v \
	  sta -no_splash -threads 1 -exit scripts/unit/unit_spread.tcl | tee $(UNIT_WORK)/spread.txt

flow-clean:
	$(FLOW_ORFS) clean_all
	rm -f $(FLOW_ROOT)/$(PLACED_ODB)
