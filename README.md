# Ayutthaya-BEQ

Ayutthaya-BEQ is the burst equalizer of a satellite hub demodulator's MF-TDMA return link.
It takes detected bursts from the channelizer's burst capture at 34 Msample/s, solves an
8-tap complex T/2-spaced equalizer from each burst's 32-symbol preamble by CORDIC QR
decomposition, tracks the taps over the payload by decision-directed LMS and sends
equalized 12-bit symbols to the demapper. It runs at 136 MHz on IHP SG13G2, flat, with
ten 256x64 single-port SRAMs: eight for the 2,048-word burst buffer and two for the
per-carrier store of 128 carriers.

![placement by unit](runs/layout.png)

Placement of run r04 by unit: solver red, equalizer blue, scheduler orange, ingest
purple, store brown, register port pink, burst buffer green, through-bus cyan, macros grey.

The design is placed but not signed off, and the placed timing misses the period. The
figures below come from the runs named in the last column; runs/ holds their records.

| target | specification | measured | run, commit |
|---|---|---|---|
| clk period, slow corner, with OCV | 7.35 ns, WNS within 5% (-0.37 ns) at placement | WNS -5.75 ns, TNS -1,607 ns, 1,744 failing endpoints (detailed placement, no timing repair) | r04, 6cd76a5 |
| reg_clk period | 20 ns | no failing reg_clk endpoint at placement | r04, 6cd76a5 |
| port budgets, exceptions, crossings bounds | burst 3.3, symbol 2.9, through-bus 4.0 / 3.7, register port 10 ns | `signoff --early` on the global placement: sdc, constrained and exceptions pass | CI from a clean clone, 6cd76a5 |
| through-bus latency | exactly 2 cycles, no reset | every word checked in all nine bench runs, across both resets | bench, cef5ee1 |
| burst-buffer read latency | at most 5 cycles | `bench_read_latency_cycles` 5 | bench, cef5ee1 |
| `burst_ready` in the sustained workload | never low | `bench_ready_low_cycles` 0 | bench, cef5ee1 |
| solve time | at most 4,288 cycles | `bench_solve_cycles` 2,342 | bench, cef5ee1 |
| sample rate | at least 34.0 Msample/s | `bench_sample_rate_msps` 34.014 | bench, cef5ee1 |
| mutants | 85% of 30, 70% of 20 in control | pass | CI from a clean clone, 6cd76a5 |
| outline | 1.6:1, long side west to east, 52% starting utilization | 2,824.48 x 1,767.46 um die (1.598:1), 52.06% | r04, 6cd76a5 |
| edges, macro orientation, halos, layers | as the floorplan states | floorplan check passes (464 items) on the legal placement | r04, 6cd76a5 |
| size | about 32,000 cells | 123,344 cells in the synthesized netlist, about 97,900 without buffers and ties | r04, 6cd76a5 |
| static IR drop | 3% per rail | not run | |
| sign-off | SIGNOFF PASS in both modes | not run beyond lock, design, bench, mutants and the early checks | |

## Contents

| folder | contents |
|---|---|
| rtl/ | Verilog RTL, top module `beq`, one module per file |
| tb/, tests/ | top-level testbench, generated cases, unit benches, fault inputs |
| model/ | bit-accurate Python model and case generator |
| constraints/ | SDC for the modes `func` and `shift` |
| flow/ | OpenROAD-flow-scripts configuration and the project's Tcl hooks |
| scripts/ | floorplan check, channel report, timing by unit, layout picture |
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | specification, interface, design review, integration notes |
| runs/ | table of runs, run records, layout picture |

## Tools

The build needs OpenROAD-flow-scripts (`FLOW_HOME`, default /opt/orfs/flow) with
OpenROAD and Yosys, the IHP SG13G2 PDK (`PDK_ROOT`, default /opt/pdk), Verilator,
KLayout, Python 3 with NumPy, and the `signoff` command, which is the project's
sign-off.

## Test

```
make -j2 ci
```

This runs `signoff run signoff/beq.toml --only lock,design,bench,mutants` beside the
flow through global placement with its checks, then `signoff run --early` on the placed
database, and the floorplan target check on that database and on a copy with one macro
turned, which must fail.

## Build

| target | result |
|---|---|
| `make synth` | synthesized netlist |
| `make floorplan` | outline, macros, pins, power grid, scan flops |
| `make place-gp`, `make place` | global placement, then repair, detailed placement and timing repair |
| `make check-placed`, `make picture` | floorplan targets on the legal placement, layout picture |
| `make cts`, `make grt`, `make route`, `make finish` | clock tree, global and detailed routing, final database and GDS (not yet run) |

Each stage saves its database under build/flow and is redone only when the content of
its inputs or of the stage before it changes. `NUM_CORES` sets the thread count
(default 8).
