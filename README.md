# Ayutthaya-BEQ

Ayutthaya-BEQ is the burst equalizer of a satellite hub demodulator's MF-TDMA return link.
It takes detected bursts from the channelizer's burst capture at 34 Msample/s, solves an
8-tap complex T/2-spaced equalizer from each burst's 32-symbol preamble by CORDIC QR
decomposition, tracks the taps over the payload by decision-directed LMS and sends
equalized 12-bit symbols to the demapper. It runs at 136 MHz on IHP SG13G2, flat, with
ten 256x64 single-port SRAMs: eight for the 2,048-word burst buffer and two for the
per-carrier store of 128 carriers.

![routed layout of run r12](runs/routed.png)

Routed layout of run r12 (`make routed-picture`): the ten SRAMs in two columns in the
north, the read returns in the two channels, the logic in the centre column and the south
band.

Status: not signed off. The figures in the table below come from run r12, the last layout
that the whole sign-off judged (SIGNOFF OPEN, with the cell count and the comparison with
the RTL open), unless a row names another run. Since r12 the locked size limit is
192,000 cells, the filter multiplier's constant sum bits are driven as constants in the
RTL (b89e9c5), and the two closing rounds that r12 ran by hand are one scripted stage of
the build (`make close`). The clean build of that RTL and stage (run r14, 39dfbbd) routed
with no violations and then stopped in the closing stage, as the stage is written to do:
its fifth and last pass read setup slack of +0.010 ns against its target of 0.03 ns, with
hold, slew, capacitance and the antenna rule within their margins. No sign-off ran on it.
runs/r14_closing_stage.rst gives each pass and the cause. The kit's extra DRC rules are left
out, as at a release of over 10,000 cells; the main deck passes on r12. runs/ holds the
record of each run.

| target | specification | measured | run, commit |
|---|---|---|---|
| clk period, setup at the slow corner with OCV, extracted | 7.35 ns | met, worst slack +0.083 ns; every through-bus output meets its budget | r12, 524dbfe |
| hold, slow, typical and fast corners, both modes | met | met at every corner in `func` and `shift`, worst slack +0.052 ns | r12, 524dbfe |
| reg_clk period, shift mode at 25 MHz | 20 ns, 40 ns | met | r12, 524dbfe |
| slew, capacitance, fanout | Liberty limits, fanout 8 | met at every corner in both modes (electrical, 19 of 19 items) | r12, 524dbfe |
| SRAM clock lead (DR2) | about 0.8 ns at the slow corner | 1.182 to 1.210 ns ahead of the register mean at the slow corner, 0.482 to 0.507 ns at the fast one (`make clock-report`); hold met on every SRAM pin | r12, 524dbfe |
| clock tree | fanout 8, port registers near the mean | insertion 3.385 to 4.053 ns at the slow corner (mean 3.644), port registers within 0.205 ns of the mean (0.235 ns fast) | r12, 524dbfe |
| clock slew at the typical corner, port skew | 150 ps at register clock pins | clocks check passes (16 of 16 items) | r12, 524dbfe |
| port budgets, exceptions, crossings | burst 3.3, symbol 2.9, through-bus 4.0 / 3.7, register port 10 ns | sdc (23 of 23), constrained (19 of 19), exceptions (3 of 3) and crossings (7 of 7) pass | r12, 524dbfe |
| through-bus latency | exactly 2 cycles, no reset | every word checked in all nine bench runs, across both resets | bench, 6f97e10 |
| burst-buffer read latency | at most 5 cycles | `bench_read_latency_cycles` 5 | bench, 6f97e10 |
| `burst_ready` in the sustained workload | never low | `bench_ready_low_cycles` 0 | bench, 6f97e10 |
| solve time | at most 4,288 cycles | `bench_solve_cycles` 2,342 | bench, 6f97e10 |
| sample rate | at least 34.0 Msample/s | `bench_sample_rate_msps` 34.014 | bench, 6f97e10 |
| mutants, coverage | 85% of 30, 70% of 20 in control; 90% of lines and branches | 29 of 30 (2 more proved equivalent), 18 of 20; coverage passes (3 of 3 items), in CI | r12, 524dbfe |
| gate-level simulation, equivalence | every bench run on both netlists; final netlist equal to the synthesized one | gatesim 18 of 18 runs pass; equiv 6 of 6 items pass | r12, 524dbfe |
| final netlist against the RTL | equal | rtl check open on r12: 6 of 13,914 registers differ, filter registers whose next state is always 1 and which synthesis tied high. Fixed at the cause in b89e9c5 (the sum bits are constants in the RTL); the rtl check on r13's synthesized netlist passed 7 of 7 items in a run of that check alone; the final netlist has not been judged since. r07's netlist had 102 (back substitution's state register recoded to one-hot by synthesis, kept in its encoding since 2fd093f) | r12, 524dbfe; r07, 696e988 |
| scan | eight chains, shift through every chain | 13,809 scan flops shifted through all eight chains of the final netlist (1,960 or 1,961 flops in chains 0 to 6, 86 in chain 7); the same run on a netlist with one link cut fails | r12, 524dbfe |
| four-state reset | no control output unknown after reset | `burst_ready` 1, `sym_valid` 0, `csr_ack` 0, no unknown in 631 samples of the final netlist; with the clk reset synchronizer bypassed, 461 of 631 samples are unknown and the run fails | r12, 524dbfe |
| outline | 1.6:1, long side west to east, 52% starting utilization, fixed at RTL freeze | 2,824.96 x 1,767.46 um die (1.598:1, 4.993 mm2), core 2,784.96 x 1,727.46 um, 51.94% | r05, r07 |
| edges, macro orientation, halos, layers | as the floorplan states | floorplan check passes (472 items); sign-off placement, macros and grid pass | r12, 524dbfe |
| routing | no violations, signals on Metal2 to Metal5 | routing check passes (6 of 6 items) and the antenna check passes; 7.23 m of wire and 909,554 vias, nothing on TopMetal1 or TopMetal2 | r12, 524dbfe |
| static IR drop | 3% per rail | 0.19% on `VDD` and 0.21% on `VSS`, fed at 468 and 429 points where the chip's TopMetal2 straps would cross the block's TopMetal1 straps at 150 um pitch (signoff/power_sources.toml) | r12, 524dbfe |
| DRC, LVS | clean, no waiver | the kit's main deck passes (3 of 3 items); the extra rules are left out, as at a release of over 10,000 cells, after two of their six runs had not ended in 2 h 40 min on r09 (the other four ended with no marker); LVS passes (10 of 10 items, the SRAMs as the kit's black boxes) | r12, 524dbfe |
| size | about 96,000 cells (corrected plan), limit 192,000 | 119,695 cells synthesized, 96,133 at the size check, under the limit locked since r12 (the r12 run judged it against the old limit of 96,000) | r12, 524dbfe |
| sign-off | SIGNOFF PASS in both modes | SIGNOFF OPEN: 27 checks pass; size and rtl were open on the pending list of that commit; r14 (39dfbbd) stopped in the closing stage before sign-off; r09's own layout ended SIGNOFF OPEN with setup, slew, capacitance and one antenna net open as well | r12, 524dbfe; r09, f264acf |

