#!/usr/bin/env bash
# Four-state check of the synthesized netlist

set -uo pipefail

netlist=${XCHECK_NETLIST:-build/flow/results/ihp-sg13g2/dpi/base/1_2_yosys.v}
work=${XCHECK_WORK:-build/checks/xcheck}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
start=$(date +%s)

fail() {
  echo "xcheck: FAIL $*"
  exit 1
}

step() {
  echo "xcheck: $* ($(( $(date +%s) - start )) s)"
}

[ -s "$netlist" ] || fail "no netlist $netlist (run make synth)"
for tool in iverilog vvp; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done
rm -rf "$work"
mkdir -p "$work"

# Delay every flop's Q by 0.1 ns in a copy of the cell models. With the kit's
# zero delays, flops behind a clock gate can see their neighbour's new Q in the
# same time step.
sed -E 's/^(\s*)buf \((Q|Q_N), /\1buf #0.1 (\2, /' "$cells/sg13g2_stdcell.v" > "$work/cells.v"
[ "$(grep -c 'buf #0.1 (Q' "$work/cells.v")" -gt 0 ] || fail "no flop output found to delay in the cell models"

# Compile
step "compiling $netlist with Icarus"
iverilog -g2012 -DFUNCTIONAL -o "$work/xcheck.vvp" -s xcheck \
  scripts/xcheck.v "$netlist" "$work/cells.v" "$cells/sg13g2_udp.v" \
  "$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$srams/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$work/compile.log" 2>&1 \
  || { tail -20 "$work/compile.log"; fail "Icarus could not compile the netlist"; }

# Simulate
step "simulating"
vvp -n "$work/xcheck.vvp" 2>&1 | tee "$work/simulation.log" | grep --line-buffered '^xcheck:'
status=${PIPESTATUS[0]}
[ $status -eq 0 ] || fail "the simulation stopped with status $status"
grep -q '^xcheck: simulation PASS' "$work/simulation.log" && { step "done"; echo "xcheck: PASS"; exit 0; }
grep -q '^xcheck: simulation FAIL' "$work/simulation.log" || fail "the simulation ended without a result"
fail "$(grep '^xcheck: simulation FAIL' "$work/simulation.log" | sed 's/.*FAIL, //'), first: $(grep -m1 '^xcheck: \(X\|no\|ID\|init\|COUNTER\)' "$work/simulation.log" | sed 's/^xcheck: //')"
