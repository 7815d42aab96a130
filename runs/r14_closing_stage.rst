Run r14: clean build of the closing stage's first version
=========================================================

Commit: 39dfbbd, a clean checkout, at ``NUM_CORES=12``. Command: ``make route``, then
``make -j3 signoff NUM_CORES=12 SIGNOFF_FLAGS="--release --record -j 12"`` on the same
build folder; no stage input changed between the two. Run r13 was the same build at the
same thread count (``make route`` at b89e9c5, whose stage inputs through routing are those
of 39dfbbd, then the sign-off target at 39dfbbd) on another machine. r13 stopped in its
fourth closing pass when that machine was shut down. Its figures through pass 3 are the
same as r14's to the last digit printed.

Result: the build stopped in the closing stage, as the stage is written to do, because the
fifth and last pass found setup slack of +0.010 ns against its target of 0.03 ns. Finish,
the project's netlist tests and ``signoff run`` did not run, so r14 has no sign-off verdict,
no runs/signoff.csv row, no views and no routed picture.

Stage times (r14)
-----------------

.. list-table::
   :header-rows: 1

   * - stage
     - elapsed
   * - synthesis
     - 2 min 21 s
   * - floorplan and global placement
     - 4 min
   * - resizing, detailed placement, repair
     - 8 min
   * - clock tree
     - 4 min 30 s
   * - global route
     - 10 min 21 s
   * - detailed route, fill cells
     - 17 min 29 s (no violations; the antenna check found 30 nets, 31 pins)
   * - repair round after routing (``make eco``), with its two extractions
     - 16 min
   * - closing passes 1 to 4, each with two extractions
     - 20, 21, 20 and 15 min
   * - closing pass 5 (measurement only)
     - 4 min

Repair round after routing
--------------------------

Before: setup -1.22 ns, TNS -21.33 ns, hold -0.11 ns. One clock pin was buffered for slew,
82 long nets on failing paths were buffered at their drivers, and 1,692 nets were routed
again.

Closing passes
--------------

Figures at the start of each pass, from a fresh extraction at the slow and fast corners
(reports/.../5_close_passes.txt), and what each pass then changed (its log):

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
     - 127 drivers resized, 44 buffered, 154 diodes, 519 nets routed again
   * - 2
     - -0.654
     - -1.367
     - 0.032
     - 24
     - 18
     - 14
     - 19 resized, 5 buffered, 14 diodes, 77 nets
   * - 3
     - -0.001
     - -0.001
     - 0.044
     - 0
     - 3
     - 5
     - 2 resized, 1 buffered, 5 diodes, 27 nets
   * - 4
     - -0.046
     - -0.053
     - 0.052
     - 0
     - 1
     - 0
     - 1 resized, setup repair by sizing, 12 nets
   * - 5
     - +0.010
     - 0.000
     - 0.052
     - 0
     - 0
     - 0
     - none: last pass, stage failed

Reading of the passes: slew, capacitance, hold and the antenna rule converge; setup does
not. Pass 4's own timing after its repair read +0.09 ns, and pass 5's extraction of the
result read +0.010 ns. The repair's margin of 0.05 ns over the target is smaller than the
0.08 ns that re-extraction takes back. The paths in pass 4 and 5 were the
filter multiplier (``u_equalizer/u_filter/u_mult/double_q[0]`` to ``carry_q[17]``, +0.010
ns in pass 5) and a rotation element's decision (``u_solver/u_array/g_element[1]``,
``p2_copy_ar[14]`` to ``p2_decision[5]``, -0.046 ns in pass 4, +0.018 ns in pass 5).
The next version of the stage needs a setup margin that covers that loss, and it should
be judged against this run's pass figures.

The 16 ``u_scheduler.time_q[3]`` registers
------------------------------------------

They are in the synthesized netlist (1_2_yosys.v) and are not clones from repair. Yosys
maps ``time_q`` to a memory of four words with one read port, so word 3 is built as 16
flops. The scheduler writes only words 0 to 2 and reads word 3 only when the solve slot is
3. This was read from the synthesized netlist of run r13; it was not
proved.

Not run
-------

Finish, GDS, feed points, clock report, scan shift, four-state reset run, sum proof at
the netlist, ``signoff run`` and the views, since the build stopped before them.
