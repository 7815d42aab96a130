#!/bin/sh
# run from the repository root
set -e

build=${BUILD_DIR:-build/chip}
lef=${BEQ_LEF:-build/views/beq.lef}
lib=${BEQ_LIB:-build/views/beq_slow.lib}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export THREADS=${THREADS:-4}

for view in "$lef" "$lib"; do
  if [ ! -f "$view" ]; then
    echo "CHIP FAIL: no view $view"
    exit 1
  fi
done

mkdir -p "$build"
export BUILD_DIR=$build BEQ_LEF=$lef BEQ_LIB=$lib
start=$(date +%s)

# chip netlist
CHIP_VERILOG=$build/chip_top.v openroad -no_init -exit tests/chip/netlist.tcl > "$build/netlist.log" 2>&1 ||
  { tail -20 "$build/netlist.log"; echo "CHIP FAIL: netlist"; exit 1; }
grep "^netlist:" "$build/netlist.log"

# place and route
rm -f "$build/chip.odb"
openroad -no_init -exit tests/chip/route.tcl > "$build/route.log" 2>&1 ||
  { tail -20 "$build/route.log"; echo "CHIP FAIL: place and route"; exit 1; }
grep "^CHIP " "$build/route.log"

# checks
status=0
CHIP_ODB=$build/chip.odb openroad -no_init -exit tests/chip/check.tcl > "$build/check.log" 2>&1 || status=1
grep -E "^(unrouted net|block pin|violation|CHIP) " "$build/check.log" || true
echo "CHIP run_seconds $(( $(date +%s) - start ))"
if [ $status -ne 0 ] || ! grep -q "^CHIP PASS" "$build/check.log"; then
  grep -q "^CHIP FAIL" "$build/check.log" || { tail -20 "$build/check.log"; echo "CHIP FAIL: checks did not finish"; }
  exit 1
fi
