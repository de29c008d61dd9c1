# dpi second revision: the ECO on the base's routed database

ECO_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/dpi/eco
ECO_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/dpi/eco
ECO_LOGS := $(FLOW_WORK)/logs/ihp-sg13g2/dpi/eco
ECO_WORK := build/eco
ECO_SDC := $(ECO_WORK)/dpi_eco.sdc
ECO_VIEWS := build/views/eco
ECO_OPENROAD = openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit
ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=eco NUM_CORES=$(FLOW_THREADS)
REVISION_ENV = DPI_BASE=$(FLOW_RESULTS) DPI_RESULTS=$(ECO_RESULTS) DPI_REPORTS=$(ECO_REPORTS) DPI_SDC=$(ECO_SDC) \
  FASTROUTE_TCL=flow/fastroute.tcl MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
  FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2"

.PHONY: eco-revision eco-views eco-timing pin-tables check-eco check-eco-fault

# The revision's constraints: the base's SDC with the intake and verdict
# budgets raised, and nothing else changed
$(ECO_SDC): constraints/dpi.sdc eco/dpi_eco.sed
	mkdir -p $(ECO_WORK)
	sed -f eco/dpi_eco.sed constraints/dpi.sdc > $@.new
	@changed=$$(diff constraints/dpi.sdc $@.new | grep -c '^>'); \
	  [ "$$changed" -eq 3 ] || { echo "eco: the SDC patch changed $$changed lines, 3 wanted"; exit 1; }
	mv $@.new $@

# The ECO on the base's routed database, before fill. The base's finish
# must have run, since its 6_final.odb is the start of the ECO's frozen check.
$(ECO_RESULTS)/5_route.odb: $(FLOW_RESULTS)/6_final.odb $(ECO_SDC) eco/eco.tcl eco/pins.tcl eco/port_slack.tcl
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	$(REVISION_ENV) $(ECO_OPENROAD) eco/eco.tcl > $(ECO_LOGS)/5_eco.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/5_eco.log; exit 1; }
	grep '^eco:\|^ports:' $(ECO_LOGS)/5_eco.log

# Metal fill, the final reports, netlist, SPEF and GDS, by the flow's own
# finishing steps on the ECO's variant
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/5_route.odb
	$(ECO_ORFS) do-finish
	$(ECO_ORFS) do-gds

eco-revision: $(ECO_RESULTS)/6_final.gds

# Port path slack of both revisions, each at its own budgets, one corner a session
eco-timing: eco-revision
	mkdir -p $(ECO_WORK)
	for corner in slow typ fast; do \
	  for revision in base eco; do \
	    sdc=constraints/dpi.sdc; [ $$revision = eco ] && sdc=$(ECO_SDC); \
	    DPI_RESULTS=$(FLOW_WORK)/results/ihp-sg13g2/dpi/$$revision DPI_SDC=$$sdc DPI_CORNER=$$corner \
	      DPI_LABEL=$$revision $(ECO_OPENROAD) eco/port_timing.tcl > $(ECO_WORK)/port_timing_$${revision}_$$corner.log 2>&1 \
	      || { tail -20 $(ECO_WORK)/port_timing_$${revision}_$$corner.log; exit 1; }; \
	    grep '^ports:' $(ECO_WORK)/port_timing_$${revision}_$$corner.log; \
	  done; \
	done | tee $(ECO_WORK)/port_timing.log

# Cells and pins of each revision's final database
$(ECO_WORK)/base.cells.tsv: $(FLOW_RESULTS)/6_final.odb scripts/eco_dump.tcl
	mkdir -p $(ECO_WORK)
	DPI_DB=$< DPI_DUMP=$(ECO_WORK)/base $(ECO_OPENROAD) scripts/eco_dump.tcl > $(ECO_WORK)/dump_base.log 2>&1 \
	  || { tail -20 $(ECO_WORK)/dump_base.log; exit 1; }

$(ECO_WORK)/eco.cells.tsv: $(ECO_RESULTS)/6_final.gds scripts/eco_dump.tcl
	DPI_DB=$(ECO_RESULTS)/6_final.odb DPI_DUMP=$(ECO_WORK)/eco $(ECO_OPENROAD) scripts/eco_dump.tcl \
	  > $(ECO_WORK)/dump_eco.log 2>&1 || { tail -20 $(ECO_WORK)/dump_eco.log; exit 1; }

# Pin placement tables, base in build/views and the ECO in build/views/eco
pin-tables: $(ECO_WORK)/base.cells.tsv $(ECO_WORK)/eco.cells.tsv
	mkdir -p $(VIEWS_DIR) $(ECO_VIEWS)
	$(PYTHON) scripts/pin_table.py $(ECO_WORK)/base.pins.tsv $(VIEWS_DIR)/dpi_pins.csv
	$(PYTHON) scripts/pin_table.py $(ECO_WORK)/eco.pins.tsv $(ECO_VIEWS)/dpi_pins.csv

# The ECO's hand-off views, one corner a session, then its pin table
eco-views: eco-revision
	for corner in fast typ slow; do \
	  DPI_RESULTS=$(ECO_RESULTS) DPI_VIEWS=$(ECO_VIEWS) DPI_SDC=$(ECO_SDC) DPI_CORNER=$$corner \
	    $(ECO_OPENROAD) eco/views.tcl > $(ECO_LOGS)/views_$$corner.log 2>&1 \
	    || { tail -20 $(ECO_LOGS)/views_$$corner.log; exit 1; }; \
	  grep '^views:' $(ECO_LOGS)/views_$$corner.log; \
	done
	$(MAKE) --no-print-directory pin-tables

# The ECO's limits against the base: share of added and moved cells, the
# clock tree, flops and pins
check-eco: $(ECO_WORK)/base.cells.tsv $(ECO_WORK)/eco.cells.tsv
	$(PYTHON) scripts/check_eco.py $(ECO_WORK)/base $(ECO_WORK)/eco

# The same check on a copy of the ECO database with one clock buffer moved
ECO_FAULT := $(ECO_WORK)/faults
check-eco-fault: $(ECO_WORK)/base.cells.tsv $(ECO_RESULTS)/6_final.gds
	mkdir -p $(ECO_FAULT)
	echo 'read_db $(ECO_RESULTS)/6_final.odb; source tests/faults/clock_buffer_moved.tcl; write_db $(ECO_FAULT)/clock_moved.odb' \
	  | $(ECO_OPENROAD) > $(ECO_FAULT)/clock_moved.log 2>&1
	grep '^fault:' $(ECO_FAULT)/clock_moved.log
	DPI_DB=$(ECO_FAULT)/clock_moved.odb DPI_DUMP=$(ECO_FAULT)/clock_moved $(ECO_OPENROAD) scripts/eco_dump.tcl \
	  > $(ECO_FAULT)/dump.log 2>&1 || { tail -20 $(ECO_FAULT)/dump.log; exit 1; }
	$(PYTHON) scripts/check_eco.py $(ECO_WORK)/base $(ECO_FAULT)/clock_moved | tee $(ECO_FAULT)/check_eco.log; true
	@cell=$$(sed -n 's/^fault: moved clock cell \([^ ]*\) .*/\1/p' $(ECO_FAULT)/clock_moved.log); \
	if [ -n "$$cell" ] && grep -q "^check-eco: FAIL clock cell $$cell " $(ECO_FAULT)/check_eco.log; then \
	  echo "check-eco-fault: PASS, the check reports the moved clock cell $$cell"; \
	else \
	  echo "check-eco-fault: FAIL, the check did not report the moved clock cell"; exit 1; \
	fi
