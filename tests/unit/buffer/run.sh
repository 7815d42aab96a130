#!/bin/sh
# usage: tests/unit/buffer/run.sh [seed ...], from the repository root
set -e

build=${BUILD_DIR:-build/unit/buffer}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  +define+FUNCTIONAL \
  --top-module beq_buffer_tb \
  --Mdir "$build" \
  -o beq_buffer_tb \
  tests/unit/buffer/cells.v \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  rtl/beq_clock_gate.v \
  rtl/beq_sram.v \
  rtl/beq_buffer_bank.v \
  rtl/beq_buffer_channel.v \
  rtl/beq_buffer.v \
  tests/unit/buffer/beq_buffer_tb.sv

status=0
for seed in ${*:-1 2 3}; do
  "$build/beq_buffer_tb" +verilator+quiet +seed=$seed > "$build/seed_$seed.log" 2>&1 || true
  grep -e "^FIGURE" -e "^BENCH" "$build/seed_$seed.log"
  grep -q "^BENCH PASS" "$build/seed_$seed.log" || status=1
  grep -q "^BENCH FAIL" "$build/seed_$seed.log" && status=1
done
exit $status
