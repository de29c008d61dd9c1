# Scan shift and four-state checks

CHECKS_DIR := build/checks
CHECKS_FAULTS := $(CHECKS_DIR)/faults
CHECKS_OPENROAD := openroad -no_init -no_splash -threads 4 -exit
XCHECK_NETLIST ?= build/flow/results/ihp-sg13g2/dpi/base/1_2_yosys.v

.PHONY: scan-shift scan-shift-final xcheck scan-shift-fault xcheck-fault check-clock-fault check-floorplan-fault \
  open-inputs-fault

# shift a pattern through every chain of the placed netlist
scan-shift:
	SCAN_DB=$(PLACED_ODB) bash scripts/scan_shift.sh

# shift a pattern through every chain of the final netlist, clock tree included
scan-shift-final:
	SCAN_DB=$(FLOW_RESULTS)/6_final.odb SCAN_WORK=build/checks/scan_shift_final bash scripts/scan_shift.sh

# look for X on the outputs of the synthesized netlist during and after reset
xcheck:
	XCHECK_NETLIST=$(XCHECK_NETLIST) bash scripts/xcheck.sh

# run scan-shift on a copy of the placed database with two chains crossed
scan-shift-fault:
	mkdir -p $(CHECKS_FAULTS)
	echo 'read_db $(PLACED_ODB); source tests/faults/scan_swap.tcl; write_db $(CHECKS_FAULTS)/scan_swap.odb' \
	  | $(CHECKS_OPENROAD) > $(CHECKS_FAULTS)/scan_swap.log 2>&1
	grep '^fault:' $(CHECKS_FAULTS)/scan_swap.log
	SCAN_DB=$(CHECKS_FAULTS)/scan_swap.odb SCAN_WORK=$(CHECKS_DIR)/scan_shift_fault \
	  bash scripts/scan_shift.sh | tee $(CHECKS_FAULTS)/scan_shift.log; true
	@if grep -q '^scan-shift: simulation FAIL' $(CHECKS_FAULTS)/scan_shift.log; then \
	  echo "scan-shift-fault: PASS, the simulation reports the crossed chains"; \
	else \
	  echo "scan-shift-fault: FAIL, the simulation did not report the crossed chains"; exit 1; \
	fi

# run xcheck on a copy of the netlist in which vd_valid has no reset
xcheck-fault:
	mkdir -p $(CHECKS_FAULTS)
	sed -f tests/faults/xcheck_reset.sed $(XCHECK_NETLIST) > $(CHECKS_FAULTS)/xcheck_reset.v
	@changed=$$(diff $(XCHECK_NETLIST) $(CHECKS_FAULTS)/xcheck_reset.v | grep -c '^>'); \
	  [ "$$changed" -eq 1 ] || { echo "xcheck-fault: FAIL, the fault changed $$changed lines, 1 wanted"; exit 1; }
	XCHECK_NETLIST=$(CHECKS_FAULTS)/xcheck_reset.v XCHECK_WORK=$(CHECKS_DIR)/xcheck_fault \
	  bash scripts/xcheck.sh | tee $(CHECKS_FAULTS)/xcheck.log; true
	@if grep -q '^xcheck: X vd_valid' $(CHECKS_FAULTS)/xcheck.log; then \
	  echo "xcheck-fault: PASS, the simulation reports vd_valid"; \
	else \
	  echo "xcheck-fault: FAIL, the simulation did not report vd_valid"; exit 1; \
	fi

# run the clock check on a copy of the final database with an SRAM clocked late
check-clock-fault:
	mkdir -p $(CHECKS_FAULTS)
	echo 'read_db $(FLOW_RESULTS)/6_final.odb; source tests/faults/sram_late.tcl; write_db $(CHECKS_FAULTS)/sram_late.odb' \
	  | $(CHECKS_OPENROAD) > $(CHECKS_FAULTS)/sram_late.log 2>&1
	grep '^fault:' $(CHECKS_FAULTS)/sram_late.log
	DPI_DB=$(CHECKS_FAULTS)/sram_late.odb DPI_CORNER=slow $(CHECKS_OPENROAD) scripts/check_clock.tcl \
	  > $(CHECKS_FAULTS)/check_clock.log 2>&1 || true
	@if grep -q '^check: FAIL u_rule0.u_macro lead' $(CHECKS_FAULTS)/check_clock.log; then \
	  echo "check-clock-fault: PASS, the check reports the late SRAM clock"; \
	else \
	  echo "check-clock-fault: FAIL, the check did not report the late SRAM clock"; exit 1; \
	fi

