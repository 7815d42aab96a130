Run r24: release 1.2
====================

Run r24 is the second build for release 1.2. It reached the end of the flow with setup and
hold met after four closing passes, at 92.851 mW on the sustained workload (release 1.1:
130.1 mW), and a sign-off run on it passed every check but the views' comparison, one
clock pin at 151.6 ps of slew against 150 ps, and one Metal2 spacing marker. It is no
drop-in: its mean ``clk`` arrival is 0.146 ns after release 1.1's at the slow corner, and
its ``reg_clk`` pin load is above 1.1's. It was not released. Release 1.1 (commit 0321880,
run r18) stays the current release, and views/ keeps its views.

Build
-----

The build ran in the project's own checkout, with ``build`` a link to an emptied folder
under ``/var/cache`` and the locked limits and bench beside it, at ``NUM_CORES=12``, with
``make -j3 NUM_CORES=12 views``. A first start at 5854c75 was stopped in global placement
to add the clock fanout step, and the folder was emptied again. The build then started at
f631db3. The tree stage stopped twice at its own check, and each time make was started
again in the same folder, which kept synthesis, floorplan and placement, whose inputs had
not changed:

- On the 3.81 ns aim (7c92519), FLW-0943: ``u_equalizer/u_output/u_spare_gate`` kept its
  registers 0.152 ns before the free mean (3.799 ns) through every re-tap pass.
- With a buffer in front of each gate more than 0.10 ns early (e3cf8b7), FLW-0943 again:
  the buffer in front of ``u_solver/u_clock_gate`` moved the gates below it too, and a
  back-substitution estimate gate ended 0.190 ns late.
- With that buffer only in front of gates that have no gate below them (426a612), the
  stage passed.

The repair round and the closing stage were keyed from the inputs of 64c5799. Each stage
was therefore built once from the inputs of 64c5799, apart from the two stopped attempts
at the tree stage, and the commits after it change no stage input.

Findings on run r23 behind this build
-------------------------------------

Each was read on r23's databases (``/var/cache`` build of r23, not committed).

- The fanout of 16 on ``clkbuf_0_u_buffer/select_clk`` comes from the tree builder itself:
  its H-tree for the 64 registers of ``u_buffer/select_clk`` (110 x 60 um) had path depth
  2, the root buffer driving the 16 level-4 buffers (``4_1_cts.log``, CTS-0098). The tree
  stage now splits every clock net over 8 loads into compact groups of at most 8 before
  the re-tap (flow/clock_fanout.tcl) and stops if one is left after it. On r23's tree
  database the step found that one net and left it with 2 loads.
- The clock slew of 319 ps at ``u_ingest/half_q[18]`` came from the fifth closing pass,
  which sized that scan flop from ``sg13g2_sdfrbpq_1`` to ``sg13g2_sdfrbpq_2`` (one site
  wider). With every other cell held, the placer found no room near it and moved it
  331.8 um south, 325 um of clock wire from its leaf buffer. Each of r23's first five
  passes moved a scan flop 317 to 335 um in this way (``u_ingest/wr_data[42]`` 335.2 um in
  pass 1). The closing passes now buffer a register's output instead of sizing it.
- With the 345 trunk nets renamed apart from their buffers in a copy of r23's final
  database, the three extractions of the views and ``scripts/clock_report.tcl`` gave:

  .. list-table::
     :header-rows: 1

     * - figure
       - r23, trunk nets whole
       - r23, trunk nets in part
       - release 1.1 (r18)
     * - mean register arrival, slow / typical / fast
       - 3.416 / 2.168 / 1.479 ns
       - 3.350 / 2.125 / 1.449 ns
       - 3.469 / 2.239 / 1.564 ns
     * - worst port register from the mean, slow / typical / fast
       - -0.203 / -0.119 / -0.062 ns
       - -0.479 / -0.299 / -0.189 ns
       - +0.457 / +0.285 / +0.208 ns

  The means were 0.053, 0.071 and 0.085 ns before 1.1's, inside the drop-in's 0.10 ns
  but near it at the fast corner, so the tree's aim moved from 3.72 to 3.81 ns.
