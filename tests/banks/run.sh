#!/bin/sh
# Bank coverage of the bench: runs bench cases on the RTL with the probes of
# tests/banks/bank_probe.sv bound in, prints each run's counts, and fails unless, summed
# over the buffer runs, every buffer bank was written and read by the equalizer and by the
# solver, and, summed over the store runs, both store banks were written and read. It then
# runs the buffer's unit bench (three seeds) with the same probe, and fails unless each
# order of two reads of different banks of one channel in adjacent read slots occurs.
# usage: tests/banks/run.sh "BUFFER_RUNS" "STORE_RUNS", from the repository root;
# SKIP_BUILD=1 reuses the simulators that the last call built; UNIT_SEEDS gives the unit
# bench's seeds (1 2 3)
set -e

buffer_runs=${1:-workload fallback}
store_runs=${2:-csr fallback}
build=${BUILD_DIR:-build/banks}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

mkdir -p "$build"
if [ "${SKIP_BUILD:-0}" != 1 ]; then
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    +define+FUNCTIONAL \
    --top-module beq_tb \
    --Mdir "$build/obj" \
    -o ../beq_tb \
    tests/unit/buffer/cells.v \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    $rtl \
    tests/banks/bank_probe.sv \
    tb/beq_tb.sv > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; exit 1; }
fi

status=0
for run in $(echo $buffer_runs $store_runs | tr ' ' '\n' | sort -u); do
  log=$build/$run.log
  "$build/beq_tb" +verilator+quiet +test=$run > "$log" 2>&1 || true
  if ! grep -q "^BENCH PASS" "$log" || grep -q "^BENCH FAIL" "$log"; then
    echo "BANKS FAIL: bench run $run did not pass"
    status=1
  fi
  if [ "$(grep -c '^BANKS ' "$log")" -ne 26 ]; then
    echo "BANKS FAIL: run $run printed $(grep -c '^BANKS ' "$log") probe lines, expected 26"
    status=1
  fi
  sed -n "s/^BANKS /$run /p" "$log"
done

if [ "${SKIP_BUILD:-0}" != 1 ]; then
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    +define+FUNCTIONAL \
    --top-module beq_buffer_tb \
    --Mdir "$build/unit_obj" \
    -o ../beq_buffer_tb \
    tests/unit/buffer/cells.v \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    rtl/beq_clock_gate.v \
    rtl/beq_sram.v \
    rtl/beq_buffer_bank.v \
    rtl/beq_buffer_channel.v \
    rtl/beq_buffer.v \
    tests/banks/bank_probe.sv \
    tests/unit/buffer/beq_buffer_tb.sv > "$build/unit_build.log" 2>&1 || { tail -20 "$build/unit_build.log"; exit 1; }
fi
unit_seeds=${UNIT_SEEDS-1 2 3}
for seed in $unit_seeds; do
  log=$build/unit_seed_$seed.log
  "$build/beq_buffer_tb" +verilator+quiet +seed=$seed > "$log" 2>&1 || true
  if ! grep -q "^BENCH PASS" "$log" || grep -q "^BENCH FAIL" "$log"; then
    echo "BANKS FAIL: buffer unit bench seed $seed did not pass"
    status=1
  fi
  if [ "$(grep -c '^BANKS pair ' "$log")" -ne 8 ]; then
    echo "BANKS FAIL: buffer unit bench seed $seed printed $(grep -c '^BANKS pair ' "$log") pair lines, expected 8"
    status=1
  fi
done
[ $status -eq 0 ] || exit 1

python3 - "$build" "$buffer_runs" "$store_runs" "$unit_seeds" <<'PY'
import re, sys
build, buffer_runs, store_runs = sys.argv[1], sys.argv[2].split(), sys.argv[3].split()
unit_seeds = sys.argv[4].split()

def lines(run):
    return [l.split(None, 1)[1].strip() for l in open(f"{build}/{run}.log") if l.startswith("BANKS ")]

failed = []
buffer = {b: [0, 0, 0] for b in range(8)}
pairs = {}
for run in buffer_runs:
    for line in lines(run):
        m = re.fullmatch(r"buffer (\d) writes (\d+) eq_reads (\d+) sv_reads (\d+)", line)
        if m:
            for i in range(3):
                buffer[int(m[1])][i] += int(m[i + 2])
            continue
        m = re.fullmatch(r"pair (\S+) next (\d+) any (\d+)", line)
        if m:
            p = pairs.setdefault(m[1], [0, 0])
            p[0] += int(m[2])
            p[1] += int(m[3])
for b, (w, e, s) in buffer.items():
    print(f"buffer bank {b}: {w} writes, {e} equalizer reads, {s} solver reads")
    if min(w, e, s) == 0:
        failed.append(f"buffer bank {b}")
for name, (n, a) in sorted(pairs.items()):
    print(f"other-bank read pair {name}: {n} in the next access slot, {a} in all")

store = {}
for run in store_runs:
    for line in lines(run):
        m = re.fullmatch(r"sram \S*u_store\.u_bank_(\d)\S* writes (\d+) reads (\d+) rows_written (\d+) rows_read (\d+)", line)
        if m:
            s = store.setdefault(int(m[1]), [0, 0, 0, 0])
            for i in range(4):
                s[i] = s[i] + int(m[i + 2]) if i < 2 else max(s[i], int(m[i + 2]))
for b in (0, 1):
    w, r, rw, rr = store.get(b, [0, 0, 0, 0])
    print(f"store bank {b}: {w} writes, {r} reads, at most {rw} rows written and {rr} read in one run")
    if min(w, r) == 0:
        failed.append(f"store bank {b}")

# the buffer's unit bench: reads of different banks of one channel in adjacent read slots
adjacent = ["eq_even_to_sv_odd", "eq_odd_to_sv_even", "sv_even_to_sv_odd", "sv_odd_to_sv_even"]
unit = {}
for seed in unit_seeds:
    for l in open(f"{build}/unit_seed_{seed}.log"):
        m = re.fullmatch(r"BANKS pair (\S+) next (\d+) any (\d+)", l.strip())
        if m:
            u = unit.setdefault(m[1], [0, 0])
            u[0] += int(m[2])
            u[1] += int(m[3])
for name in sorted(unit):
    print(f"buffer unit bench, other-bank read pair {name}: {unit[name][0]} in the next access slot, {unit[name][1]} in all")
for name in adjacent:
    if unit.get(name, [0])[0] == 0:
        failed.append(f"unit bench pair {name} in the next access slot")

if failed:
    print("BANKS FAIL: not exercised: " + ", ".join(failed))
    sys.exit(1)
print(f"BANKS PASS: every buffer bank written and read by both readers in {' '.join(buffer_runs)}; "
      f"both store banks written and read in {' '.join(store_runs)}; "
      f"every order of adjacent reads across banks in the buffer unit bench, seeds {' '.join(unit_seeds)}")
PY
