# Testbench build and local runs

BENCH_DIR      ?= build/bench
BENCH_OBJ      := $(BENCH_DIR)/obj
BENCH_JOBS     ?= 4
SRAM_MODELS    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

BENCH_RTL      := rtl/dpi_pkg.sv $(filter-out rtl/dpi_pkg.sv,$(wildcard rtl/*.sv))
BENCH_MODELS   := $(addprefix $(SRAM_MODELS)/,RM_IHPSG13_2P_256x32_c2_bm_bist.v RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                  RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                  RM_IHPSG13_1P_core_behavioral_bm_bist.v) tb/models/sg13g2_slgcp_1.v
BENCH_SOURCES  := tb/dpi_tb.sv

BENCH_RUNS := \
  "+test=s7" \
  "+test=opcua" \
  "+test=opaque" \
  "+test=tracker" \
  "+test=order" \
  "+test=rules" \
  "+test=opcua +vd_stall=50 +ev_stall=80 +gaps=20 +ev_hold=10000" \
  "+test=reset_core" \
  "+test=reset_cfg" \
  "+test=race" \
  "+test=workload +spacing=2 +saturate_from=800" \
  "+test=random +seed=1"

BENCH_PERIOD_NS ?= 8.0

.PHONY: bench-build bench-local bench-lint bench-latency-fault bench-epoch bench-peek-fault bench-limit \
  bench-counts bench-dead-fault

# build the bench against the RTL and the kit SRAM models
bench-build:
	mkdir -p $(BENCH_OBJ)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_JOBS) \
	  --top-module dpi_tb -Mdir $(BENCH_OBJ) -o Vdpi_tb \
	  +define+FUNCTIONAL -I$(SRAM_MODELS) \
	  $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || (tail -30 $(BENCH_DIR)/build.log; exit 1)

# lint the bench, with the RTL when it is complete
bench-lint:
	verilator --lint-only --timing -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
	  -Wno-SYNCASYNCNET -Wno-ZERODLY --top-module dpi_tb +define+FUNCTIONAL -I$(SRAM_MODELS) \
	  $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES) 2>&1 | grep '^%.*tb/dpi_tb' || true

# run every bench run and print its last line and wall time
bench-local: bench-build
	@failures=0; \
	for run in $(BENCH_RUNS); do \
	  name=$$(echo $$run | sed 's/+//g; s/ /,/g'); \
	  log=$(BENCH_DIR)/run.$$name.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_OBJ)/Vdpi_tb $$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -v '^- \|^FIGURE' $$log | grep -v '^\s*$$' | tail -1); \
	  printf '%-52s %6.2f s  %s\n' "$$name" $$(echo "$$end - $$start" | bc) "$$last"; \
	  grep '^FIGURE' $$log | sed 's/^/    /'; \
	  [ "$$last" = "BENCH PASS" ] || failures=$$((failures + 1)); \
	done; \
	echo "$$failures of 12 runs did not pass"; \
	[ $$failures -eq 0 ]

# see the latency check fail when the limit is set one below the workload's figure of 12
bench-latency-fault: bench-build
	@log=$(BENCH_DIR)/run.latency_fault.log; \
	$(BENCH_OBJ)/Vdpi_tb +test=workload +spacing=2 +saturate_from=800 +latency_limit=11 \
	  +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	if grep -q 'verdict latency 12 cycles with nothing queued, expected at most 11' $$log && \
	   grep -q '^BENCH FAIL' $$log && ! grep -q '^BENCH PASS' $$log; then \
	  echo "bench-latency-fault: the latency check fails at a limit of 11 cycles, as it should"; \
	else \
	  tail -5 $$log; echo "bench-latency-fault: FAILED, the latency check did not fail at a limit of 11 cycles"; exit 1; \
	fi

# see bench run opaque fail on the framer with one fault: the failed state set in the lane of
# the failure instead of the next lane, so a chunk that ends later in the same word as the
# opaque point is taken as malformed
DEAD_FAULT_DIR := $(BENCH_DIR)/dead_fault

bench-dead-fault:
	@rm -rf $(DEAD_FAULT_DIR) && mkdir -p $(DEAD_FAULT_DIR)/rtl && cp rtl/*.sv $(DEAD_FAULT_DIR)/rtl/ && \
	sed -i 's/^\( *\)st\[i+1\]\[DEAD\] = fin\[i\]\[DEAD\] | mal\[i\] | opq\[i\];$$/\1st[i+0][DEAD] = fin[i][DEAD] | mal[i] | opq[i];/' \
	  $(DEAD_FAULT_DIR)/rtl/dpi_framer.sv; \
	changed=$$(diff rtl/dpi_framer.sv $(DEAD_FAULT_DIR)/rtl/dpi_framer.sv | grep -c '^>'); \
	if [ "$$changed" != 1 ]; then echo "bench-dead-fault: FAILED, the fault changed $$changed lines, not 1"; exit 1; fi; \
	$(MAKE) --no-print-directory bench-build BENCH_DIR=$(DEAD_FAULT_DIR) \
	  BENCH_RTL="$(DEAD_FAULT_DIR)/rtl/dpi_pkg.sv $(filter-out $(DEAD_FAULT_DIR)/rtl/dpi_pkg.sv,$(patsubst rtl/%,$(DEAD_FAULT_DIR)/rtl/%,$(wildcard rtl/*.sv)))" || exit 1; \
	log=$(DEAD_FAULT_DIR)/run.test=opaque.log; \
	$(DEAD_FAULT_DIR)/obj/Vdpi_tb +test=opaque +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	if grep -q 'opaque: verdict mismatch at verdict 13: .*reason 8 .*, got .*reason 7 ' $$log && \
	   grep -q '^BENCH FAIL' $$log && ! grep -q '^BENCH PASS' $$log; then \
	  grep 'mismatch' $$log; \
	  echo "bench-dead-fault: bench run opaque fails on the framer with the fault, as it should"; \
	else \
	  tail -5 $$log; echo "bench-dead-fault: FAILED, bench run opaque did not fail on the framer with the fault"; exit 1; \
	fi

# C1 and C2 of the message model against its own rule
bench-epoch: bench-build
	@log=$(BENCH_DIR)/run.test=epoch.log; \
	$(BENCH_OBJ)/Vdpi_tb +test=epoch +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	grep 'MISS\|checked,\|^BENCH' $$log; \
	grep -q '^BENCH PASS' $$log

# see the counter reads under traffic fail against counter rows that are one too high
bench-peek-fault: bench-build
	@rm -rf $(BENCH_DIR)/peek_fault && mkdir -p $(BENCH_DIR)/peek_fault && \
	cp -r tests/cases/tracker $(BENCH_DIR)/peek_fault/ && \
	python3 -c 'import sys; print("\n".join(l if l.startswith("//") else "%08x" % (int(l, 16) + 1) for l in open(sys.argv[1]).read().splitlines()))' \
	  tests/cases/tracker/expect_cnt.mem > $(BENCH_DIR)/peek_fault/tracker/expect_cnt.mem; \
	log=$(BENCH_DIR)/run.peek_fault.log; \
	$(BENCH_OBJ)/Vdpi_tb +test=tracker +cases=$(BENCH_DIR)/peek_fault +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	if grep -q 'under traffic, expected the model' $$log && grep -q '^BENCH FAIL' $$log; then \
	  echo "bench-peek-fault: the counter reads under traffic fail on wrong counter rows, as they should"; \
	else \
	  tail -5 $$log; echo "bench-peek-fault: FAILED, the counter reads under traffic passed wrong counter rows"; exit 1; \
	fi

# ByteStrings of 2^24 - 1 and 2^24 bytes sent whole, about 8.4 million cycles
bench-limit: bench-build
	@log=$(BENCH_DIR)/run.test=limit.log; \
	$(BENCH_OBJ)/Vdpi_tb +test=limit +max_cycles=20000000 +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	grep 'MISS\|checked,\|^BENCH' $$log; \
	grep -q '^BENCH PASS' $$log

# 2^24 - 1 call arguments, array elements and CallMethodRequests, 2^24 call arguments, and
# arrays of 2^24 bytes or more, sent whole, about 55 million cycles
bench-counts: bench-build
	@log=$(BENCH_DIR)/run.test=counts.log; \
	start=$$(date +%s); \
	$(BENCH_OBJ)/Vdpi_tb +test=counts +max_cycles=80000000 +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	grep 'MISS\|of them, checked\|cycles$$\|^BENCH' $$log; \
	echo "bench-counts: $$(( $$(date +%s) - start )) s"; \
	grep -q '^BENCH PASS' $$log
