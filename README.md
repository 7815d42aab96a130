# Ayutthaya-BEQ

Ayutthaya-BEQ is the burst equalizer of a satellite hub demodulator's MF-TDMA return link.
It takes detected bursts from the channelizer's burst capture at 34 Msample/s, solves an
8-tap complex T/2-spaced equalizer from each burst's 32-symbol preamble by CORDIC QR
decomposition, tracks the taps over the payload by decision-directed LMS and sends
equalized 12-bit symbols to the demapper. It runs at 136 MHz on IHP SG13G2, flat, with
ten 256x64 single-port SRAMs: eight for the 2,048-word burst buffer and two for the
per-carrier store of 128 carriers.

![routed layout of release 1.2](runs/routed.png)

Routed layout of release 1.2, the database that run r25 built from the stage inputs of
47e532c: the ten SRAMs in two columns in the north, the read returns in the two channels,
the logic in the centre column and the south band, and the through-bus pins at one height
low on the west and east edges with each register stage beside them.

## Status

Release 1.2 is the current release: commit 88b9c7d, signed off by run r25 with `make
signoff SIGNOFF_FLAGS="--release"` (SIGNOFF PASS at the level `beq` with the release bars
and the lock compared, 31 checks passed, every figure equal to the record), on the clean
build of the same run, whose `--record` run wrote the record. runs/r25_release_1_2.rst is
its record. Release 1.1 (commit 0321880, run r18) is the previous release and still
builds from its commit.

Release 1.2 is a drop-in for 1.1: the same outline and pins, the mean `clk` arrival
within 0.024 ns of 1.1's at each corner (3.482, 2.230 and 1.540 ns), and clock pin loads
of 0.020 pF (`clk`) and 0.021 pF (`reg_clk`) at the slow corner (1.1: 0.208 and
0.097 pF), as `make dropin` checks against 1.1's views in tests/fixtures. Against 1.1 it
changes:

- Power on the sustained workload is 92.123 mW (1.1: 130.1 mW), through 138 clock gates
  in the RTL, tree leaves of `sg13g2_buf_8`, a re-tap of the tree's leaves and gates after
  it is built, shared tie cells and a buffer beside each clock pin.
- The ingest has an extra write slot in the buffer's access frame, taken against a
  credit of one for each word closed with a zero sample at a cut after an odd sample. In
  1.1 such words left a backlog that was never worked off at the full input rate, and
  `burst_ready` fell outside its listed cases. The bench's `oddcut` run checks it.
- The power grid uses the Metal1 rails, Metal5 and TopMetal1 only: the rails climb to
  TopMetal1 through a via stack at each crossing, with no Metal4 straps. The static drop
  is 0.12% on `VDD` and 0.10% on `VSS` (1.1: 0.393% and 0.182%).
- The burst and symbol port registers stand beside their pins: the burst and symbol pins
  load the models with at most 21 fF and 17 fF (1.1: 380 and 452 fF), and the port
  registers stand within 0.307 ns of the mean at the slow corner (1.1: 0.457 ns).
- The closing passes hold register clock pins to 0.18 ns of slew at the slow corner.

Not met: the register port's `csr_rdata` pins (up to 206 fF) and `rst_n` (149 fF) load
the models above the 50 fF set for release 1.2, because no flow step holds their drivers
beside the pins. Hold slack at sign-off is +0.0009 ns. The kit's extra DRC rules were not
run, nor its density rules, which need the chip's TopMetal2; the SRAM figures rest on the
macro's own views. doc/integration.rst still gives release 1.1's figures; the clock
arrival, pin loads, power and drop of release 1.2 are those given here.

