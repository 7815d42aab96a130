Run r18: release 1.1
====================

Commit: 9fbb601, in the project's own checkout with the locked limits beside it and
``build`` a link to an emptied folder under ``/var/cache``, at ``NUM_CORES=12``. Commands:

.. code-block:: text

   make -j3 NUM_CORES=12 views
   cp build/views/beq.lef build/views/beq_*.lib build/views/beq_*.sdc views/
   make -j3 NUM_CORES=12 signoff SIGNOFF_FLAGS="--record -j 12"
   make -j3 NUM_CORES=12 signoff SIGNOFF_FLAGS="--release -j 12"

The views were committed at d4921a6 and the record at 0321880. The commits after
9fbb601 change ``views/``, ``runs/``, the README and the documents, and no stage input, so
the sign-off runs judge the database that ``make views`` built, with every stage up to date.

Result: SIGNOFF PASS at the level ``beq`` in both sign-off runs, the second with the
release bars, the lock compared and every figure equal to the record. Release 1.1 is
commit 0321880 and this run.

What this build is
------------------

Release 1.1 keeps the RTL of release 1.0 (runs r15 and r16), whose synthesis again gives
119,696 cells, and changes floorplan, flow and views: the through-bus pins stand bit for bit at one
height and each register stage beside its own pins (flow/pins.tcl, flow/guides.tcl), the
estimates before extraction read flow/layer_rc.tcl, whose Metal5 capacitance is fitted to
the extraction, and the abstract is reworked by scripts/abstract_lef.py. Run r17 built the
same inputs at bcd09a7 and was stopped in its closing stage; its record gives the reading of
the estimates against the extraction that led to flow/layer_rc.tcl. Its build folder did
not last to this build.

One input changed from r17: the repair round after routing (flow/eco.tcl) bars
``sg13g2_buf_1`` and ``sg13g2_buf_2`` from its ``repair_design``, because the nets that it
makes have no
extracted wires, and in r17 it had put an ``sg13g2_buf_1`` on a net that extracted at
0.317 pF. Up to the first extraction this build repeats r17 to the last digit printed: the
same slack at placement, clock tree, global route and extraction, 14,148 buffers in 3,959
nets in the resizing step and 995 hold buffers in the clock tree step.

Stage times
-----------

This machine is faster than r17's: the resizing step's ``repair_design`` took 519 s here,
against 1,186 s in r17 and 214 s in r15, for the same 14,148 buffers.

.. list-table::
   :header-rows: 1

   * - stage
     - r18
     - r17
   * - synthesis
     - 1 min 46 s
     - 3 min 36 s
   * - floorplan and global placement
     - 6 min 7 s
     - 13 min 17 s
   * - resizing, detailed placement, repair
     - 15 min 9 s
     - 35 min 13 s
   * - clock tree
     - 4 min 17 s
     - 10 min 28 s
   * - global route
     - 12 min 26 s
     - 32 min 38 s
   * - detailed route, fill cells
     - 17 min 47 s (no violations)
     - 47 min 28 s (no violations)
   * - repair round after routing, with its two extractions
     - 11 min 8 s
     - 34 min
   * - closing passes 1, 2 and 3, each with its two extractions
     - 17 min 52 s, 16 min 54 s, 3 min 26 s
     - 50 min, about 38 min, stopped in pass 3
   * - finish and views
     - 9 min 44 s
     - not run
   * - whole ``make views``
     - 1 h 56 min
     - not finished

Slack by stage
--------------

Worst setup slack at the slow corner, each figure from the stage's own timing.

