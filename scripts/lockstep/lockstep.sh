#!/bin/bash
# Lockstep bench of the RTL and a synthesized netlist

netlist=${LOCKSTEP_NETLIST:-build/flow/results/ihp-sg13g2/dpi/base/1_2_yosys.v}
work=${LOCKSTEP_WORK:-build/lockstep}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
runs=(
  "+test=s7"
  "+test=opcua"
  "+test=opaque"
  "+test=tracker"
  "+test=order"
  "+test=rules"
  "+test=opcua +vd_stall=50 +ev_stall=80 +gaps=20 +ev_hold=10000"
  "+test=reset_core"
  "+test=reset_cfg"
  "+test=race"
  "+test=workload +spacing=2 +saturate_from=800"
  "+test=random +seed=1"
)

fail() { echo "lockstep: FAIL $*"; exit 1; }

[ -f "$netlist" ] || fail "no netlist $netlist"
rm -rf "$work"
mkdir -p "$work"

# pair the netlist's flip-flops with the RTL's registers
python3 scripts/lockstep/lockstep.py "$netlist" "$work" rtl || fail "the wrapper was not written"

# build RTL and netlist into one bench
echo "lockstep: building $netlist beside the RTL"
# Power-up edges are on, so that flip-flops on gated clocks see the reset
# as they do in silicon. Without them such a flop keeps its zero start value.
verilator --binary --timing --x-initial-edge -Wno-fatal -Wno-lint -Wno-style -j 1 \
  --top-module dpi_tb -Mdir "$work/obj" -o Vpair +define+FUNCTIONAL -I"$sram" \
  rtl/dpi_pkg.sv $(ls "$work"/rtl/*.sv | grep -v dpi_pkg.sv) \
  "$sram"/RM_IHPSG13_2P_256x32_c2_bm_bist.v "$sram"/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  "$sram"/RM_IHPSG13_1P_512x64_c2_bm_bist.v "$sram"/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  "$sram"/RM_IHPSG13_1P_core_behavioral_bm_bist.v tb/models/sg13g2_slgcp_1.v "$work/cells.v" \
  "$work/dpi_gl.v" "$work/dpi_pair.sv" tb/dpi_tb.sv > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; fail "the bench did not build"; }

# run every bench run on both
failures=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/+//g; s/ /,/g')
  log="$work/run.$name.log"
  "$work/obj/Vpair" $run +period_ns=8.0 > "$log" 2>&1
  bench=$(grep '^BENCH' "$log" | tail -1)
  summary=$(grep '^LOCKSTEP [0-9]' "$log")
  diverged=$(grep '^LOCKSTEP differs' "$log" | grep -v ', 0 after they first agreed' | awk '{print $3}' \
    | grep -v -x -E -f <(grep -v '^#' scripts/lockstep/exempt.txt | awk 'NF {print $1}') | tr '\n' ' ')
  echo "lockstep: $name: ${bench:-no bench verdict} | ${summary:-no summary}"
  [ -n "$diverged" ] && echo "lockstep: $name: registers apart from the RTL after agreeing: $diverged"
  if [ "$bench" != "BENCH PASS" ] || [ -z "$summary" ] || ! echo "$summary" | grep -q ', 0 output misses$' \
     || [ -n "$diverged" ]; then
    failures=$((failures + 1))
  fi
done

if [ $failures -ne 0 ]; then
  fail "$failures of ${#runs[@]} runs"
fi
echo "lockstep: PASS, ${#runs[@]} runs, outputs equal, every register named as in the RTL equal to it once both are set"