## Contents

| folder | contents |
|---|---|
| rtl/ | Verilog RTL, top module `beq`, one module per file |
| tb/, tests/ | top-level testbench, generated cases, unit benches, scan shift and four-state netlist tests, fault inputs |
| model/ | bit-accurate Python model and case generator |
| constraints/ | SDC for the modes `func` and `shift` |
| flow/ | OpenROAD-flow-scripts configuration and the project's Tcl hooks |
| scripts/ | floorplan check, channel report, clock report, timing by unit, static-drop feed points, layout picture |
| signoff/ | sign-off configuration, locked limits |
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
| `make eco` | one round of repair on the routed database against its extraction, with only the changed nets routed again |
| `make close` | closing passes on the routed database, each against a fresh extraction of the one before, that size drivers, put a buffer beside each SRAM output near its limit, repair setup by sizing and hold, and place a diode beside each gate over the antenna ratio; it ends when every slew and capacitance is below 90% of its limit, setup slack is at least 0.03 ns and hold slack at least 0.02 ns, and fails after five passes |
| `make finish` | fill, final report, final database and GDS |
| `make views` | hand-off views in build/views from the final database: GDS, LEF, Liberty at three corners, netlist with and without supply pins, SPEF at max, nominal and min RC, SDC by mode; one target a file, so `make -j4 views` runs them side by side |
| `make power-sources` | static-drop feed points from the routed grid, compared at sign-off with signoff/power_sources.toml |
| `make outline` | the 52% outline of the current netlist, to set against the frozen one |
| `make sum-constant` | proof that the filter multiplier sum bits which the RTL drives as constants (`SUM_ONES`) are 1 after every product |
| `make signoff` | the whole build, feed points, clock report, the netlist scan and four-state tests and the sum proof with their fault runs, then `signoff run signoff/beq.toml`; with `SIGNOFF_FLAGS=--record` the run writes its figures to runs/signoff.csv, which the record check compares later runs with |

Each stage saves its database under build/flow and is redone only when the content of
its inputs or of the stage before it changes. `NUM_CORES` sets the thread count
(default 8). The scan shift and four-state tests need Icarus Verilog 13 or later.
