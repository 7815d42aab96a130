# Ayutthaya-BEQ

Ayutthaya-BEQ is the burst equalizer of a satellite hub demodulator's MF-TDMA return link.
It takes detected bursts from the channelizer's burst capture at 34 Msample/s, solves an
8-tap complex T/2-spaced equalizer from each burst's 32-symbol preamble by CORDIC QR
decomposition, tracks the taps over the payload by decision-directed LMS and sends
equalized 12-bit symbols to the demapper. It runs at 136 MHz on IHP SG13G2, flat, with
ten 256x64 single-port SRAMs: eight for the 2,048-word burst buffer and two for the
per-carrier store of 128 carriers.

![routed layout of release 1.0](runs/routed.png)

Routed layout of release 1.0, the database that run r15 built at 6935144 and run r16
signed off: the ten SRAMs in two columns in the north, the read returns in
the two channels, the logic in the centre column and the south band.

## Status

Release 1.0 is the current release: commit 4c85f4b, signed off by run r16 with `make
signoff SIGNOFF_FLAGS="--release"` (SIGNOFF PASS at the level `beq` with the release bars,
30 checks passed, every figure equal to the record), on the build of run r15 whose
`--record` run wrote the record. runs/r16_release_1_0.rst and runs/r15_closure_run.rst
are their records. It still builds from its commit.

Release 1.1 is in progress. It keeps the RTL and the function of 1.0 and changes
floorplan, flow and views. These changes have landed:

- The through-bus pins stand bit for bit at one height on the west and east edges, and
  each register stage is held beside its own pins, every flop within 100 um of its edge,
  so the ports see short wires and the crossing is the path between the stages. The
  floorplan check tests both.
- The abstract obstructs Metal1 to TopMetal1 over the whole outline with an opening from
  each signal pin to its edge and round each supply strap, and nothing on TopMetal2
  (`make check-lef`). A chip-level trial routes to every pin of it (`make chip-trial`).
- The estimates before extraction use Metal5 capacitance fitted to the extraction
  (flow/layer_rc.tcl), so the repair at global route sees the long nets to the macros.
- The abstract, the timing models and the SDC of each mode are committed in views/, and
  the sign-off compares them with the built ones. They are written from release 1.0's
  database by the current generators until release 1.1's build replaces them. The models
  no longer list the supplies as signal pins.
- The control unit bench runs in CI, and reports give the through-bus legs and the
  `scan_en` arrival in shift mode.

Run r17, the clean build of these changes at bcd09a7, had passed detailed routing with no
violation and the first two closing passes when this was written (runs/r17_release_1_1.rst).
Its record and release sign-off runs and its views are still to be made, so every figure
in the table below is release 1.0's unless a row names r17.

Left open: the kit's extra DRC rules were not run, nor its density rules, which need the
chip's TopMetal2; the SRAM figures rest on the macro's own views.
doc/integration.rst gives the block's figures for the chip and says which are estimates.

