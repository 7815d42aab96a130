Run r23: release 1.2
====================

Run r23 is the build meant for release 1.2. It reached the end of the flow and wrote
every view, with setup and hold met after seven closing passes, but its burst and symbol
pins stand about 44 um lower than release 1.1's, so it is no drop-in and was not
released. Release 1.1 (commit 0321880, run r18) stays the current release, and views/
keeps its views.

Build
-----

The build ran in a second checkout of the project (``git worktree``, beside the project's
own, with the locked limits beside it) and ``build`` a link to an emptied folder under
``/var/cache``, at ``NUM_CORES=12``, with ``make -j3 NUM_CORES=12 views``. It started at
39c7a48. Two stage inputs changed while it ran, each before make had keyed the stage that
reads it, and the checkout was moved to the commit that carries the change:

- flow/cts_post.tcl (e991e62, the re-tap that r22's trial of the tree stage led to),
  before the clock tree stage was keyed;
- flow/grt_layers.tcl and flow/route.mk (2bf8121, the global routing reserve), after a
  first global routing run with the mouth regions of 13a20c6 had been stopped by hand;
  make then began the stage again from the clock tree's database.

Each stage was therefore built once from the inputs of 2bf8121, and the commits after it
change no stage input (clock report, documents and runs/). The first attempt at global
routing is the only work of the build that was thrown away.

Slack by stage
--------------

Worst setup slack at the slow corner, each figure from the stage's own timing.

.. list-table::
   :header-rows: 1

   * - stage
     - wires
     - r23
     - r18 (release 1.1)
   * - placement, after the setup repair
     - placement estimate
     - -0.17 ns (TNS -1.06)
     - -0.06 ns (TNS -0.18)
   * - clock tree, after its repair
     - placement estimate
     - -0.196 ns (TNS -3.6) in the stage's log, 1,311 hold buffers
     - +0.005 ns, 995 hold buffers
   * - global route, end of the stage
     - global-route estimate
     - -0.53 ns (TNS -1.01), 320 hold buffers, no overflow
     - -0.10 ns (TNS -0.71)
   * - first extraction (repair round after routing, before it)
     - extracted
     - -0.96 ns (TNS -2.13), hold -0.39 ns
     - -0.27 ns (TNS -0.83), hold -0.18 ns
   * - closing pass 1, before it
     - extracted
     - +0.070 ns (TNS 0), hold -0.160 ns
     - -0.903 ns (TNS -10.09), hold +0.016 ns
   * - closing stage, last pass
     - extracted
     - +0.129 ns, hold +0.050 ns (pass 7)
     - +0.097 ns, hold +0.046 ns (pass 3)

The repair round after routing buffered 15 clock pins for slew, ``repair_design``
inserted 39 buffers in 60 nets (11 slew, 17 fanout and 32 capacitance violations, most of
the fanout ones antenna diodes from global routing), 10 long nets were buffered at their
drivers, the hold repair inserted 407 hold buffers, and 1,012 nets were routed again. With
the delay cells barred from its ``repair_design``, the next extraction read +0.070 ns,
where r18's read -0.903 ns through a delay cell used as a fanout buffer.

Closing passes
--------------

Figures at the start of each pass, from a fresh extraction at the slow and fast corners
(``5_close_passes.txt``):

.. code-block:: text

   pass 1: setup 0.070 ns, tns 0.000 ns, hold -0.160 ns, slew pins over 90%: 32,
           capacitance pins over 90%: 59, antenna pins: 56
   pass 2: setup 0.078 ns, tns 0.000 ns, hold 0.046 ns, slew pins over 90%: 7,
           capacitance pins over 90%: 7, antenna pins: 4
   pass 3: setup 0.085 ns, tns 0.000 ns, hold 0.045 ns, slew pins over 90%: 2,
           capacitance pins over 90%: 1, antenna pins: 1
   pass 4: setup 0.089 ns, tns 0.000 ns, hold 0.044 ns, slew pins over 90%: 2,
           capacitance pins over 90%: 2, antenna pins: 1
   pass 5: setup 0.129 ns, tns 0.000 ns, hold 0.050 ns, slew pins over 90%: 2,
           capacitance pins over 90%: 1, antenna pins: 0
   pass 6: setup 0.145 ns, tns 0.000 ns, hold 0.050 ns, slew pins over 90%: 0,
           capacitance pins over 90%: 1, antenna pins: 2
   pass 7: setup 0.129 ns, tns 0.000 ns, hold 0.050 ns, slew pins over 90%: 0,
           capacitance pins over 90%: 0, antenna pins: 0

The stage then allowed five passes, and the fifth stopped the build (``eco close: margins
unmet after 5 passes``). The Makefile now allows seven (c279d3f), which is not a stage
input, so make took up the stage again at pass 5 with passes 1 to 4 kept, and pass 7 met
every margin.

From the second pass on, the only figures left were a few pins near a slew or capacitance
limit and one gate pin over the antenna ratio in each pass, each on a net that the pass
before had routed again (the hold buffers in front of buffer channel 1's even bank, the
bank input register ``din_q[35]``).

Clock tree
----------

The re-tap of e991e62 on this placement (``4_1_cts.log``):

.. code-block:: text

   gated subtrees: level 0, 1 trees, 1044 groups moved, 873 buffers removed
   gated subtrees: free registers at 3.716 ns (slow), the target of the gated levels
   gated subtrees: level 0 gates again, 24 groups moved, 13 buffers removed
   gated subtrees: level 1, 59 trees, 146 groups moved, 23 buffers removed
   gated subtrees: level 2, 79 trees, 0 groups moved, 0 buffers removed
   gated subtrees: 1615 free registers, mean 3.710 ns (slow)
   gated subtrees: 138 gates, 12112 registers behind them, every gate within 0.15 ns of the free mean

``make clock-report`` on the tree stage's database (placement estimates, sign-off
constraints), against r18's tree stage:

