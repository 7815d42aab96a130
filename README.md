# Ayutthaya-BEQ

Ayutthaya-BEQ is the burst equalizer of a satellite hub demodulator's MF-TDMA return link.
It takes detected bursts from the channelizer's burst capture at 34 Msample/s, solves an
8-tap complex T/2-spaced equalizer from each burst's 32-symbol preamble by CORDIC QR
decomposition, tracks the taps over the payload by decision-directed LMS and sends
equalized 12-bit symbols to the demapper. It runs at 136 MHz on IHP SG13G2, flat, with
ten 256x64 single-port SRAMs: eight for the 2,048-word burst buffer and two for the
per-carrier store of 128 carriers.

![placement by unit](runs/layout.png)

Placement of run r05 by unit: solver red, equalizer blue, scheduler orange, ingest
purple, store brown, register port pink, burst buffer green, through-bus cyan, macros grey.

The design is placed, its clock tree is built, and it is routed without router or
antenna violations; the final database and the GDS are still to be built. It is not signed
off: no whole sign-off run exists yet. The figures below come
from the runs named in the last column; runs/ holds their records.

| target | specification | measured | run, commit |
|---|---|---|---|
| clk period at placement, slow corner, with OCV | 7.35 ns, WNS within 5% (-0.37 ns) | WNS -0.06 ns, TNS -0.23 ns, 10 failing endpoints, after timing repair | r05, 0ac4055 (repair b63784f) |
| clk period after the clock tree and global route | 7.35 ns | setup +0.001 ns after the tree; at global route WNS -0.04 ns, TNS -0.05 ns; hold met with the flow's 0.05 ns margin (the flow's own timing, no extraction) | r06, cece4e8 |
| SRAM clock lead (DR2) | about 0.8 ns at the slow corner | 0.94 to 0.97 ns ahead of the earliest SRAM input flop, 1.03 to 1.06 ns ahead of the register mean (0.47 to 0.49 ns at the fast corner); 219 hold cells on SRAM inputs, 1,214 in all | r06, cece4e8 |
| clock tree | fanout 8, port registers near the mean | insertion 3.46 to 4.28 ns at the slow corner (mean 3.74), port registers within 0.22 ns of the mean (0.29 ns fast) | r06, cece4e8 |
| reg_clk period | 20 ns | no failing reg_clk endpoint | r05, r06 |
| port budgets, exceptions, crossings bounds | burst 3.3, symbol 2.9, through-bus 4.0 / 3.7, register port 10 ns | `signoff --early` on the global placement: sdc, constrained and exceptions pass | r05 database, c954129 |
| through-bus latency | exactly 2 cycles, no reset | every word checked in all nine bench runs, across both resets | bench, 6f97e10 |
| burst-buffer read latency | at most 5 cycles | `bench_read_latency_cycles` 5 | bench, 6f97e10 |
| `burst_ready` in the sustained workload | never low | `bench_ready_low_cycles` 0 | bench, 6f97e10 |
| solve time | at most 4,288 cycles | `bench_solve_cycles` 2,342 | bench, 6f97e10 |
| sample rate | at least 34.0 Msample/s | `bench_sample_rate_msps` 34.014 | bench, 6f97e10 |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30 (2 more proved equivalent), 18 of 20 | bench, 6f97e10 |
| coverage | as the limits state | passes (3 of 3 items), not yet in CI | bench, 6f97e10 |
| outline | 1.6:1, long side west to east, 52% starting utilization | 2,824.96 x 1,767.46 um die (1.598:1), 51.94% | r05, 0ac4055 |
| edges, macro orientation, halos, layers, scan chains | as the floorplan states, eight chains | floorplan check passes (472 items); chains 0 to 6 of 1,961 or 1,962 flops, chain 7 of 86 | r05 database, 98306b4 |
| channels and mouths (DR9) | no overflow at the mouths | channel densities 35.7 to 55.3%; global-route overflow 0 before the tree (r05) and after it (r06) | r05, r06 |
| size | about 32,000 cells | 119,786 cells synthesized, 96,318 without the ABC buffers | r05, 0ac4055 |
| detailed routing | no violations, signals on Metal2 to Metal5 | 0 router violations and 0 antenna violations after three rounds (1 h 33 min on 14 threads); 7.33 m of wire, 912,688 vias, nothing on TopMetal1 or TopMetal2 | r06, cece4e8 |
| fanout, slew, capacitance | Liberty limits, fanout 8 | 20 nets over the fanout limit after the repairs at global route, worst 17 loads | r06, cece4e8 |
| static IR drop | 3% per rail | not run | |
| sign-off | SIGNOFF PASS in both modes | not run beyond lock, design, bench, coverage, mutants and the early checks | |

## Contents

| folder | contents |
|---|---|
| rtl/ | Verilog RTL, top module `beq`, one module per file |
| tb/, tests/ | top-level testbench, generated cases, unit benches, scan shift and four-state netlist tests, fault inputs |
| model/ | bit-accurate Python model and case generator |
| constraints/ | SDC for the modes `func` and `shift` |
| flow/ | OpenROAD-flow-scripts configuration and the project's Tcl hooks |
| scripts/ | floorplan check, channel report, clock report, timing by unit, static-drop feed points, layout picture |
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

This runs `signoff run signoff/beq.toml --only lock,design,bench,mutants,coverage` beside
the flow through global placement with its checks, then `signoff run --early` on the placed
database, and the floorplan target check on that database and on two damaged copies (one
macro turned, one scan link cut), each of which must fail.

## Build

| target | result |
|---|---|
| `make synth` | synthesized netlist |
| `make floorplan` | outline, macros, pins, power grid, scan flops |
| `make place-gp`, `make place` | global placement, then repair, detailed placement and timing repair |
| `make check-placed`, `make picture` | floorplan targets on the legal placement, layout picture |
| `make cts`, `make clock-report` | clock tree with the SRAM clock lead, then its figures |
| `make grt`, `make route` | global and detailed routing |
| `make eco` | repair on the routed database against extracted parasitics, changed nets routed again |
| `make finish` | fill, final report, final database and GDS |
| `make views` | hand-off views in build/views: GDS, LEF, Liberty at three corners, netlist, SPEF, SDC by mode |
| `make power-sources` | static-drop feed points from the routed grid, compared at sign-off with signoff/power_sources.toml |
| `make outline` | the 52% outline of the current netlist, to set against the frozen one |
| `make signoff` | the whole build, views, feed points, clock report, the netlist scan and four-state tests with their fault runs, then `signoff run signoff/beq.toml` |

Each stage saves its database under build/flow and is redone only when the content of
its inputs or of the stage before it changes. `NUM_CORES` sets the thread count
(default 8). The scan shift and four-state tests need Icarus Verilog 13 or later.