- ``signoff run signoff/beq.toml --only power`` on that renamed copy (a partial run, not a
  sign-off) gave 94.545 mW on the sustained workload at the typical corner: clock 31.71,
  sequential 33.54, combinational 29.14, macros 0.16 and leakage 0.03 mW (release 1.0's
  split: 53.2, 44.9, 30.4, 0.16 and 0.03).

Placement of new cells after routing
------------------------------------

The repair round and the closing passes hold every cell that they did not add or size.
In r23 the placer moved new hold and drive buffers up to 290 um (repair round) and 325 um
(closing pass 1) from where the repair put them, in the full rows below the SRAMs and at
the ``u_ingest`` registers. Two trials on r23's databases freed the logic cells in the
25 um squares around each new or sized cell (registers, tie cells, macros and clock cells
held):

.. list-table::
   :header-rows: 1

   * - trial
     - new cells moved
     - logic cells moved over 20 um
     - nets routed again
     - next extraction
   * - repair round from r23's routed database
     - all within 20 um (r23: up to 290 um)
     - 206, up to 59 um
     - 3,212 (r23: 1,012)
     - setup -0.289 ns, hold -0.026 ns, 50 slew, 54 capacitance and 96 antenna pins (r23:
       +0.070 ns, -0.160 ns, 32, 59 and 56)
   * - closing pass 1 from r23's repair round
     - up to 32 um (r23: up to 325 um)
     - 243, up to 131 um
     - 1,235 (r23: 368)
     - setup -0.099 ns, hold +0.027 ns, 38 slew, 6 capacitance and 10 antenna pins (r23's
       pass 2: +0.078 ns, +0.046 ns, 7, 7 and 4)

Both read worse setup and more pins near a limit, so neither went into the flow; both
scripts now report every cell that the placer moves more than 20 um.

Slack by stage
--------------

Worst setup slack at the slow corner, each figure from the stage's own timing.

.. list-table::
   :header-rows: 1

   * - stage
     - wires
     - r24
     - r23
   * - placement, after the setup repair
     - placement estimate
     - -0.287 ns
     - -0.17 ns (TNS -1.06)
   * - clock tree, after its repair
     - placement estimate
     - 0.000 ns, 1,117 hold buffers
     - -0.196 ns, 1,311 hold buffers
   * - global route, end of the stage
     - global-route estimate
     - -0.56 ns, 411 hold buffers, no overflow
     - -0.53 ns, 320 hold buffers, no overflow
   * - first extraction (repair round after routing, before it)
     - extracted
     - -0.33 ns, hold -0.14 ns
     - -0.96 ns, hold -0.39 ns
   * - closing pass 1, before it
     - extracted
     - +0.003 ns, hold -0.082 ns
     - +0.070 ns, hold -0.160 ns
   * - closing stage, last pass
     - extracted
     - +0.037 ns, hold +0.050 ns (pass 4)
     - +0.129 ns, hold +0.050 ns (pass 7)

The repair round after routing buffered 11 clock pins for slew and 21 long nets at their
drivers, inserted 69 hold buffers (r23: 407) and routed 309 nets again. The placer moved 30
cells more than 20 um, the farthest a repair buffer by 163.3 um.

Closing passes
--------------

Figures at the start of each pass (``5_close_passes.txt``):

.. code-block:: text

   pass 1: setup 0.003 ns, tns 0.000 ns, hold -0.082 ns, slew pins over 90%: 27,
           capacitance pins over 90%: 53, antenna pins: 44
   pass 2: setup -0.001 ns, tns -0.001 ns, hold -0.007 ns, slew pins over 90%: 1,
           capacitance pins over 90%: 7, antenna pins: 6
   pass 3: setup 0.032 ns, tns 0.000 ns, hold 0.048 ns, slew pins over 90%: 5,
           capacitance pins over 90%: 1, antenna pins: 0
   pass 4: setup 0.037 ns, tns 0.000 ns, hold 0.050 ns, slew pins over 90%: 0,
           capacitance pins over 90%: 0, antenna pins: 0

Pass 1 sized 16 drivers and buffered 46 (registers among them, which are no longer sized),
and the placer moved 20 cells more than 20 um; pass 2 sized 3 and buffered 5 (7 cells moved
over 20 um), pass 3 sized 1 and buffered 1 (1 cell). Four passes against r23's seven.

Clock tree
----------

The tree stage's log (``4_1_cts.log``):

