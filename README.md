# Ayutthaya-BEQ

Ayutthaya-BEQ is the burst equalizer of a satellite hub demodulator's MF-TDMA return link.
It takes detected bursts from the channelizer's burst capture at 34 Msample/s, solves an
8-tap complex T/2-spaced equalizer from each burst's 32-symbol preamble by CORDIC QR
decomposition, tracks the taps over the payload by decision-directed LMS and sends
equalized 12-bit symbols to the demapper. It runs at 136 MHz on IHP SG13G2, flat, with
ten 256x64 single-port SRAMs: eight for the 2,048-word burst buffer and two for the
per-carrier store of 128 carriers.

![routed layout of release 1.1](runs/routed.png)

Routed layout of release 1.1, the database that run r18 built at 9fbb601 and signed off
at 0321880: the ten SRAMs in two columns in the north, the read returns in the two
channels, the logic in the centre column and the south band, and the through-bus pins
at one height low on the west and east edges with each register stage beside them.

## Status

Release 1.1 is the current release: commit 0321880, signed off by run r18 with `make
signoff SIGNOFF_FLAGS="--release"` (SIGNOFF PASS at the level `beq` with the release bars
and the lock compared, 31 checks passed, every figure equal to the record),
on the clean build of the same run, whose `--record` run wrote the record.
runs/r18_release_1_1.rst is its record.

The head of main is not signed off. It carries the work toward release 1.2, which is to
bring the power on the sustained workload from 130.1 mW to at most 100 mW as a drop-in for
1.1: 104 more clock gates in the RTL (138 in all; the bench passes with its figures
unchanged), tree leaves of `sg13g2_buf_8` without dummy loads, a re-tap of the tree's
leaves and gates after it is built, an edge tap for the port registers, shared tie cells,
port registers beside their pins, a Metal4 supply pair at the west core edge, and a
drop-in check against 1.1's views and clock report (`make dropin`, `make dropin-views`).

Its latest build, run r24 (runs/r24_release_1_2.rst, built from the stage inputs of
64c5799), met setup and hold after four closing passes (+0.037 ns and +0.050 ns), and a
sign-off run on it (not `--record`, views/ still 1.1's) passed 27 checks and failed four:
`rebuilt` and `record`, since views/ and the record hold 1.1's views and figures, `clocks`
on the slew at one register clock pin (151.6 ps at the typical corner against 150 ps), and
`drc` on one Metal2 spacing marker. Its power on the sustained workload is 92.851 mW (1.1: 130.1 mW), within the 100 mW set for release 1.2, and its static drop 0.166% (1.1: 0.393%). It is no drop-in, and was not
released: the mean `clk` arrival came out 0.146 ns after 1.1's at the slow corner (limit
0.10 ns; +0.063 and +0.018 ns at the typical and fast corners), and the `reg_clk` pin
loads 0.109 pF at the slow corner against 1.1's 0.097 pF, through the tree's root buffer
some 700 um from its pin. The head now puts a buffer beside each clock pin and aims the
tree at 3.74 ns from three builds' loss to extraction (flow/cts_post.tcl); neither is
built yet. Signal pins of the register port, `rst_n`, `reg_rst_n` and `test_mode` load
the models with 113 to 230 fF, above the 50 fF set for release 1.2; the burst and symbol
pins load them with at most 26 fF (1.1: 452 fF). Runs r19 to r23 (runs/index.rst) found
the faults that r24 builds on. The table below gives release 1.1, built from 0321880.

Release 1.0, the previous release, is commit 4c85f4b, signed off by run r16 on run r15's
build (runs/r16_release_1_0.rst, runs/r15_closure_run.rst). It still builds from its
commit. Release 1.1 keeps its RTL and function and changes floorplan, flow and views:

- The through-bus pins stand bit for bit at one height on the west and east edges, and
  each register stage is held beside its own pins, every flop within 100 um of its edge,
  so the ports see at most 297 um of wire and the 2.7 mm crossing is the path between the
  stages. The floorplan check tests both. The `cc_out_data` pins load the models with at
  most 12 fF (724 fF in 1.0), and the through-bus output leg has 2.34 ns of slack (0.97 ns).
- The abstract obstructs Metal1 to TopMetal1 over the whole outline with an opening from
  each signal pin to its edge and round each supply strap, and nothing on TopMetal2
  (`make check-lef`). A chip-level trial routes to every pin of it (`make chip-trial`).
- The estimates before extraction use Metal5 capacitance fitted to the extraction
  (flow/layer_rc.tcl): global route now reads -0.10 ns against -0.27 ns at the first
  extraction (1.0: -0.01 against -1.22). The repair round after routing bars `sg13g2_buf_1`
  and `sg13g2_buf_2` from its `repair_design`. The closing stage met every margin in three passes
  (four in 1.0).
- The abstract, the timing models and the SDC of each mode are committed in views/, and
  the sign-off compares them with the built ones. The models no longer list the supplies
  as signal pins.
- The control unit bench runs in CI, and reports give the through-bus legs and the
  `scan_en` arrival in shift mode.

