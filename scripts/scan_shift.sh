#!/usr/bin/env bash
# Scan shift simulation of the placed netlist

set -uo pipefail

database=${SCAN_DB:-build/flow/placed.odb}
work=${SCAN_WORK:-build/checks/scan_shift}
chains=9
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
start=$(date +%s)

fail() {
  echo "scan-shift: FAIL $*"
  exit 1
}

step() {
  echo "scan-shift: $* ($(( $(date +%s) - start )) s)"
}

[ -f "$database" ] || fail "no database $database (run make place)"
for tool in openroad iverilog vvp; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done
rm -rf "$work"
mkdir -p "$work"

# Write the netlist and trace the chains
step "reading $database"
SCAN_DB=$database SCAN_WORK=$work SCAN_CHAINS=$chains \
  openroad -no_init -no_splash -threads 4 -exit scripts/scan_shift.tcl > "$work/trace.log" 2>&1 \
  || { tail -20 "$work/trace.log"; fail "OpenROAD could not write the netlist or trace the chains"; }
grep '^scan-shift:' "$work/trace.log"
[ -s "$work/netlist.v" ] && [ -s "$work/chains.txt" ] || fail "no netlist or chain list from OpenROAD"

# Check each chain's end and the coverage
trace_failures=0
plusargs=()
while read -r index length ending inverted; do
  plusargs+=("+length$index=$length" "+inverted$index=$inverted")
  if [ "$ending" != "scan_out[$index]" ]; then
    echo "scan-shift: chain $index traced to $ending, scan_out[$index] wanted"
    trace_failures=$((trace_failures + 1))
  fi
done < "$work/chains.txt"
[ ${#plusargs[@]} -eq $((2 * chains)) ] || fail "the trace gave $(( ${#plusargs[@]} / 2 )) chains, $chains wanted"
read -r chained flops < "$work/coverage.txt"
if [ "$chained" != "$flops" ]; then
  echo "scan-shift: only $chained of $flops scan flops are on a chain"
  trace_failures=$((trace_failures + 1))
fi

# Delay every flop's Q by 0.1 ns in a copy of the cell models. With the kit's
# zero delays, flops behind a clock gate can see their neighbour's new Q in the
# same time step and shift two places at once.
sed -E 's/^(\s*)buf \((Q|Q_N), /\1buf #0.1 (\2, /' "$cells/sg13g2_stdcell.v" > "$work/cells.v"
[ "$(grep -c 'buf #0.1 (Q' "$work/cells.v")" -gt 0 ] || fail "no flop output found to delay in the cell models"

# Compile
step "compiling with Icarus"
iverilog -g2012 -DFUNCTIONAL -o "$work/scan_shift.vvp" -s scan_shift \
  scripts/scan_shift.v "$work/netlist.v" "$work/cells.v" "$cells/sg13g2_udp.v" \
  "$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$srams/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$work/compile.log" 2>&1 \
  || { tail -20 "$work/compile.log"; fail "Icarus could not compile the netlist"; }

# Simulate
step "simulating"
vvp -n "$work/scan_shift.vvp" "${plusargs[@]}" 2>&1 | tee "$work/simulation.log" | grep --line-buffered '^scan-shift:'
status=${PIPESTATUS[0]}
[ $status -eq 0 ] || fail "the simulation stopped with status $status"
failed_chains=$(grep -c '^scan-shift: chain .* FAIL' "$work/simulation.log")
grep -q '^scan-shift: simulation \(PASS\|FAIL\)' "$work/simulation.log" || fail "the simulation ended without a result"
if [ "$failed_chains" -gt 0 ] || [ $trace_failures -gt 0 ]; then
  fail "$failed_chains chains do not shift their pattern back, $trace_failures faults in the chain trace"
fi

step "done"
echo "scan-shift: PASS"
