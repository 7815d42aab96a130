Run r15: clean build with the second version of the closing stage
==================================================================

Commit: a clean checkout of a8db690 under ``/var/cache`` at ``NUM_CORES=12``, with
``make -j3 signoff NUM_CORES=12 SIGNOFF_FLAGS="--release --record -j 12"``. Once the repair
round after routing had finished, make was stopped at the start of the closing stage, the
checkout was moved to 6935144 and the same command was started again. The commits between
change the closing stage's recipe in the Makefile (a stopped build resumes after its last
finished pass), the README and doc/build.rst, and no input of synthesis through the repair
round, so every stage up to it kept its key and was not run again. The closing stage and
everything after it ran at 6935144. The machine was about half as fast as run r14's.

Result: SIGNOFF PASS at the level ``beq``. The closing stage met every margin in its fourth pass, at setup +0.126 ns and
hold +0.052 ns against its own extraction, with no pin over 90% of its slew or capacitance
limit and no antenna pin. Finish and the project's own checks passed. The first
``signoff run`` then stopped at once with SIGNOFF ERROR, because the command refuses
``--release`` and ``--record`` in one run ("CI and releases compare figures with the
record; write it in a run of your own"). ``make signoff SIGNOFF_FLAGS="--record -j 12"``
was started again on the same build, where every stage was up to date, and its checks
are listed below. Release 1.0 is then a ``--release`` run against the record that this run
writes.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - elapsed
   * - synthesis
     - 3 min 42 s
   * - floorplan and global placement
     - 7 min 46 s
   * - resizing, detailed placement, repair
     - 17 min 45 s
   * - clock tree
     - 9 min 17 s
   * - global route
     - 22 min 36 s
   * - detailed route, fill cells
     - 42 min 3 s (no violations)
   * - repair round after routing (``make eco``), with its two extractions
     - 32 min
   * - closing passes 1 to 3, each with two extractions
     - 46, 35 and 30 min
   * - closing pass 4 (measurement only, every margin met)
     - 8 min
   * - finish (fill, final report, GDS)
     - 14 min

Up to and including the repair round the build repeats run r14, which ran the same stage
inputs at the same thread count: the repair round's figures before it (setup -1.22 ns,
hold -0.11 ns, 82 long nets buffered) and the first pass's figures below are the same to
the last digit printed.

Closing passes
--------------

Figures at the start of each pass, from a fresh extraction at the slow and fast corners
(``5_close_passes.txt``), and what each pass then changed (its log). Each pass repairs setup
by sizing to 0.15 ns (the target of 0.03 ns and a margin of 0.12 ns) and hold to 0.05 ns.

.. list-table::
   :header-rows: 1

   * - pass
     - setup (ns)
     - TNS (ns)
     - hold (ns)
     - slew pins over 90%
     - capacitance pins over 90%
     - antenna pins
     - changed
   * - 1
     - -0.975
     - -11.842
     - 0.020
     - 132
     - 158
     - 154
     - 127 drivers resized, 44 buffered, 9 hold buffers, 154 diodes, 568 nets routed again
   * - 2
     - -0.053
     - -0.053
     - 0.032
     - 22
     - 16
     - 8
     - 16 resized, 5 buffered, 1 hold buffer, 8 diodes, 73 nets
   * - 3
     - +0.108
     - 0.000
     - 0.047
     - 0
     - 2
     - 1
     - 2 resized, 1 diode, 15 nets
   * - 4
     - +0.126
     - 0.000
     - 0.052
     - 0
     - 0
     - 0
     - none: every margin met, the stage ended

Each pass's own timing after its repair read +0.15 ns setup and +0.05 ns hold. The next
extraction took back 0.20 ns after pass 1, which had rerouted 568 nets, and 0.04 ns after
pass 2 (73 nets). With run r14's margin of 0.05 ns, passes 2 to 5 had read -0.654,
-0.001, -0.046 and +0.010 ns.

Worst paths at the stage's end, from pass 4's extraction at the slow corner:

.. code-block:: text

   +0.126  u_solver/u_array/g_element[0].u_rotator  p2_ar[4][8]        -> p2_decision[5]
   +0.138  u_solver/u_array/g_element[1].u_rotator  p2_ar[5][11]       -> p2_decision[5]
   +0.151  u_equalizer/u_filter/u_mult              negative_i[2]      -> carry_i[20]

Project checks
--------------

The clock report reads the clock-tree database with wires estimated from placement:

.. code-block:: text

   INSERTION slow registers 13723 min 3.420 mean 3.662 max 4.085 ns
   PORT_SKEW slow registers 469 worst -0.181 ns at u_throughbus/stage_east_q[7]
   SRAM_LEAD slow 1.148 to 1.175 ns over the ten macros
   INSERTION fast registers 13723 min 1.610 mean 1.865 max 2.049 ns
   PORT_SKEW fast registers 469 worst -0.240 ns at u_throughbus/stage_east_q[7]
   SRAM_LEAD fast 0.346 to 0.370 ns over the ten macros

The netlist tests ran on the final netlist:

.. code-block:: text

   scan shift   PASS: 13809 scan flops shifted through 8 chains
                (1,961 flops in chains 0 to 2, 1,960 in chains 3 to 6, 86 in chain 7)
                with one link cut: FAIL: 3 scan faults
   four-state   PASS: burst_ready 1, sym_valid 0, csr_ack 0, no unknown in 631 samples
                clk reset synchronizer bypassed: FAIL: 461 of 631 samples unknown
   sum bits     bits 33 to 31 proved constant; the same proof on bit 30 fails

Hand-off views
--------------

The views were built from this run's final database by the commands of ``make views``,
run by hand side by side, because the target as committed at 6935144 passed the view's
name to ``mkdir`` rather than to ``openroad``. 033ee95 fixes the target. Each extraction
and each timing model ran in a session of its own. What was read in them:

- LEF: the outline is 2,824.96 x 1,767.46 um. The burst input and the through-bus entry
  are on the west edge on Metal3 (``burst_*`` at y = 435.4 to 479.3 um, ``cc_in_*`` at
  y = 191.8 to 299.6 um), the symbol output and the through-bus exit on the east edge on
  Metal3 (``sym_*`` at y = 448.0 to 476.8 um, ``cc_out_*`` at y = 60.0 to 167.7 um), and
  the register port, clocks, resets and test pins on the south edge on Metal2
  (x = 1,152.4 to 1,469.4 um). The north edge has no pins, as the floorplan sets. ``VDD``
  and ``VSS`` are 39 TopMetal1 shapes each (37 straps and the two ring sides), from
  y = 6.18 to 1,762.86 um. One obstruction on each of Metal1 to Metal5 and TopMetal1
  covers the block from y = 0 to 1,762.86 um, and so overlaps the signal pins, as the
  abstract writer draws them. Nothing is drawn on TopMetal2.
- Liberty, one port of each interface (constraints in ns at the block's pins, clock-to-
  output at the lightest load of the table):

  .. code-block:: text

                        slow     typ      fast
     clk tree path      2.145 to 3.715   1.414 to 2.415   1.006 to 1.697
     burst_i[0]  setup  -1.451   -1.046   -0.837   hold 1.732  1.213  0.940
     burst_ready c-to-o  3.841    2.461    1.720
     sym_q[0]    c-to-o  4.192    2.687    1.872
     sym_ready   setup   0.207   -0.019   -0.187   hold 2.055  1.341  0.978
     cc_in_data[0] setup -2.208  -1.447   -1.057   hold 2.334  1.524  1.094
     cc_out_data[0] c-to-o 4.015  2.657    1.929
     csr_req     setup  -0.056   -0.053   -0.061   hold 0.165  0.119  0.098
     csr_rdata[0] c-to-o  1.131   0.714    0.483

  Every arc runs from the block's clock pin, so it holds the block's insertion delay
  (``clk`` 3.662 ns at the mean at the slow corner, by the clock report). Against the
  block's own timing at the slow corner: ``sym_q[0]`` leaves 4.192 - 3.662 = 0.53 ns after
  the mean clock edge, inside its 4.23 ns, and ``burst_i[0]`` must arrive 1.451 ns after the
  pin's next edge, that is 7.35 + 1.451 - 3.662 = 5.14 ns after the mean edge, against the
  3.3 ns that the budget gives the outside. The hold arcs show why the chip must clock its
  port registers at the block's mean arrival and not at the pin: measured from the pin, an
  input must be held 1.7 to 2.4 ns at the slow corner.
- The output pins' capacitance in the models is the block's own wire to its port
  register, up to 0.58 pF on ``cc_out_data[0]``. The inputs load the chip with 6 fF
  (``cc_in_data[0]``) to 73 fF (``burst_i[0]``) at the slow corner.

Sign-off
--------

``make signoff SIGNOFF_FLAGS="--record -j 12"`` at 6935144:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   lock         (no lock folder beside this checkout, so nothing was compared)
   PASS  rebuilt      1 of 1 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        13 of 13 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  antenna      1 of 1 items passed
   PASS  placement    3 of 3 items passed
   PASS  crossings    7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       7 of 7 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  corners      12 of 12 items passed
   PASS  power        4 of 4 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          23 of 23 items passed
   PASS  rtl          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed

The rtl check now passes on the final netlist, which closes the second open item of run
r12. The lock check has nothing to compare in a checkout under ``/var/cache``, so the lock
was compared separately with ``signoff lock`` in the project's own checkout, which gave
LOCK PASS. The static drop read 0.21% on ``VDD`` and 0.20% on ``VSS``.

The run ended 44 minutes after its start:

.. code-block:: text

   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS beq: 29 passed; not applicable: lock, frozen, levels, faults, record

Its recorded figures (runs/signoff.csv): setup slack +0.126 ns, hold slack +0.052 ns,
119,696 cells synthesized, 2.223 mm2 of cell area, 7.16 m of wire and 128.6 mW at the
typical corner in the sustained workload. The bench figures are those of run r12.

Not run
-------

The release run (``--release`` against this record) and the kit's extra DRC rules, which are left out as at a release of over
10,000 cells. The routed picture (runs/routed.png) was made from this run's final report
image by the command of ``make routed-picture``.