| target | specification | measured | run, commit |
|---|---|---|---|
| setup, slow corner with OCV, extracted | 7.35 ns (`clk`) | met, worst slack +0.126 ns | r16, 4c85f4b |
| hold, all corners, both modes | met | met, worst slack +0.052 ns | r16, 4c85f4b |
| `reg_clk`, shift mode | 20 ns, 40 ns at 25 MHz | met | r16, 4c85f4b |
| slew, capacitance, fanout | Liberty limits, fanout 8 | met, 19 of 19 items | r16, 4c85f4b |
| port budgets, exceptions, crossings | burst 3.3, symbol 2.9, through-bus 4.0 and 3.7, register port 10 ns | met; sdc, constrained, exceptions and crossings pass | r16, 4c85f4b |
| clock tree | fanout 8, port registers within 0.5 ns of the mean | mean arrival 3.457 ns (slow), 2.226 (typical), 1.549 (fast); port registers within 0.295, 0.172 and 0.125 ns; slew at most 101 ps | r16, 4c85f4b |
| SRAM clock lead | about 0.8 ns (slow) | 0.858 to 1.042 ns (slow), 0.333 to 0.466 ns (fast), routed and extracted; hold met at every SRAM pin | r16's database, e695d09 (`make clock-report-final`) |
| through-bus latency | exactly 2 cycles, no reset | every word checked in all nine bench runs, across both resets | r16, 4c85f4b |
| through-bus floorplan | entry and exit at one height, first stage at the west pins, second at the east pins | every pin pair at one height; stages within 87.4 and 88.0 um of their edges (1,440 and 2,773 um in 1.0); output leg +2.346 ns with at most 297 um of wire (+0.972 ns and 2,930 um in 1.0) | r17's database after its repair round, bcd09a7 |
| estimate against extraction | repair before routing sees the extracted paths | global route -0.10 ns, first extraction -0.27 ns (r15: -0.01 and -1.22) | r17, bcd09a7 |
| abstract | every pin reachable, TopMetal2 empty | abstract check passes; chip trial reaches 447 of 447 pins, 890 nets routed, no violation | views/ from 1.0's database, 2daa6da |
| burst-buffer read latency | at most 5 cycles | 5 | r16, 4c85f4b |
| memory map | every old address on its new bank, each bank exercised | in the bench, every buffer bank written and read by both readers and both store banks written and read; adjacent reads of the two banks of a channel in every order in the buffer's unit bench, in one of four orders in the bench | `make banks`, ebbee3d |
| `burst_ready` in the sustained workload | never low | 0 cycles low | r16, 4c85f4b |
| solve time | at most 4,288 cycles | 2,342 | r16, 4c85f4b |
| sample rate | at least 34.0 Msample/s | 34.014 | r16, 4c85f4b |
| mutants, coverage | 85% of 30, 70% of 20 in control, 90% of lines and branches | mutants (2 of 2 items) and coverage (3 of 3) pass | r16, 4c85f4b |
| gate-level simulation, equivalence | every bench run on both netlists | 18 of 18 runs, 6 of 6 items | r16, 4c85f4b |
| final netlist against the RTL | equal | rtl check passes on the final netlist (7 of 7 items) | r16, 4c85f4b |
| scan | shift through every chain | 13,809 flops through all eight chains of the final netlist | r16, 4c85f4b |
| four-state reset | no control output unknown after reset | none unknown in 631 samples of the final netlist | r16, 4c85f4b |
| outline | 1.6:1 at 52% starting utilization | 2,824.96 x 1,767.46 um (1.598:1), 51.94% | r05, r07 |
| floorplan | edges, orientation, halos, layers | floorplan check passes in CI; sign-off placement, macros and grid pass | r16, 4c85f4b |
| routing | no violations, signals on Metal2 to Metal5 | routing check passes (6 of 6 items), 7.16 m of wire | r16, 4c85f4b |
| power, static IR drop | 3% per rail | 128.6 mW (typical, sustained workload); 0.210% (`VDD`), 0.195% (`VSS`) | r16, 4c85f4b |
| DRC, LVS | clean, no waiver | main deck (3 of 3) and LVS (10 of 10) pass; the kit's extra rules are left out, as at a release of over 10,000 cells | r16, 4c85f4b |
| size | limit 192,000 cells | size check passes (2 of 2 items); 119,696 cells synthesized | r16, 4c85f4b |
| sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, 30 checks passed | r16, 4c85f4b |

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
`signoff run --only`, the flow through global placement with the floorplan check, the
proof of the filter multiplier's constant sum bits, the bench's bank coverage, the control
unit bench, and the abstract check and chip-level trial on the committed views. Each of
these checks is also run on bad inputs, which must fail.

## Build

```
make -j3 views NUM_CORES=12
cp build/views/beq.lef build/views/beq_*.lib build/views/beq_*.sdc views/
make -j3 signoff NUM_CORES=12 SIGNOFF_FLAGS=--record
make -j3 signoff NUM_CORES=12 SIGNOFF_FLAGS=--release
```

`make views` runs the whole build from RTL to GDS and writes the hand-off views into
build/views. After a build that moves the layout, the abstract, the timing models and the
constraints are copied to views/ and committed, because the sign-off compares them with
the built ones. `make signoff` adds the project's own netlist tests and the sign-off: a
`--record` run writes runs/signoff.csv, and a release is a `--release` run against it on
the same build. The specification, interface, integration notes, build notes and design
review are in doc/.
