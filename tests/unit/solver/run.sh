#!/bin/sh
# usage: tests/unit/solver/run.sh [NUM_ROT:FOLD ...]
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-/var/cache/beq/work/qr/unit}
mkdir -p "$build"
cd "$root"

python3 -m model.qr --write-schedule "$build/beq_qr_schedule.v"
if ! diff -q -I '^// generated' "$build/beq_qr_schedule.v" rtl/beq_qr_schedule.v >/dev/null; then
  echo "rtl/beq_qr_schedule.v is out of date with model/qr.py"
  exit 1
fi

python3 tests/unit/solver/gen_vectors.py "$build/vectors"
cases=$(cat "$build/vectors/count")

sources="rtl/beq_solver.v rtl/beq_qr_array.v rtl/beq_qr_schedule.v rtl/beq_rotator.v rtl/beq_rotator_shift.v
  rtl/beq_factor_rf.v rtl/beq_backsub.v rtl/beq_booth_mac.v rtl/beq_reciprocal.v
  rtl/beq_clock_gate.v tests/unit/solver/sg13g2_slgcp_1.v tests/unit/solver/tb_solver.v"

status=0
for config in ${*:-2:2 3:2 2:1 3:1}; do
  rot=${config%:*}
  fold=${config#*:}
  name=${rot}_${fold}
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    -GNUM_ROT="$rot" -GFOLD="$fold" --top-module tb_solver -Mdir "$build/obj_$name" $sources >"$build/build_$name.log" 2>&1
  echo "NUM_ROT=$rot FOLD=$fold"
  "$build/obj_$name/Vtb_solver" +vectors="$build/vectors" +cases="$cases" | grep -v "^- " | tee "$build/run_$name.log"
  tail -1 "$build/run_$name.log" | grep -q "BENCH PASS" || status=1
done
exit $status
