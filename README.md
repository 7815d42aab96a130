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

Not signed off yet. Run r15, a clean checkout built at a8db690 through the repair round
after routing and at 6935144 from the closing stage on, met every margin of the closing
stage in its fourth pass and passed 26 of the sign-off's checks, the rtl check among them.
DRC and LVS were still running when this page was written, so r15 has no verdict yet, and
its figures are in runs/r15_closure_run.rst. The table gives the figures of run r12, the
last complete sign-off (SIGNOFF OPEN, with the cell count and the comparison with the RTL
open), unless a row names r15. The command refuses `--release` and `--record` in one run,
so release 1.0 will be a `--release` run against the record of a recorded run. It has not
been made.

| target | specification | measured | run, commit |
|---|---|---|---|
| setup, slow corner with OCV, extracted | 7.35 ns (`clk`) | met, worst slack +0.083 ns | r12, 524dbfe |
| hold, all corners, both modes | met | met, worst slack +0.052 ns | r12, 524dbfe |
| `reg_clk`, shift mode | 20 ns, 40 ns at 25 MHz | met | r12, 524dbfe |
| slew, capacitance, fanout | Liberty limits, fanout 8 | met, 19 of 19 items | r12, 524dbfe |
| port budgets, exceptions, crossings | burst 3.3, symbol 2.9, through-bus 4.0 and 3.7, register port 10 ns | met; sdc, constrained, exceptions and crossings pass | r12, 524dbfe |
| clock tree | fanout 8, port registers near the mean | insertion 3.420 to 4.085 ns (slow, mean 3.662); port registers within 0.181 ns of the mean (0.240 ns fast) | r15, 6935144 |
| SRAM clock lead | about 0.8 ns (slow) | 1.148 to 1.175 ns (slow), 0.346 to 0.370 ns (fast), from the clock-tree database; hold met at every SRAM pin | r15, 6935144 |
| through-bus latency | exactly 2 cycles, no reset | every word checked in all nine bench runs, across both resets | bench, 6f97e10 |
| burst-buffer read latency | at most 5 cycles | 5 | bench, 6f97e10 |
| `burst_ready` in the sustained workload | never low | 0 cycles low | bench, 6f97e10 |
| solve time | at most 4,288 cycles | 2,342 | bench, 6f97e10 |
| sample rate | at least 34.0 Msample/s | 34.014 | bench, 6f97e10 |
| mutants, coverage | 85% of 30, 70% of 20 in control, 90% of lines and branches | 29 of 30, 18 of 20, coverage passes | r12, 524dbfe |
| gate-level simulation, equivalence | every bench run on both netlists | 18 of 18 runs, 6 of 6 items | r12, 524dbfe |
| final netlist against the RTL | equal | rtl check passes on the final netlist (7 of 7 items); r12 had 6 filter registers tied high by synthesis, fixed in the RTL at b89e9c5 | r15, 6935144 |
| scan | shift through every chain | 13,809 flops through all eight chains of the final netlist | r15, 6935144 |
| four-state reset | no control output unknown after reset | none unknown in 631 samples of the final netlist | r15, 6935144 |
| outline | 1.6:1 at 52% starting utilization | 2,824.96 x 1,767.46 um (1.598:1), 51.94% | r05, r07 |
| floorplan | edges, orientation, halos, layers | floorplan check passes (472 items) | r12, 524dbfe |
| routing | no violations, signals on Metal2 to Metal5 | met, 7.23 m of wire, nothing on TopMetal1 or TopMetal2 | r12, 524dbfe |
| static IR drop | 3% per rail | 0.21% (`VDD`), 0.20% (`VSS`) | r15, 6935144 |
| DRC, LVS | clean, no waiver | main deck and LVS pass; the kit's extra rules are left out, as at a release of over 10,000 cells | r12, 524dbfe |
| size | limit 192,000 cells | 96,133 at the size check (119,695 synthesized) | r12, 524dbfe |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN (size, rtl) | r12, 524dbfe |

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