# run the floorplan check on a copy of the placed database with one read flop far from its SRAM pin,
# then with a pending row for an item that passes
check-floorplan-fault:
	mkdir -p $(CHECKS_FAULTS)
	echo 'read_db $(PLACED_ODB); source tests/faults/far_read_flop.tcl; write_db $(CHECKS_FAULTS)/far_read_flop.odb' \
	  | $(CHECKS_OPENROAD) > $(CHECKS_FAULTS)/far_read_flop.log 2>&1
	grep '^fault:' $(CHECKS_FAULTS)/far_read_flop.log
	DPI_DB=$(CHECKS_FAULTS)/far_read_flop.odb $(CHECKS_OPENROAD) scripts/check_floorplan.tcl \
	  > $(CHECKS_FAULTS)/check_floorplan.log 2>&1 || true
	grep '^check: .* read/u_rule0' $(CHECKS_FAULTS)/check_floorplan.log
	@if grep -q '^check: FAIL read/u_rule0' $(CHECKS_FAULTS)/check_floorplan.log; then \
	  echo "check-floorplan-fault: PASS, the check reports the far read flop"; \
	else \
	  echo "check-floorplan-fault: FAIL, the check did not report the far read flop"; exit 1; \
	fi
	printf 'check-floorplan:scan/coverage  a row for an item that passes\n' > $(CHECKS_FAULTS)/stale_pending
	DPI_DB=$(PLACED_ODB) DPI_PENDING=$(CHECKS_FAULTS)/stale_pending $(CHECKS_OPENROAD) scripts/check_floorplan.tcl \
	  > $(CHECKS_FAULTS)/check_floorplan_stale.log 2>&1 || true
	@if grep -q '^check: FAIL pending: .*check-floorplan:scan/coverage' $(CHECKS_FAULTS)/check_floorplan_stale.log; then \
	  echo "check-floorplan-fault: PASS, the check reports the stale pending row"; \
	else \
	  echo "check-floorplan-fault: FAIL, the check did not report the stale pending row"; exit 1; \
	fi

.PHONY: prove-flags prove-flags-fault

# prove the aligner's count flag functions against the sums and shifts they replace
prove-flags:
	bash scripts/prove_flags.sh

# the same proof with a wrong reference sum, which must fail
prove-flags-fault:
	@if PROVE_DEFINES=-DFAULT PROVE_WORK=$(CHECKS_DIR)/prove_flags_fault bash scripts/prove_flags.sh; then \
	  echo "prove-flags-fault: FAIL, the proof passed with a wrong reference"; exit 1; \
	else \
	  echo "prove-flags-fault: PASS, the proof fails with a wrong reference"; \
	fi

.PHONY: rtl-placed

# sign-off's rtl check on the placed database, which stands in while the check
# on the final database contradicts equiv (a tool row in signoff/pending); the
# configuration is signoff/dpi.toml with only the database's path changed
rtl-placed:
	mkdir -p $(CHECKS_DIR)
	sed 's#^odb = .*#odb = "$(PLACED_ODB)"#' signoff/dpi.toml > signoff/dpi_rtl_placed.toml
	$(SIGNOFF) run signoff/dpi_rtl_placed.toml --only rtl -j $(THREADS) --out $(CHECKS_DIR)/rtl_placed; \
	  status=$$?; rm -f signoff/dpi_rtl_placed.toml; exit $$status

.PHONY: lockstep lockstep-fault

# run the bench on the RTL and the synthesized netlist side by side, comparing
# the outputs and every register of the same name on each cycle
lockstep:
	LOCKSTEP_NETLIST=$(XCHECK_NETLIST) bash scripts/lockstep/lockstep.sh

# run lockstep on a copy of the netlist in which u_verdict.seg_denied holds its reset value
lockstep-fault:
	mkdir -p $(CHECKS_FAULTS)
	sed -f tests/faults/lockstep_hold.sed $(XCHECK_NETLIST) > $(CHECKS_FAULTS)/lockstep_hold.v
	@changed=$$(diff $(XCHECK_NETLIST) $(CHECKS_FAULTS)/lockstep_hold.v | grep -c '^>'); \
	  [ "$$changed" -eq 1 ] || { echo "lockstep-fault: FAIL, the fault changed $$changed lines, 1 wanted"; exit 1; }
	LOCKSTEP_NETLIST=$(CHECKS_FAULTS)/lockstep_hold.v LOCKSTEP_WORK=$(CHECKS_DIR)/lockstep_fault \
	  bash scripts/lockstep/lockstep.sh | tee $(CHECKS_FAULTS)/lockstep.log; true
	@if grep -q '^lockstep: FAIL' $(CHECKS_FAULTS)/lockstep.log && grep -q 'u_verdict.seg_denied' $(CHECKS_FAULTS)/lockstep.log; then \
	  echo "lockstep-fault: PASS, the lockstep bench reports u_verdict.seg_denied"; \
	else \
	  echo "lockstep-fault: FAIL, the lockstep bench did not report u_verdict.seg_denied"; exit 1; \
	fi

# the ECOs' guard against undriven input pins, on a copy of the placed
# database with one buffer's input disconnected
open-inputs-fault:
	mkdir -p $(CHECKS_FAULTS)
	echo 'read_db $(PLACED_ODB); source tests/faults/open_input.tcl; write_db $(CHECKS_FAULTS)/open_input.odb' \
	  | $(CHECKS_OPENROAD) > $(CHECKS_FAULTS)/open_input.log 2>&1
	grep '^fault:' $(CHECKS_FAULTS)/open_input.log
	DPI_DB=$(CHECKS_FAULTS)/open_input.odb DPI_OPEN=inputs $(CHECKS_OPENROAD) flow/open_nets.tcl \
	  > $(CHECKS_FAULTS)/open_nets.log 2>&1 || true
	grep '^open_nets:' $(CHECKS_FAULTS)/open_nets.log
	@pin=$$(sed -n 's/^fault: \(.*\) disconnected$$/\1/p' $(CHECKS_FAULTS)/open_input.log); \
	if [ -n "$$pin" ] && grep -q "^open_nets: FAIL 1 input pins undriven, first $$pin" $(CHECKS_FAULTS)/open_nets.log; then \
	  echo "open-inputs-fault: PASS, the guard reports $$pin"; \
	else \
	  echo "open-inputs-fault: FAIL, the guard did not report the disconnected pin"; exit 1; \
	fi