.. list-table::
   :header-rows: 1

   * - stage
     - wires
     - r18
     - r15 (release 1.0)
   * - placement, after the setup repair
     - placement estimate
     - -0.06 ns (TNS -0.18)
     - -0.13 ns (TNS -0.37)
   * - clock tree, after its repair
     - placement estimate
     - +0.005 ns, 995 hold buffers
     - +0.003 ns, 1,123 hold buffers
   * - global route, start of its repair
     - global-route estimate
     - -2.050 ns (TNS -228.6, 696 endpoints)
     - not printed
   * - global route, end of the stage
     - global-route estimate
     - -0.10 ns (TNS -0.71)
     - -0.01 ns (TNS -0.01)
   * - first extraction (repair round after routing, before it)
     - extracted
     - -0.27 ns (TNS -0.83), hold -0.18 ns
     - -1.22 ns, hold -0.11 ns
   * - closing pass 1, before it
     - extracted
     - -0.903 ns (TNS -10.09), hold +0.016 ns
     - -0.975 ns (TNS -11.84), hold +0.020 ns
   * - closing stage, last pass
     - extracted
     - +0.097 ns, hold +0.046 ns (pass 3)
     - +0.126 ns, hold +0.052 ns (pass 4)

With the fitted Metal5 capacitance the repair at global route sees the long nets to the
macros, and the gap between global route and the first extraction is 0.17 ns, against
1.21 ns in r15. The clock at the clock gates stays about 0.17 ns optimistic in the
estimate, as r17's record explains.

The repair round after routing still made the next extraction worse. It buffered 6 clock
pins for slew, ``repair_design`` inserted 48 buffers in 56 nets (15 slew, 23 fanout and 20
capacitance violations), 50 long nets were buffered at their drivers, the setup and hold
repair resized 53 cells and inserted 262 hold buffers, and 825 nets were routed again.
Pass 1 then read -0.903 ns on ``u_buffer/phase_q[2]`` to ``u_ingest/wr_data[28]``,
through ``fanout31596``, an ``sg13g2_dlygate4sd3_1`` that drives 0.315 pF with a slew of
1.99 ns. With the small buffers barred, ``repair_design`` took a delay cell, which is a
buffer by function, for the same fanout split; the weakness of r17 moved to another cell
and was not removed. Barring the delay cells as well during that step is the next change; the comment in
flow/eco.tcl, which says that its buffers are held to ``sg13g2_buf_4`` and up, does not hold
for them.
Pass 1 sized 25 drivers, buffered 33, placed 46 diodes and routed 217 nets again, and ended
at +0.15 ns on its own timing.

Closing passes
--------------

Figures at the start of each pass, from a fresh extraction at the slow and fast corners
(``5_close_passes.txt``):

.. code-block:: text

   pass 1: setup -0.903 ns, tns -10.088 ns, hold 0.016 ns, slew pins over 90%: 38,
           capacitance pins over 90%: 46, antenna pins: 46
   pass 2: setup 0.094 ns, tns 0.000 ns, hold 0.051 ns, slew pins over 90%: 9,
           capacitance pins over 90%: 1, antenna pins: 3
   pass 3: setup 0.097 ns, tns 0.000 ns, hold 0.046 ns, slew pins over 90%: 0,
           capacitance pins over 90%: 0, antenna pins: 0

Pass 2 buffered five drivers, placed three diodes and routed 20 nets again. Pass 3 met
every margin and wrote the closed database, so the closing stage took three passes and
38 minutes, against four passes in r15.

Through-bus
-----------

Release 1.0's figures come from its final database (r15's build) with the views' max RC
parasitics and from the views written from it by the current generators (committed
at 2daa6da); this build's from its final database and its own views.
``make throughbus-report``, ``make clock-report-final`` and the models' pin capacitances:

