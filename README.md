# Ayutthaya-BEQ

Ayutthaya-BEQ is the burst equalizer of a satellite hub demodulator's MF-TDMA return link.
It takes detected bursts from the channelizer's burst capture at 34 Msample/s, solves an
8-tap complex T/2-spaced equalizer from each burst's 32-symbol preamble by CORDIC QR
decomposition, tracks the taps over the payload by decision-directed LMS and sends
equalized 12-bit symbols to the demapper. It runs at 136 MHz on IHP SG13G2, flat, with
ten 256x64 single-port SRAMs: eight for the 2,048-word burst buffer and two for the
per-carrier store of 128 carriers.

![routed layout of run r09](runs/routed.png)

Routed layout of run r09 (`make routed-picture`): the ten SRAMs in two columns in the
north, the read returns in the two channels, the logic in the centre column and the south
band.

The RTL is frozen at d51b860, and the outline with it, with one later change (2fd093f)
that the comparison with the RTL called for. One `make signoff` from a clean checkout has
built that RTL through routing, two rounds of repair after routing and GDS, and started
the whole sign-off in both modes (run r09: the build at 98c24ed, the sign-off at 93e16e6,
which changed no stage input). When this page was written that run had reported every
check but rtl, drc and the four after drc, and had no verdict. The design is not signed
off. Hold is met at every corner in both modes, and every through-bus output meets its
budget. Setup misses by 0.024 ns at one clock-gate enable. 24 pins exceed the slew limit
and 73 the capacitance limit at the slow corner; one net breaks an antenna rule; the cell
count is 133 over the locked size limit. LVS passes, and the kit's main DRC deck finds
nothing in the GDS (a drc-only run with the extra rules off). signoff/pending lists each
miss with its figure and cause. A third repair round after routing, which buffered nets
over 1 mm and sized drivers by their extracted load (3ce616e, run r10 on r09's database),
took the worst slack to -4.15 ns in the flow's report, through size-1 repeaters that the
repair chose on estimated wires, and was withdrawn. The figures below come from the runs
named in the last column, and runs/ holds their records.

| target | specification | measured | run, commit |
|---|---|---|---|
| clk period, setup at the slow corner with OCV, extracted | 7.35 ns | WNS -0.024 ns at 1 of 28,530 endpoints (the enable of a bank input clock gate in buffer channel 2); every through-bus output meets its budget | r09, 93e16e6 |
| hold, slow, typical and fast corners, both modes | met | met at every corner in `func` and `shift` | r09, 93e16e6 |
| reg_clk period, shift mode at 25 MHz | 20 ns, 40 ns | met | r09, 93e16e6 |
| slew, capacitance, fanout | Liberty limits, fanout 8 | fanout met; 24 pins over the slew limit and 73 over the capacitance limit at the slow corner (worst 2.81 ns against 2.507, 770.5 fF against 600), 33 and 13 over the capacitance limit at the typical and fast corners | r09, 93e16e6 |
| SRAM clock lead (DR2) | about 0.8 ns at the slow corner | 1.182 to 1.210 ns ahead of the register mean at the slow corner, 0.482 to 0.507 ns at the fast one (`make clock-report`); hold met on every SRAM pin | r09, 93e16e6 |
| clock tree | fanout 8, port registers near the mean | insertion 3.385 to 4.053 ns at the slow corner (mean 3.644), port registers within 0.205 ns of the mean (0.235 ns fast) | r09, 93e16e6 |
| clock slew at the typical corner, port skew | 150 ps at register clock pins | clocks check passes (16 of 16 items) | r09, 93e16e6 |
| port budgets, exceptions, crossings | burst 3.3, symbol 2.9, through-bus 4.0 / 3.7, register port 10 ns | sdc (23 of 23), constrained (19 of 19), exceptions (3 of 3) and crossings (7 of 7) pass | r09, 93e16e6 |
| through-bus latency | exactly 2 cycles, no reset | every word checked in all nine bench runs, across both resets | bench, 6f97e10 |
| burst-buffer read latency | at most 5 cycles | `bench_read_latency_cycles` 5 | bench, 6f97e10 |
| `burst_ready` in the sustained workload | never low | `bench_ready_low_cycles` 0 | bench, 6f97e10 |
| solve time | at most 4,288 cycles | `bench_solve_cycles` 2,342 | bench, 6f97e10 |
| sample rate | at least 34.0 Msample/s | `bench_sample_rate_msps` 34.014 | bench, 6f97e10 |
| mutants, coverage | 85% of 30, 70% of 20 in control; 90% of lines and branches | 29 of 30 (2 more proved equivalent), 18 of 20; coverage passes (3 of 3 items), in CI | r09, 93e16e6 |
| gate-level simulation, equivalence | every bench run on both netlists; final netlist equal to the synthesized one | gatesim 18 of 18 runs pass; equiv 6 of 6 items pass | r09, 93e16e6 |
| final netlist against the RTL | equal | rtl check fails: 102 of 13,914 registers differ on r07's netlist (back substitution's state register recoded to one-hot by synthesis, kept in its encoding since 2fd093f); 6 differ on r09's synthesized netlist (filter accumulator bits fed by multiplier sum bits that synthesis ties to their constant next state, proved constant by `make sum-constant`); listed as a fault of the check | r07, 696e988; r09 (`--only rtl` on its synthesized netlist), 98c24ed |
| scan | eight chains, shift through every chain | 13,809 scan flops shifted through all eight chains of the final netlist (1,960 or 1,961 flops in chains 0 to 6, 86 in chain 7); the same run on a netlist with one link cut fails | r09, 93e16e6 |
| four-state reset | no control output unknown after reset | `burst_ready` 1, `sym_valid` 0, `csr_ack` 0, no unknown in 631 samples of the final netlist; with the clk reset synchronizer bypassed, 461 of 631 samples are unknown and the run fails | r09, 93e16e6 |
| outline | 1.6:1, long side west to east, 52% starting utilization, fixed at RTL freeze | 2,824.96 x 1,767.46 um die (1.598:1, 4.993 mm2), core 2,784.96 x 1,727.46 um, 51.94% | r05, r07 |
| edges, macro orientation, halos, layers | as the floorplan states | floorplan check passes (472 items); sign-off placement, macros and grid pass | r09, 93e16e6 |
| routing | no violations, signals on Metal2 to Metal5 | routing check passes (6 of 6 items); antenna check fails on one net (ratio 252.49 against 200 on Metal3); 7.22 m of wire and 909,000 vias, nothing on TopMetal1 or TopMetal2 | r09, 93e16e6 |
| static IR drop | 3% per rail | 0.19% on `VDD` and 0.21% on `VSS`, fed at 468 and 429 points where the chip's TopMetal2 straps would cross the block's TopMetal1 straps at 150 um pitch (signoff/power_sources.toml) | r09, 93e16e6 |
| DRC, LVS | clean, no waiver | main deck clean: `signoff run --only drc` with the extra rules off passes (3 of 3 items, 57 min) on r09's GDS; in the whole run, four of the six runs of the extra rules had ended with no marker and two were still running after 2 h when this page was written, so drc has no verdict there; LVS passes (10 of 10 items, the SRAMs as the kit's black boxes) | r09, 93e16e6 |
| size | about 32,000 cells | 119,705 cells synthesized, 96,133 at the size check (limit 96,000, open) | r09, 93e16e6 |
| sign-off | SIGNOFF PASS in both modes | no verdict yet: when this page was written every check had reported except rtl, drc and those after drc (levels, goals, faults, record); besides the misses above, slack failed on a pending row that had gone stale (the through-bus output of r07, now met), since removed | r09, 93e16e6 |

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
| `make eco`, `make eco2` | two rounds of repair on the routed database, each against a fresh extraction, changed nets routed again; the second repairs antennas for both |
| `make close` | a closing round on the routed database that sizes drivers against the extraction, puts a buffer beside each SRAM output over its limit and a diode beside each gate still over the antenna ratio; it inserts no repeaters, so the nets that it times keep their extracted wires |
| `make finish` | fill, final report, final database and GDS |
| `make views` | hand-off views in build/views: GDS, LEF, Liberty at three corners, netlist, SPEF, SDC by mode |
| `make power-sources` | static-drop feed points from the routed grid, compared at sign-off with signoff/power_sources.toml |
| `make outline` | the 52% outline of the current netlist, to set against the frozen one |
| `make sum-constant` | proof that the multiplier sum bits which synthesis ties high are constant in the RTL |
| `make signoff` | the whole build, views, feed points, clock report, the netlist scan and four-state tests and the sum proof with their fault runs, then `signoff run signoff/beq.toml`; with `SIGNOFF_FLAGS=--record` the run writes its figures to runs/signoff.csv, which the record check compares later runs with |

Each stage saves its database under build/flow and is redone only when the content of
its inputs or of the stage before it changes. `NUM_CORES` sets the thread count
(default 8). The scan shift and four-state tests need Icarus Verilog 13 or later.