.. list-table::
   :header-rows: 1

   * - figure
     - r23
     - r18
   * - mean register arrival, slow / typical / fast
     - 3.656 / 2.486 / 1.826 ns
     - 3.662 / - / 1.868 ns
   * - range, slow
     - 3.416 to 3.895 ns
     - 3.415 to 4.156 ns
   * - worst port register from the mean, slow / typical / fast
     - -0.089 / +0.105 / +0.148 ns
     - +0.494 / - / +0.297 ns
   * - worst clock gate enable, setup slow / hold fast
     - +0.330 / +0.178 ns
     - not reported

Port registers by group at the fast corner, where the spread is largest: burst input
+0.144 ns, ``burst_ready`` +0.103, symbol output +0.042, ``sym_ready`` +0.042, through-bus
west +0.148 and east +0.067 ns. The spread at the ports was 0.494 ns in r18's tree stage and
0.457 ns in its sign-off.

Global routing
--------------

With 0.35 of Metal3 and 0.05 of Metal4 and Metal5 held back, global routing ended without
overflow after nine extra iterations (r22's trial at 0.40 and 0.10: 14 gcells over):

.. code-block:: text

   Metal2          373745        198863           53.21%             0 /  0 /  0
   Metal3          841900        397239           47.18%             0 /  0 /  0
   Metal4         1012923        147075           14.52%             0 /  0 /  0
   Metal5         1090927        234970           21.54%             0 /  0 /  0
   Total          3319495        978147           29.47%             0 /  0 /  0

Detailed routing ended with no violations after the seventh iteration, in 25 minutes
(r18: 18 minutes).

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - r23
     - r18
   * - synthesis
     - 2 min 12 s
     - 1 min 46 s
   * - floorplan and global placement
     - 6 min 21 s
     - 6 min 7 s
   * - resizing, detailed placement, repair
     - 25 min 6 s
     - 15 min 9 s
   * - clock tree
     - 13 min 25 s
     - 4 min 17 s
   * - global route (the second run)
     - 15 min 29 s
     - 12 min 26 s
   * - detailed route, fill cells
     - 25 min 34 s
     - 17 min 47 s
   * - repair round after routing, with its two extractions
     - 14 min 36 s
     - 11 min 8 s
   * - closing passes, each with its two extractions
     - 29, 21, 21 and 24 min for passes 1 to 4, about 23 min each for 5 and 6, 4 min for 7
     - 17 min 52 s, 16 min 54 s, 3 min 26 s

Found and not repaired
----------------------

The re-tap's repeaters (flow/cts_post.tcl, ``::beq_build_trunk``) give each new instance
and the net it drives the same name, such as ``port_clock_gate_326_trunk_3``. The SPEF
writer names the internal nodes of that net ``port_clock_gate_326_trunk_3:8``, which the
reader takes for pin ``8`` of the instance of that name:

.. code-block:: text

   [WARNING STA-1652] .../5_6_close6_slow.spef line 818402, pin port_clock_gate_326_trunk_3:8 not found.
   [WARNING STA-1652] message limit (1000) reached. This message will no longer print.

The parasitics of those trunk nets are then read in part, so the closing passes time the
clock through them with incomplete wires. Naming the nets apart from their buffers is a
change to the tree stage and was left to the next build.

The same names break the final netlist for Yosys, which refuses an instance whose name a
net already holds:

.. code-block:: text

   ERROR: Cannot add cell `\port_clock_east_0_0' because a signal with the same name was
   already created at .../layout/final.v:64244.7-64244.26!

flow/cts_post.tcl now names each new net after its buffer with ``_clk`` appended
(2daf2fb); no build has used it yet.

Drop-in
-------

``python3 scripts/dropin_check.py --views-only`` on this build's views: 88 findings, every
``burst_*`` and ``sym_*`` pin 44.52 um lower than in release 1.1 (``burst_carrier[0]`` centred at
394.38 um against 438.90 um, for example). flow/pins.tcl gave those groups a band (330 to
480 um) and left the height to ``place_pins``, which follows the connected cells. Release
1.2 seats the port registers at the edges, and the groups moved with them. The outline,
the through-bus and south pins, the clock pin loads (``clk`` 0.168 pF typical against
0.191 pF) and the budgets pass. The burst and symbol pins are now placed by the floorplan
script at release 1.1's heights (a4ed860); on this build's synthesis the pin-placement
database then holds all 447 signal pins exactly where 1.1's abstract has them.

``make clock-report-final`` against the views' extraction, with the trunk nets read in part
as above:

.. list-table::
   :header-rows: 1

   * - figure
     - r23
     - release 1.1 (r18)
   * - mean register arrival, slow / typical / fast
     - 3.350 / 2.125 / 1.449 ns
     - 3.469 / 2.239 / 1.564 ns
   * - worst port register from the mean, slow / fast
     - -0.479 / -0.189 ns (``u_ingest/head_q[0]``)
     - +0.457 / +0.208 ns
   * - worst clock gate enable, setup slow / hold fast
     - +0.237 / +0.306 ns
     - not reported

Every mean lies 0.114 to 0.119 ns before 1.1's, outside the drop-in's 0.10 ns, and the
burst input registers, whose tap is fed over the renamed trunk, are the earliest. The tree
stage's estimate had put the slow mean at 3.656 ns. How much of the 0.306 ns between the
two comes from the trunk nets read without their wires, and how much from the estimate
itself (0.19 ns in r18), is not known until the next build reads them whole.

Sign-off
--------

With the views of this build committed (06375a8, reverted at 9d2950c), ``make
power-sources`` and then ``signoff run signoff/beq.toml --record -j 12`` ran directly in
the build's checkout, without ``make signoff``, whose drop-in prerequisite would have
stopped on the moved pins. The run took 17 minutes and ended ``SIGNOFF FAIL``; its
figures (runs/signoff.csv of that checkout) were not committed, so the record of
release 1.1 stands.

.. code-block:: text

   SIGNOFF FAIL beq (not signed off): 20 passed; failed: gatesim, equiv, rtl, structure,
   crossings, power, ir, parasitics, clocks, electrical

- gatesim, equiv, rtl, structure, crossings, power and ir could not run, because Yosys
  refused the final netlist (``port_clock_east_0_0``, above). The power on the workload is
  therefore not measured, and neither is the static drop.
- parasitics: 345 of 117,027 loaded nets with no or partial parasitics at each corner,
  every one named in the report a re-tap trunk net (``port_clock_gate_397_trunk_1`` and
  others), the same naming fault.
- clocks: clock slew of 318.95 ps (limit 150 ps, typical corner) at
  ``u_ingest/half_q[18]``, 6 of 13,813 clock pins over, in both modes. Read against trunk
  nets without their wires; not analysed further.
- electrical: ``clkbuf_0_u_buffer/select_clk`` drives 16 loads (limit 8) in both modes at
  every corner. The tree stage's own database was not read for this net, and how the
  re-tap or a later step reached 16 is not yet known.
- Passed: rebuilt, lock (3 of 3), design, bench (13 of 13), size (91,916 cells against
  192,000), coverage, placement, mutants, antenna, grid, macros, slack (39 of 39, the
  sign-off's own timing), corners, constrained, exceptions, sdc, routing (6 of 6), LVS
  (10 of 10), DRC (3 of 3, main deck) and goals.

Not run: the project's scan shift, four-state and sum-bit scripts on this netlist,
``make power-table``, ``make throughbus-report``, the chip-level trial on these views and
the ``--release`` run.