.. list-table:: Through-bus, slow corner unless named
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.0
     - release 1.1 (r18)
   * - entry and exit pins
     - entry 191.9 to 299.5 um, exit 60.1 to 167.6 um
     - both 79.8 to 294.8 um, each pair at one height
   * - farthest first-stage flop from the west edge
     - 1,440 um
     - 87.4 um
   * - farthest second-stage flop from the east edge
     - 2,773 um
     - 88.0 um
   * - input leg, worst slack and longest wire
     - +0.252 ns, 1,656 um
     - +1.286 ns, 150.1 um
   * - crossing, worst slack and longest wire
     - +5.873 ns, 331 um
     - +4.822 ns, 2,975.6 um (with its repeaters)
   * - output leg, worst slack and longest wire
     - +0.972 ns, 2,930 um
     - +2.340 ns, 297.2 um
   * - ``cc_out_data`` pin capacitance in the models, slow / typical / fast
     - up to 0.724 / 0.647 / 0.569 pF (``cc_out_data[46]``)
     - up to 0.0120 / 0.0108 / 0.0095 pF (``cc_out_data[66]``)
   * - ``cc_in_data`` pin capacitance, slow
     - up to 0.344 pF
     - up to 0.030 pF
   * - worst port register from the mean clock arrival, slow / fast
     - +0.295 / +0.125 ns (``u_ingest/tail_q[16]``)
     - +0.457 / +0.208 ns (``u_throughbus/stage_east_q[40]`` and ``[0]``)

The floorplan check on this build's legal placement (``make check-placed``) passes with
475 items, the two through-bus items among them. The flop distances are read on the final
database.

The bus now crosses the block between the two stages with a whole cycle, and each port
sees at most 297 um of wire. The port registers' spread from the mean grew: the second
stage now stands at the east edge, about 1.4 mm east of the clock pin, and its flops see the
clock up to 0.457 ns after the mean at the slow corner, against the specification's
0.5 ns. Every through-bus flop is in the 258 registers of the
``PORT_SKEW_THROUGH_BUS`` line, and the worst of all 469 port registers is one of them.
The outside budgets are counted from the mean arrival, so a late east stage costs the
output leg its clock-to-output and gives the input legs hold margin; both legs met with
more than 1.2 ns.

The largest output pin capacitance in the 1.1 models is now ``sym_last`` (0.452 pF slow,
0.404 typical, 0.355 fast; 0.360 pF on ``sym_i[0]`` in 1.0), whose register is not held at
its pin.

Views read as an integrator
---------------------------

The views were read from ``build/views`` and the committed copies in ``views/`` (d4921a6).

- Abstract: 2,824.96 x 1,767.46 um, 447 signal pins and the ``VDD`` and ``VSS`` straps on
  TopMetal1. Pins: through-bus entry (west) and exit (east) both at y = 79.8 to 294.8 um
  on Metal3, ``burst_*`` on the west at y = 435.5 to 479.2 um, ``sym_*`` on the east at
  y = 448.1 to 476.7 um, ``csr_*`` on the south at x = 1,152.5 to 1,227.4 um, the clocks
  and resets at x = 1,382.9 to 1,385.8 um and the test pins at x = 1,453.0 to 1,469.3 um,
  on Metal2. Apart from the through-bus, every group is where release 1.0 had it. The
  obstructions cover Metal1 to TopMetal1 (1, 103, 349, 1, 1 and 83 rectangles from Metal1
  up), nothing is on TopMetal2, and ``make check-lef`` passes on the committed abstract.
- Timing models: each corner was written in a session of its own, and the fast model's
  clock-to-output lies below the slow one's on every output (at most 2.38 ns fast, at least
  3.70 ns slow). At the smallest load the clock-to-output from the ``clk`` pin is 3.79 to
  4.24 ns on ``cc_out_data`` (slow) and 1.71 to 1.94 ns (fast), and 3.70 to 5.26 ns on the
  ``sym_*`` outputs (slow); the arcs include the block's clock insertion of about 3.47 ns
  (slow). ``cc_in_data`` has setup -2.22 to -1.88 ns and hold 1.98 to 2.30 ns at the slow
  corner. The clock pins load the chip's tree with 0.208 pF (``clk``) and 0.097 pF
  (``reg_clk``) at the slow corner, 0.191 and 0.089 pF at the typical and 0.175 and
  0.082 pF at the fast one.