.. code-block:: text

   clock fanout: clknet_0_u_buffer\/select_clk had 16 loads, now 2
   gated subtrees: level 0, 1 trees, 961 groups moved, 676 buffers removed
   gated subtrees: free registers at 3.799 ns (slow), the target of the gated levels
   gated subtrees: level 0 gates again, 16 groups moved, 4 buffers removed
   gated subtrees: level 1, 59 trees, 142 groups moved, 25 buffers removed
   gated subtrees: level 2, 79 trees, 0 groups moved, 0 buffers removed
   gated subtrees: 1615 free registers, mean 3.799 ns (slow)
   gated subtrees: u_solver/u_clock_gate/u_cell registers at 3.664 ns, -0.136 ns from the free mean
   gated subtrees: 138 gates, 12112 registers behind them, every gate within 0.15 ns of the free mean

Eight gates got a buffer in front of their clock pin, from 0.100 to 0.195 ns early
(``u_solver/u_staging_gate`` 3.604 ns, ``u_equalizer/u_output/u_spare_gate`` 3.647 ns and
six more). The SRAM clock pins led the earliest SRAM input flop by 0.947 to 0.969 ns at the
slow corner. The port registers at the edges stood +0.010 to +0.076 ns (west) and -0.047 to
+0.001 ns (east) from the mean of 3.769 ns at the slow corner, and +0.071 to +0.124 ns and
+0.084 to +0.118 ns from 1.833 ns at the fast corner.

Final clock report
------------------

``make clock-report-final`` against the views' extraction (max RC slow, nominal typical,
min RC fast):

.. list-table::
   :header-rows: 1

   * - figure
     - r24
     - r23, trunk nets whole
     - release 1.1 (r18)
   * - mean register arrival, slow / typical / fast
     - 3.615 / 2.302 / 1.582 ns
     - 3.416 / 2.168 / 1.479 ns
     - 3.469 / 2.239 / 1.564 ns
   * - worst port register from the mean, slow / typical / fast
     - +0.160 / -0.094 / +0.066 ns
     - -0.203 / -0.119 / -0.062 ns
     - +0.457 / +0.285 / +0.208 ns
   * - SRAM clock lead over the mean, slow / fast
     - 0.514 to 0.745 / 0.171 to 0.337 ns
     - 0.646 to 0.855 / 0.220 to 0.372 ns
     - 0.929 to 0.970 / 0.507 to 0.544 ns
   * - worst gate enable, setup slow / hold fast
     - +0.465 / +0.255 ns
     - +0.281 / +0.358 ns
     - not reported

By port group at the slow corner: burst input -0.060 ns, ``burst_ready`` +0.001,
symbol output -0.156, ``sym_ready`` +0.160, through-bus west -0.022 and east -0.146 ns. Every
port register lies within 0.40 ns of the mean at every corner. The slow mean is 0.146 ns
after 1.1's: from the tree stage's mean over all registers (3.769 ns) to the final one this
build lost 0.154 ns, where r23 lost 0.240 ns and r18 0.193 ns, and the aim of 3.81 ns had
been set from r23's loss alone.

Drop-in
-------

``make dropin DROPIN_VIEWS=build/views``: ``DROPIN: 4 findings``.

.. code-block:: text

   DROPIN FAIL: reg_clk capacitance 0.1088 pF at the slow corner is above 1.1's 0.0968 pF
   DROPIN FAIL: reg_clk capacitance 0.1000 pF at the typical corner is above 1.1's 0.0892 pF
   DROPIN FAIL: reg_clk capacitance 0.0913 pF at the fast corner is above 1.1's 0.0819 pF
   DROPIN FAIL: clk mean arrival at the slow corner 3.615 ns is +0.146 ns from 1.1's 3.469 ns (limit 0.10 ns)

The outline, every pin, the ``clk`` load (0.1851 pF slow against 0.2076), the budgets and
the typical (+0.063 ns) and fast (+0.018 ns) means pass. The ``reg_clk`` root buffer stood
at (974.9, 310.0) um, about 700 um of wire from its pin at the south edge, where r23's
stood at (977.3, 64.3) um; the ``clk`` root stood 1.04 mm from its pin. The tree stage now
puts a buffer beside each clock pin (flow/cts_post.tcl), not yet built. On r24's placement
the changed tree stage placed ``port_buffer_clk`` and ``port_buffer_reg_clk`` at
(1384.8, 22.68) and (1383.84, 22.68) um, beside their pins.