What 1.1 gave up against 1.0: the second through-bus stage now stands at the east edge,
far from the clock pin, and its flops see the clock up to 0.457 ns after the mean at the
slow corner (0.295 ns in 1.0, limit 0.5 ns); the worst static drop on `VDD` rose from
0.210% to 0.393%, at the first stage by the west edge; the worst setup slack is
+0.097 ns (+0.126 ns).

Left open: the kit's extra DRC rules were not run, nor its density rules, which need the
chip's TopMetal2; the SRAM figures rest on the macro's own views. The repair round after
routing still worsens the next extraction (run r18: -0.903 ns before the first closing
pass, through a delay cell that its `repair_design` used as a fanout buffer), which the
closing passes then repair.
doc/integration.rst gives the block's figures for the chip and says which are estimates.

| target | specification | measured | run, commit |
|---|---|---|---|
| setup, slow corner with OCV, extracted | 7.35 ns (`clk`) | met, worst slack +0.097 ns | r18, 0321880 |
| hold, all corners, both modes | met | met, worst slack +0.045 ns | r18, 0321880 |
| `reg_clk`, shift mode | 20 ns, 40 ns at 25 MHz | met | r18, 0321880 |
| slew, capacitance, fanout | Liberty limits, fanout 8 | met, 19 of 19 items | r18, 0321880 |
| port budgets, exceptions, crossings | burst 3.3, symbol 2.9, through-bus 4.0 and 3.7, register port 10 ns | met; sdc, constrained, exceptions and crossings pass | r18, 0321880 |
| clock tree | fanout 8, port registers within 0.5 ns of the mean | mean arrival 3.469 ns (slow), 2.239 (typical), 1.564 (fast); port registers within 0.457, 0.285 and 0.208 ns; slew at most 117 ps | r18, 0321880 |
| SRAM clock lead | about 0.8 ns (slow) | 0.929 to 0.970 ns (slow), 0.507 to 0.544 ns (fast), routed and extracted; hold met at every SRAM pin | r18's database, d4921a6 (`make clock-report-final`) |
| through-bus latency | exactly 2 cycles, no reset | every word checked in all nine bench runs, across both resets | r18, 0321880 |
| through-bus floorplan | entry and exit at one height, first stage at the west pins, second at the east pins | every pin pair at one height; floorplan check passes on the legal placement; first stage within 87.4 um and second within 88.0 um of their edges in the final database (1,440 and 2,773 um in 1.0); output leg +2.340 ns with at most 297 um of wire (+0.972 ns and 2,930 um in 1.0); `cc_out_data` pins at most 12 fF in the models (724 fF) | r18's database and views, d4921a6 (`make throughbus-report`) |
| estimate against extraction | repair before routing sees the extracted paths | global route -0.10 ns, first extraction -0.27 ns (r15: -0.01 and -1.22) | r18, 9fbb601 |
| abstract | every pin reachable, TopMetal2 empty | abstract check passes; chip trial reaches 447 of 447 pins, 890 nets routed, no violation | views/ of release 1.1, d4921a6 |
| burst-buffer read latency | at most 5 cycles | 5 | r18, 0321880 |
| memory map | every old address on its new bank, each bank exercised | in the bench, every buffer bank written and read by both readers and both store banks written and read; adjacent reads of the two banks of a channel in every order in the buffer's unit bench, in one of four orders in the bench | `make banks`, ebbee3d |
| `burst_ready` in the sustained workload | never low | 0 cycles low | r18, 0321880 |
| solve time | at most 4,288 cycles | 2,342 | r18, 0321880 |
| sample rate | at least 34.0 Msample/s | 34.014 | r18, 0321880 |
| mutants, coverage | 85% of 30, 70% of 20 in control, 90% of lines and branches | mutants (2 of 2 items) and coverage (3 of 3) pass | r18, 0321880 |
| gate-level simulation, equivalence | every bench run on both netlists | 18 of 18 runs, 6 of 6 items | r18, 0321880 |
| final netlist against the RTL | equal | rtl check passes on the final netlist (7 of 7 items) | r18, 0321880 |
| scan | shift through every chain | 13,809 flops through all eight chains of the final netlist | r18, 0321880 |
| four-state reset | no control output unknown after reset | none unknown in 631 samples of the final netlist | r18, 0321880 |
| outline | 1.6:1 at 52% starting utilization | 2,824.96 x 1,767.46 um (1.598:1), 51.94% | r05, r07 |
| floorplan | edges, orientation, halos, layers | floorplan check passes in CI; sign-off placement, macros and grid pass | r18, 0321880 |
| routing | no violations, signals on Metal2 to Metal5 | routing check passes (6 of 6 items), 7.22 m of wire | r18, 0321880 |
| power, static IR drop | 3% per rail | 130.1 mW (typical, sustained workload); 0.393% (`VDD`), 0.182% (`VSS`) | r18, 0321880 |
| DRC, LVS | clean, no waiver | main deck (3 of 3) and LVS (10 of 10) pass; the kit's extra rules are left out, as at a release of over 10,000 cells | r18, 0321880 |
| size | limit 192,000 cells | size check passes (2 of 2 items); 119,696 cells synthesized | r18, 0321880 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, 31 checks passed, lock compared | r18, 0321880 |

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
