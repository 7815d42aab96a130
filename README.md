# Ayutthaya-BEQ

Ayutthaya-BEQ is the burst equalizer of a satellite hub demodulator's MF-TDMA return link.
It takes detected bursts from the channelizer's burst capture at 34 Msample/s, solves an
8-tap complex T/2-spaced equalizer from each burst's 32-symbol preamble by CORDIC QR
decomposition, tracks the taps over the payload by decision-directed LMS and sends
equalized 12-bit symbols to the demapper. It runs at 136 MHz on IHP SG13G2, flat, with
ten 256x64 single-port SRAMs: eight for the 2,048-word burst buffer and two for the
per-carrier store of 128 carriers.

![placed layout](runs/layout.png)

The design is not signed off. The figures below come from the runs named in the last
column; runs/ holds their records.

| target | specification | measured | run, commit |
|---|---|---|---|
@TARGETS@

## Contents

| folder | contents |
|---|---|
| rtl/ | Verilog RTL, top module `beq`, one module per file |
| tb/, tests/ | top-level testbench, generated cases, unit benches, fault inputs |
| model/ | bit-accurate Python model and case generator |
| constraints/ | SDC for the modes `func` and `shift` |
| flow/ | OpenROAD-flow-scripts configuration and the project's Tcl hooks |
| scripts/ | floorplan check, channel report, layout picture |
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | specification, interface, design review, integration notes |
| runs/ | table of runs, run records, layout picture |

## Tools

The build needs OpenROAD-flow-scripts (`FLOW_HOME`, default /opt/orfs/flow) with
OpenROAD and Yosys, the IHP SG13G2 PDK (`PDK_ROOT`, default /opt/pdk), Verilator,
Icarus Verilog, KLayout, Python 3 with NumPy, and the `signoff` command, which is the
project's sign-off.

## Test

```
make -j2 ci
```

This runs `signoff run signoff/beq.toml --only lock,design,bench,mutants` beside the flow
through global placement with its checks, `signoff run --early` on the placed database,
and the floorplan target check on that database and on a copy with one macro turned.

## Build

| target | result |
|---|---|
| `make synth` | synthesized netlist |
| `make floorplan` | outline, macros, pins, power grid, scan flops |
| `make place-gp`, `make place` | global placement, then repair and detailed placement |
| `make cts`, `make grt`, `make route`, `make finish` | clock tree, global and detailed routing, final database and GDS |

Each stage saves its database under build/flow and is redone only when the content of
its inputs or of the stage before it changes. `NUM_CORES` sets the thread count
(default 8).
