#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
# build folder, BUILD_DIR overrides it, and RTL_DIR takes the design from a copy
build=${BUILD_DIR:-$root/build/unit_control}
rtl=${RTL_DIR:-$root/rtl}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
here=$root/tests/unit/control
mkdir -p "$build"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_control -Mdir "$build/obj" +define+FUNCTIONAL \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$here/cells_model.v" \
  "$here/solver_model.sv" \
  "$here/equalizer_model.sv" \
  "$rtl/beq_sync.v" \
  "$rtl/beq_reset_sync.v" \
  "$rtl/beq_clock_gate.v" \
  "$rtl/beq_sram.v" \
  "$rtl/beq_buffer_bank.v" \
  "$rtl/beq_buffer_channel.v" \
  "$rtl/beq_buffer.v" \
  "$rtl/beq_throughbus.v" \
  "$rtl/beq_store.v" \
  "$rtl/beq_ingest.v" \
  "$rtl/beq_scheduler.v" \
  "$rtl/beq_csr_front.v" \
  "$rtl/beq_csr_regs.v" \
  "$rtl/beq.v" \
  "$here/tb_control.sv" > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

status=0
count=0
for run in ${RUNS:-basic short truncate resets resets,slow traffic_resets workload workload,offset3 workload,offset6 stall}; do
  test=${run%%,*}
  extra=
  case "$run" in
    *,slow) extra=+clk_half_ps=6000 ;;
    *,offset*) extra=+offset=${run##*,offset} ;;
  esac
  "$build/obj/Vtb_control" +test=$test $extra > "$build/$run.log" 2>&1 || true
  echo "$run: $(grep '^TEST' "$build/$run.log")"
  grep -q "^TEST PASS" "$build/$run.log" || status=1
  count=$((count + 1))
done
[ $count -gt 0 ] || { echo "no test run"; exit 1; }
exit $status
