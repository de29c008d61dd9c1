# dpi flow through placement

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_WORK := $(FLOW_ROOT)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/dpi/base
FLOW_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
  $(if $(VERILOG_FILES),VERILOG_FILES="$(VERILOG_FILES)")
FLOW_OPENROAD = openroad -no_init -no_splash -threads 8 -exit
PLACED_ODB := build/flow/placed.odb

.PHONY: synth synth-units floorplan place check-floorplan placed-timing placed-image flow-clean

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

check-floorplan:
	cd $(FLOW_ROOT) && DPI_DB=$(PLACED_ODB) $(FLOW_OPENROAD) scripts/check_floorplan.tcl

placed-timing:
	cd $(FLOW_ROOT) && DPI_DB=$(PLACED_ODB) $(FLOW_OPENROAD) flow/timing.tcl

placed-image:
	cd $(FLOW_ROOT) && echo 'read_db $(PLACED_ODB); write_def build/flow/placed.def' | $(FLOW_OPENROAD)
	cd $(FLOW_ROOT) && klayout -zz -r flow/image.py

flow-clean:
	$(FLOW_ORFS) clean_all
	rm -f $(FLOW_ROOT)/$(PLACED_ODB)
