# Ayutthaya-BEQ

Ayutthaya-BEQ is the burst equalizer of a satellite hub demodulator's MF-TDMA return link.
It takes detected bursts from the channelizer's burst capture at 34 Msample/s, solves an
8-tap complex T/2-spaced equalizer from each burst's 32-symbol preamble by CORDIC QR
decomposition, tracks the taps over the payload by decision-directed LMS and sends
equalized 12-bit symbols to the demapper. It runs at 136 MHz on IHP SG13G2, flat, with
ten 256x64 single-port SRAMs: eight for the 2,048-word burst buffer and two for the
per-carrier store of 128 carriers.

![routed layout of run r07](runs/routed.png)

Routed layout of run r07 (`make routed-picture`): the ten SRAMs in two columns in the
north, the read returns in the two channels, the logic in the centre column and the south
band.

The RTL is frozen at d51b860, and the outline with it, with one later change (2fd093f) that
the comparison with the RTL called for. One `make signoff` from a clean checkout has built
the design through routing, the repair after routing and GDS (run r07, 696e988), and the
whole sign-off run in both modes has reported every check except those named in the
sign-off row below. The design is not signed off. Hold is met at every corner in both
modes. Setup misses at the slow corner on 15 clock-gate enables in the buffer channels and
on one through-bus output. About a hundred pins exceed the slew and capacitance limits.
signoff/pending lists each miss with its figure and cause. Since r07 the repair after
routing runs in two rounds, the second against a fresh extraction (run r08 on r07's
database), and a clean build of the changed RTL (run r09, 98c24ed) has reached the second
round; neither has reached GDS or sign-off. The figures below come from the runs named in
the last column, and runs/ holds their records.

| target | specification | measured | run, commit |
|---|---|---|---|
| clk period, setup at the slow corner with OCV, extracted | 7.35 ns | WNS -1.288 ns, TNS -7.6 ns, 15 of 28,548 endpoints (clock-gate enables of the bank input registers); through-bus output `cc_out_data[23]` -0.512 ns | r07, 696e988 |
| hold, slow, typical and fast corners, both modes | met | met at every corner in `func` and `shift` | r07, 696e988 |
| reg_clk period, shift mode at 25 MHz | 20 ns, 40 ns | met | r07, 696e988 |
| slew, capacitance, fanout | Liberty limits, fanout 8 | fanout met; 117 pins over the slew limit and 109 over the capacitance limit at the slow corner (worst 4.906 ns, 773.5 fF) | r07, 696e988 |
| SRAM clock lead (DR2) | about 0.8 ns at the slow corner | 0.94 to 0.97 ns ahead of the earliest SRAM input flop; 1.026 to 1.055 ns ahead of the register mean (0.47 to 0.49 ns at the fast corner); hold met on every SRAM pin | r07, 696e988 |
| clock tree | fanout 8, port registers near the mean | insertion 3.46 to 4.28 ns at the slow corner (mean 3.74), port registers within 0.216 ns of the mean (0.291 ns fast) | r07, 696e988 |
| clock slew at the typical corner, port skew | 150 ps at register clock pins | clocks check passes (16 of 16 items); the one register clock pin at 167 ps in r06 has its own buffer since the repair after routing | r07, 696e988 |
| port budgets, exceptions, crossings | burst 3.3, symbol 2.9, through-bus 4.0 / 3.7, register port 10 ns | sdc (23 of 23), constrained (19 of 19) and exceptions (3 of 3) pass; crossings pass (7 of 7) with the entries of e06bb9b, checked on the r07 netlist by an `--only crossings` run, after the whole run at 696e988, which had none, failed on 1,538 unlisted crossings | r07, 696e988 |
| through-bus latency | exactly 2 cycles, no reset | every word checked in all nine bench runs, across both resets | bench, 6f97e10 |
| burst-buffer read latency | at most 5 cycles | `bench_read_latency_cycles` 5 | bench, 6f97e10 |
| `burst_ready` in the sustained workload | never low | `bench_ready_low_cycles` 0 | bench, 6f97e10 |
| solve time | at most 4,288 cycles | `bench_solve_cycles` 2,342 | bench, 6f97e10 |
| sample rate | at least 34.0 Msample/s | `bench_sample_rate_msps` 34.014 | bench, 6f97e10 |
| mutants, coverage | 85% of 30, 70% of 20 in control; 90% of lines and branches | 29 of 30 (2 more proved equivalent), 18 of 20; coverage passes (3 of 3 items), in CI | r07, 696e988 |
| gate-level simulation, equivalence | every bench run on both netlists; final netlist equal to the synthesized one | gatesim 18 of 18 runs pass; equiv 6 of 6 items pass | r07, 696e988 |
| final netlist against the RTL | equal | rtl check fails: 102 of 13,914 registers differ on r07's netlist (back substitution's state register recoded to one-hot by synthesis, kept in its encoding since 2fd093f); 6 differ on r09's synthesized netlist (filter accumulator bits fed by multiplier sum bits that synthesis ties to their constant next state, proved constant by `make sum-constant`); listed as a fault of the check | r07, 696e988; r09 (`--only rtl` on its synthesized netlist), 98c24ed |
| scan | eight chains, shift through every chain | 13,818 scan flops shifted through all eight chains of the final netlist (1,961 or 1,962 flops in chains 0 to 6, 86 in chain 7); the same run on a netlist with one link cut fails | r07, 696e988 |
| four-state reset | no control output unknown after reset | `burst_ready` 1, `sym_valid` 0, `csr_ack` 0, no unknown in 631 samples of the final netlist; with the clk reset synchronizer bypassed, 461 of 631 samples are unknown and the run fails | r07, 696e988 |
| outline | 1.6:1, long side west to east, 52% starting utilization, fixed at RTL freeze | 2,824.96 x 1,767.46 um die (1.598:1, 4.993 mm2), core 2,784.96 x 1,727.46 um, 51.94% | r05, r07 |
| edges, macro orientation, halos, layers | as the floorplan states | floorplan check passes (472 items); sign-off placement, macros and grid pass | r07, 696e988 |
| routing | no violations, signals on Metal2 to Metal5 | routing and antenna checks pass; 7.40 m of wire, 918,052 vias after the repair, nothing on TopMetal1 or TopMetal2 | r07, 696e988 |
| static IR drop | 3% per rail | 0.20% on `VDD` and 0.19% on `VSS`, fed at 468 and 429 points where the chip's TopMetal2 straps would cross the block's TopMetal1 straps at 150 um pitch (signoff/power_sources.toml) | r07, 696e988 |
| DRC, LVS | clean, no waiver | DRC of r07's GDS has no verdict: it was stopped twice before its main decks finished, the second time after the extra rules had passed with 0 errors (r08); LVS passes (10 of 10 items, the SRAMs as the kit's black boxes) | r07, 696e988 |
| size | about 32,000 cells | 119,786 cells synthesized, 96,236 at the size check (limit 96,000, open) | r05, r07 |
| sign-off | SIGNOFF PASS in both modes | no verdict yet: when this page was written every check had reported except DRC and the checks that follow it (levels, goals, faults, record), with the misses above | r07, 696e988 |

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
KLayout, ImageMagick for the layout picture, Python 3 with NumPy, and the `signoff` command, which is the project's
sign-off.