Largest signal pin capacitance of each port group in the slow model, against release 1.1:

.. list-table::
   :header-rows: 1

   * - group
     - r24
     - release 1.1
   * - ``burst_*`` inputs
     - 26.1 fF (``burst_i[1]``)
     - 380.1 fF (``burst_i[13]``)
   * - ``burst_ready``
     - 13.1 fF
     - 34.8 fF
   * - ``sym_*`` outputs
     - 17.8 fF (``sym_i[3]``)
     - 452.1 fF (``sym_last``)
   * - ``sym_ready``
     - 8.0 fF
     - 8.4 fF
   * - ``cc_in_*``
     - 17.2 fF
     - 30.2 fF
   * - ``cc_out_*``
     - 13.0 fF
     - 12.0 fF
   * - ``csr_*``
     - 229.7 fF (``csr_rdata[28]``)
     - 163.1 fF (``csr_rdata[1]``)
   * - ``scan_*``
     - 20.4 fF
     - 118.1 fF
   * - ``rst_n``, ``reg_rst_n``, ``test_mode``
     - 196.8, 123.6 and 113.4 fF
     - 213.8, 123.4 and 135.2 fF

The burst and symbol groups, which the port registers beside their edges serve, are under
50 fF. The register port's read data and the reset and test inputs are not: no flow step
holds them to 50 fF yet.

Sign-off
--------

``make power-sources`` (unchanged from the committed feed points), then ``signoff run
signoff/beq.toml -j 12`` with its own output folder, run directly on this build without
``--record`` and without ``make signoff``, whose drop-in prerequisite fails on this build.
views/ still held release 1.1's views. The run took 24 minutes:

.. code-block:: text

   SIGNOFF FAIL beq (not signed off): 27 passed; failed: drc, clocks, rebuilt, record;
   not applicable: frozen, levels, faults

- rebuilt: views/ holds 1.1's models and constraints, which differ from this build's, as
  expected while the views are not committed.
- record: five figures differ from release 1.1's record, as a new release's do: power
  92.851 mW (130.09), cell area 2.0443 mm2 (2.2205), synthesized cells 114,465 (119,696),
  wire 7.063 m (7.225) and excepted endpoints 2,358 (2,312).
- clocks: 151.6 ps of clock slew at ``u_ingest/wr_data[43]`` (limit 150 ps, typical
  corner), 1 of 13,813 pins, in both modes. Its leaf buffer ``clkbuf_4_2__f_u_ingest/write_clk``
  stands at (301.4, 933.7) um in the tree stage's database already, 280 um south of four
  of its five registers (y 1,213 to 1,240 um) and 83 um north of the fifth: the rows round
  ``u_ingest``'s registers below the SRAMs are full, as the placement trials above found.
  The flow's own passes hold pins to 90% of the Liberty limits and do not read the
  sign-off's 150 ps clock slew limit.
- drc: one Metal2 space or notch marker (M2.b, 0.21 um) at (2093.28, 582.79) um; the
  router's own check (routing, 6 of 6) found none there.
- Passed: lock, design, bench (13 of 13; ``bench_solve_cycles`` 2,342, read latency 5,
  ``burst_ready`` low 0 cycles, 34.014 Msample/s, as in 1.1), size (91,916 cells), coverage,
  mutants (27 of 30 and 18 of 20 caught), structure, antenna, crossings (7 of 7),
  placement, equiv, gatesim (18 of 18), parasitics, electrical (19 of 19, fanout
  included), slack (39 of 39), corners, constrained, exceptions, sdc, rtl (7 of 7),
  routing (6 of 6), ir, power, LVS and goals.

Figures of the run: setup +0.037 ns (slow), hold +0.0002 ns (fast, shift mode; +0.0003 ns
in functional mode), where the last closing pass read +0.050 ns; static drop 0.166%
(``VSS``) and 0.151% (``VDD``) at the SRAM clock root buffer (1.1: 0.393% on ``VDD`` at
the first through-bus stage); port registers within 0.164, 0.094 and 0.090 ns of the
``clk`` mean at the slow, typical and fast corners.