- Constraints: the port delays refer to ``u_ingest/head_valid_q`` for ``clk`` and
  ``u_csr_front/hold_addr[7]`` for ``reg_clk``, the registers whose clock arrives nearest
  the mean in this build (``u_equalizer/u_taps/tap[4][4]`` and ``u_csr_front/csr_rdata[0]``
  in 1.0).
- Chip-level trial on the committed views (``make chip-trial``):

.. code-block:: text

   CHIP block_pins_reached 447 of 447
   CHIP violations 0
   CHIP violations_near_block_pins 0
   CHIP nets 890
   CHIP nets_unrouted 0
   CHIP supply_vias_VDD 468
   CHIP supply_vias_VSS 429
   CHIP PASS
   CHIP run_seconds 34

Sign-off
--------

Both runs ran in this checkout with the locked limits beside it, and the lock check passed
in each (2 of 2 items). The ``--record`` run ended SIGNOFF PASS with 30 checks passed and
wrote the 17 figures of runs/signoff.csv, committed at 0321880; the sign-off command took
about 19 minutes and the whole make command 25. The ``--release`` run started at 0321880
with no local change to any tracked file (the README, documents and runs/ files, which the
sign-off does not read, were edited while it ran), and ended SIGNOFF PASS with 31 checks passed, the record
check among them (19 of 19 items, each figure equal to its recorded value); the whole make
command took 22 minutes. make ran only the project's own netlist tests and the sign-off
each time, since every stage and view was up to date.

Project checks (both runs):

.. code-block:: text

   scan shift    PASS: 13809 scan flops shifted through 8 chains
                 with one link cut: FAIL: 3 scan faults
   four-state    PASS: burst_ready 1, sym_valid 0, csr_ack 0, no unknown in 631 samples
                 clk reset synchronizer bypassed: FAIL: 461 of 631 samples of burst_ready,
                 sym_valid and csr_ack unknown
   sum bits      bits 33 to 31 proved constant; the same proof on bit 30 fails
   power sources VDD: 468 feed points, VSS: 429 feed points

Release run:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed
   PASS  rebuilt      7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        13 of 13 items passed
   PASS  coverage     3 of 3 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  antenna      1 of 1 items passed
   PASS  crossings    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  placement    3 of 3 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  grid         7 of 7 items passed
   PASS  corners      12 of 12 items passed
   PASS  macros       7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          23 of 23 items passed
   PASS  rtl          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed

Figures (both runs): setup +0.097 ns at the slow corner (``u_equalizer/u_taps/head_copy_n[16]``
to ``u_equalizer/u_filter/u_mult/sum_held_q[11]``), hold +0.045 ns (``burst_q[5]`` to
``u_ingest/tail_q[5]`` at the fast corner, and a buffer bank's data input at the slow
one), 130.1 mW at the typical corner on the sustained workload, static drop 0.393% on
``VDD`` and 0.182% on ``VSS``, 7.22 m of wire, 96,121 cells with buffers and ties aside,
cell area 2.2205 mm\ :sup:`2`. The clocks check gives the port registers within 0.457,
0.285 and 0.208 ns of the ``clk`` mean at the slow, typical and fast corners (limit
0.5 ns), all at second-stage through-bus flops, and clock slew at most 117 ps.

The command's notes, as it printed them: the kit's extra DRC rules were not run (a release
of over 10,000 cells) and density was not checked; the SRAM macros are black boxes to DRC
and LVS; the equivalence of the final netlist rests for 5 of 44,685 compare points on
20,000 random cycles, not a proof, and compares with ``scan_en`` and ``test_mode`` at 0;
three mutants survive (explained in the specification's verification section).

Not run
-------

The kit's extra DRC rules and its density rules were not run, as for release 1.0. The ten
paths of r15's first extraction were not read again on this build's global-route database.