| target | specification | measured | run, commit |
|---|---|---|---|
| setup, slow corner with OCV, extracted | 7.35 ns (`clk`) | met, worst slack +0.083 ns | r25, 88b9c7d |
| hold, all corners, both modes | met | met, worst slack +0.0009 ns | r25, 88b9c7d |
| `reg_clk`, shift mode | 20 ns, 40 ns at 25 MHz | met (slack, 39 of 39 items) | r25, 88b9c7d |
| slew, capacitance, fanout | Liberty limits, fanout 8 | met, 19 of 19 items | r25, 88b9c7d |
| port budgets, exceptions, crossings | burst 3.3, symbol 2.9, through-bus 4.0 and 3.7, register port 10 ns | met; sdc, constrained, exceptions and crossings pass | r25, 88b9c7d |
| clock tree | fanout 8, slew 150 ps, port registers within 0.5 ns of the mean | clocks check passes (16 of 16 items); mean arrival 3.482 ns (slow), 2.230 (typical), 1.540 (fast); port registers within 0.307, 0.168 and 0.109 ns | r25, 88b9c7d (`make clock-report-final`) |
| SRAM clock lead | about 0.8 ns (slow) | 1.157 to 1.196 ns (slow), 0.526 to 0.555 ns (fast), routed and extracted; hold met | r25, 88b9c7d (`make clock-report-final`) |
| drop-in for release 1.1 | outline, pins, budgets, `clk` mean within 0.10 ns, clock pin loads at most 1.1's | passes | r25, 88b9c7d (`make dropin DROPIN_VIEWS=build/views`) |
| through-bus latency | exactly 2 cycles, no reset | every word checked in all ten bench runs, across both resets | r25, 88b9c7d |
| through-bus floorplan | entry and exit at one height, first stage at the west pins, second at the east pins | floorplan check passes on the global placement in CI; `cc_out_data` pins at most 11 fF in the models | r25, 88b9c7d |
| abstract | every pin reachable, TopMetal2 empty | abstract check and chip trial pass on the committed views in CI | views/ of release 1.2, 88b9c7d |
| burst-buffer read latency | at most 5 cycles | 5 | r25, 88b9c7d |
| memory map | every old address on its new bank, each bank exercised | every buffer bank written and read by both readers and both store banks written and read in the bench; the buffer's unit bench writes in both write slots | `make banks`, 88b9c7d |
| `burst_ready` | never low at one sample in four cycles outside its four listed cases | 0 cycles low in the sustained workload and in the `oddcut` run | r25, 88b9c7d |
| solve time | at most 4,288 cycles | 2,342 | r25, 88b9c7d |
| sample rate | at least 34.0 Msample/s | 34.014 | r25, 88b9c7d |
| mutants, coverage | 85% of 30, 70% of 20 in control, 90% of lines and branches | mutants (2 of 2 items) and coverage (3 of 3) pass | r25, 88b9c7d |
| gate-level simulation, equivalence | every bench run on both netlists | 20 of 20 items, 6 of 6 items | r25, 88b9c7d |
| final netlist against the RTL | equal | rtl check passes on the final netlist (7 of 7 items) | r25, 88b9c7d |
| scan | shift through every chain | 13,816 flops through all eight chains of the final netlist | r25, 88b9c7d |
| four-state reset | no control output unknown after reset | none unknown in 631 samples of the final netlist | r25, 88b9c7d |
| outline | 1.6:1 at 52% starting utilization | 2,824.96 x 1,767.46 um (1.598:1), 51.94% | r05, r07 |
| power grid | Metal5 and TopMetal1, Metal1 rails | Metal1 rails, Metal5 (ring and macro straps) and TopMetal1; grid check passes (7 of 7 items) | r25, 88b9c7d |
| routing | no violations, signals on Metal2 to Metal5 | routing check passes (6 of 6 items), 7.05 m of wire | r25, 88b9c7d |
| power, static IR drop | at most 100 mW (release 1.2), 3% per rail | 92.123 mW (typical, sustained workload); 0.12% (`VDD`), 0.10% (`VSS`) | r25, 88b9c7d |
| DRC, LVS | clean, no waiver | main deck (3 of 3) and LVS (10 of 10) pass; the kit's extra rules are left out, as at a release of over 10,000 cells | r25, 88b9c7d |
| size | limit 192,000 cells | size check passes (2 of 2 items); 114,558 cells synthesized, 2.043 mm2 of cells | r25, 88b9c7d |
| sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, 31 checks passed, lock compared, record equal | r25, 88b9c7d |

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
