# Ayutthaya-BEQ

Ayutthaya-BEQ is the burst equalizer of a satellite hub demodulator's MF-TDMA return link.
It takes detected bursts from the channelizer's burst capture at 34 Msample/s, solves an
8-tap complex T/2-spaced equalizer from each burst's 32-symbol preamble by CORDIC QR
decomposition, tracks the taps over the payload by decision-directed LMS and sends
equalized 12-bit symbols to the demapper. It runs at 136 MHz on IHP SG13G2, flat, with
ten 256x64 single-port SRAMs: eight for the 2,048-word burst buffer and two for the
per-carrier store of 128 carriers.

![routed layout of run r15](runs/routed.png)

Routed layout of run r15 (6935144): the ten SRAMs in two columns in the north, the read returns in
the two channels, the logic in the centre column and the south band.

## Status

Signed off: run r15 ended SIGNOFF PASS at the level `beq` (29 checks passed), with the
project's scan shift, four-state reset, clock report and sum proof passing. r15 is a clean
checkout built at a8db690 through the repair round after routing and at 6935144 from the
closing stage on, where stage inputs are the same. runs/r15_closure_run.rst is its
record. Release 1.0, a
`--release` run against this record, has not been made, because the command refuses
`--release` and `--record` in one run.

| target | specification | measured | run, commit |
|---|---|---|---|
| setup, slow corner with OCV, extracted | 7.35 ns (`clk`) | met, worst slack +0.126 ns | r15, 6935144 |
| hold, all corners, both modes | met | met, worst slack +0.052 ns | r15, 6935144 |
| `reg_clk`, shift mode | 20 ns, 40 ns at 25 MHz | met | r15, 6935144 |
| slew, capacitance, fanout | Liberty limits, fanout 8 | met, 19 of 19 items | r15, 6935144 |
| port budgets, exceptions, crossings | burst 3.3, symbol 2.9, through-bus 4.0 and 3.7, register port 10 ns | met; sdc, constrained, exceptions and crossings pass | r15, 6935144 |
| clock tree | fanout 8, port registers near the mean | insertion 3.420 to 4.085 ns (slow, mean 3.662); port registers within 0.181 ns of the mean (0.240 ns fast) | r15, 6935144 |
| SRAM clock lead | about 0.8 ns (slow) | 1.148 to 1.175 ns (slow), 0.346 to 0.370 ns (fast), from the clock-tree database; hold met at every SRAM pin | r15, 6935144 |
| through-bus latency | exactly 2 cycles, no reset | every word checked in all nine bench runs, across both resets | r15, 6935144 |
| burst-buffer read latency | at most 5 cycles | 5 | r15, 6935144 |
| `burst_ready` in the sustained workload | never low | 0 cycles low | r15, 6935144 |
| solve time | at most 4,288 cycles | 2,342 | r15, 6935144 |
| sample rate | at least 34.0 Msample/s | 34.014 | r15, 6935144 |
| mutants, coverage | 85% of 30, 70% of 20 in control, 90% of lines and branches | mutants (2 of 2 items) and coverage (3 of 3) pass | r15, 6935144 |
| gate-level simulation, equivalence | every bench run on both netlists | 18 of 18 runs, 6 of 6 items | r15, 6935144 |
| final netlist against the RTL | equal | rtl check passes on the final netlist (7 of 7 items); r12 had 6 filter registers tied high by synthesis, fixed in the RTL at b89e9c5 | r15, 6935144 |
| scan | shift through every chain | 13,809 flops through all eight chains of the final netlist | r15, 6935144 |
| four-state reset | no control output unknown after reset | none unknown in 631 samples of the final netlist | r15, 6935144 |
| outline | 1.6:1 at 52% starting utilization | 2,824.96 x 1,767.46 um (1.598:1), 51.94% | r05, r07 |
| floorplan | edges, orientation, halos, layers | floorplan check passes in CI; sign-off placement, macros and grid pass | r15, 6935144 |
| routing | no violations, signals on Metal2 to Metal5 | routing check passes (6 of 6 items), 7.16 m of wire | r15, 6935144 |
| static IR drop | 3% per rail | 0.21% (`VDD`), 0.20% (`VSS`) | r15, 6935144 |
| DRC, LVS | clean, no waiver | main deck (3 of 3) and LVS (10 of 10) pass; the kit's extra rules are left out, as at a release of over 10,000 cells | r15, 6935144 |
| size | limit 192,000 cells | size check passes (2 of 2 items); 119,696 cells synthesized | r15, 6935144 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | r15, 6935144 |

runs/index.rst lists every run, and each run record gives its figures, stage times and
what was not run.

## Tools

OpenROAD-flow-scripts with OpenROAD and Yosys, the IHP SG13G2 PDK, Verilator, Icarus
Verilog 13 or later, KLayout, ImageMagick, Python 3 with NumPy, and the `signoff` command,
which is the project's sign-off. doc/build.rst gives the paths and every make target.

## Test

```
make -j2 ci
```

This is the test command, which CI runs. It runs the bench, mutants and coverage under
`signoff run --only`, the flow through global placement with the floorplan check, and the
proof of the filter multiplier's constant sum bits. The floorplan check and the proof are
also run on damaged inputs, which must fail.

## Build

```
make -j3 signoff NUM_CORES=12 SIGNOFF_FLAGS=--record
make -j4 views
```

`make signoff` is the whole build from RTL to GDS with the project's own netlist tests and
the sign-off, and `make views` writes the hand-off views into build/views. The
specification, interface, integration notes, build notes and design review are in doc/.
