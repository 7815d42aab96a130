#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=$(realpath -m "${1:-$root/build/flow/results/ihp-sg13g2/beq/base/6_final.v}")
cd "$root"

kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/verilog
sram=$kit/sg13g2_sram/verilog
# a folder for each netlist, so that the clean and the damaged run can go side by side
work=build/tests/scan/$(basename "$netlist" .v)

fail() {
  echo "FAIL: $*"
  exit 1
}

for tool in iverilog vvp; do
  command -v $tool >/dev/null || fail "$tool not found"
done

# older releases leave the delayed clock and data of the cell models' timing checks undriven
major=$(iverilog -V 2>/dev/null | sed -n '1s/.*version \([0-9]*\).*/\1/p')
[ "${major:-0}" -ge 13 ] || fail "iverilog ${major:-unknown} is older than release 13"

for file in "$netlist" $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v \
  $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v; do
  [ -f "$file" ] || fail "$file not found"
done
mkdir -p $work

# flops get 100 ps from clock to output, because with none a flop behind a clock gate or
# clock buffer takes the new value of a flop ahead of it in the chain
sed -E 's/buf \((Q|Q_N), int_fwire/buf #0.1 (\1, int_fwire/' $cells/sg13g2_stdcell.v > $work/cells.v
grep -q 'buf #0.1 (Q, int_fwire' $work/cells.v || fail "no flop model in $cells took the delay"

flops=$(grep -cE '^\s*sg13g2_sdf[a-z0-9_]+\s' "$netlist" || true)
[ "$flops" -gt 0 ] || fail "no scan flops in $netlist"

iverilog -g2012 -DFUNCTIONAL -s scan_tb -o $work/scan.vvp tests/scan/scan_tb.sv "$netlist" \
  $work/cells.v $cells/sg13g2_udp.v $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v > $work/compile.log 2>&1 || {
  tail -20 $work/compile.log
  fail "iverilog could not compile $netlist"
}
vvp -n $work/scan.vvp +flops=$flops > $work/scan.log 2>&1 || true
grep -v '^VCD\|^WARNING' $work/scan.log | tail -12
grep -q '^PASS' $work/scan.log