Power on the sustained workload at the typical corner: 92.851 mW, against 130.1 mW in
release 1.1 (run r18), within the 100 mW set for release 1.2.

.. list-table::
   :header-rows: 1

   * - group
     - r24 (mW)
     - release 1.0, r16 (mW)
   * - clock
     - 30.49
     - 53.2
   * - sequential
     - 33.45
     - 44.9
   * - combinational
     - 28.75
     - 30.4
   * - macros
     - 0.16
     - 0.16
   * - leakage
     - 0.03
     - 0.03
   * - total
     - 92.85
     - 128.6

Release 1.1's record gives only its total, 130.1 mW.

``BEQ_SIGNOFF=<that run> sh scripts/power_measure.sh`` (the steps of ``make power-table``)
on that run's power report, by unit (mW):

.. code-block:: text

   unit                                           cells   sequential  combinational  macros  leakage  total mW      %
   Burst ingest and scheduler                       6536       2.890          0.247   0.000    0.002     3.137    3.4
   Burst buffer datapath                            6211       0.967          0.927   0.158    0.003     2.053    2.2
   QR array                                        59543      13.318         14.443   0.000    0.010    27.762   29.9
   Factor register file                             4271       1.106          0.258   0.000    0.002     1.364    1.5
   Back substitution                                9222       0.812          0.221   0.000    0.002     1.033    1.1
   Solver loader and control                        1473       0.570          0.278   0.000    0.000     0.848    0.9
   Equalizer                                       17973       9.824          9.127   0.000    0.003    18.950   20.4
   Control and store                                3749       0.517          0.017   0.003    0.001     0.537    0.6
   Through-bus                                       441       3.426          2.259   0.000    0.000     5.685    6.1
   Reset synchronizers and top level              487564       0.016          0.973   0.000    0.000     0.990    1.1
   Clock tree                                       4421                                       0.006    30.492   32.8
     clk                                             758                                       0.001    18.135   19.5

The table puts 18.1 mW on the tree of ``clk`` (758 cells) and 8.1 mW on the solver's array
clock (1,167 cells). The script's register table stopped short (``no quiet flop on the ungated clock to
take the clock-pin power from``), so the per-bank table of release 1.2 is not given here.
The routed layout is runs/r24_routed.png, written from the final report's image by the
command of ``make routed-picture``.

Not run on this build: ``--record`` and ``--release``, ``make signoff``'s scan shift,
four-state and sum-bit scripts on this netlist, ``make throughbus-report`` and the
chip-level trial on these views. The views were not committed.

Tree stage with a buffer beside each clock pin
----------------------------------------------

The changed tree stage ran once on this build's placement (a copy of its results, four
threads, the 3.81 ns aim still in place): both port buffers stood beside their pins, the
fanout step split ``select_clk`` as here, and the stage stopped at its gate check
(FLW-0943): ``u_solver/u_array_gate``'s registers stood 0.154 ns after the free mean
(3.800 ns), and ``u_scheduler/u_entry_gate``'s 0.145 ns after it. A gate late by more than
the bound has no remedy in the stage yet; the next build meets it on the 3.74 ns aim.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - r24
     - r23
   * - synthesis
     - 2 min 15 s
     - 2 min 12 s
   * - floorplan and global placement
     - 5 min 16 s
     - 6 min 21 s
   * - resizing, detailed placement, repair
     - about 23 min
     - 25 min 6 s
   * - clock tree (the passing attempt)
     - 15 min 13 s
     - 13 min 25 s
   * - global route
     - 16 min 51 s
     - 15 min 29 s
   * - detailed route, fill cells
     - 26 min 6 s
     - 25 min 34 s
   * - repair round after routing, with its two extractions
     - 15 min
     - 14 min 36 s
   * - closing passes, each with its two extractions
     - 31, 16, 16 and 4 min
     - 29, 21, 21, 24, 23, 23 and 4 min
   * - final report, views
     - 8 min 28 s, 5 min
     - 

Synthesis gave 114,475 cells and 2.655 mm2, as in r19 to r23. The shared ties: 1,652
``sg13g2_tiehi`` for 13,212 pins (13,169 before sharing) and 29 ``sg13g2_tielo`` for 227
pins (155), with 522 and 1,410 on SRAM pins kept apart.