## Test

```
make -j2 ci
```

This runs `signoff run signoff/beq.toml --only lock,design,bench,mutants,coverage` beside
the flow through global placement with its checks, then `signoff run --early` on the placed
database, and the floorplan target check on that database and on two damaged copies (one
macro turned, one scan link cut), each of which must fail. It also proves from the RTL that
the filter multiplier's sum bits 31 to 33 are constant, and that the same proof fails on bit 30.

## Build

| target | result |
|---|---|
| `make synth` | synthesized netlist |
| `make floorplan` | outline, macros, pins, power grid, scan flops |
| `make place-gp`, `make place` | global placement, then repair, detailed placement and timing repair |
| `make check-placed`, `make picture` | floorplan targets on the legal placement, placement picture by unit |
| `make routed-picture` | picture of the routed layout for this page |
| `make cts`, `make clock-report` | clock tree with the SRAM clock lead, then its figures |
| `make grt`, `make route` | global and detailed routing |
| `make eco`, `make eco2` | two rounds of repair on the routed database, each against a fresh extraction, changed nets routed again |
| `make finish` | fill, final report, final database and GDS |
| `make views` | hand-off views in build/views: GDS, LEF, Liberty at three corners, netlist, SPEF, SDC by mode |
| `make power-sources` | static-drop feed points from the routed grid, compared at sign-off with signoff/power_sources.toml |
| `make outline` | the 52% outline of the current netlist, to set against the frozen one |
| `make sum-constant` | proof that the multiplier sum bits which synthesis ties high are constant in the RTL |
| `make signoff` | the whole build, views, feed points, clock report, the netlist scan and four-state tests and the sum proof with their fault runs, then `signoff run signoff/beq.toml`; with `SIGNOFF_FLAGS=--record` the run writes its figures to runs/signoff.csv, which the record check compares later runs with |

Each stage saves its database under build/flow and is redone only when the content of
its inputs or of the stage before it changes. `NUM_CORES` sets the thread count
(default 8). The scan shift and four-state tests need Icarus Verilog 13 or later.
