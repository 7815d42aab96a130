r11 and r12: closing rounds on r09's database
=============================================

Run r09 left setup at -0.024 ns at one endpoint, 24 pins over the slew limit and 73 over
the capacitance limit at the slow corner, and one antenna net. Both repair rounds after
routing had found the capacitance misses on their extraction, but ``repair_design``
judged its remedies on new nets that have no extracted parasitics in the round's session,
and left them. Run r10 showed the same fault in the other direction: repeaters on every
net over 1 mm, sized on those unextracted nets, took the worst slack to -4.15 ns.

The closing round (``flow/eco_close.tcl``, cc9fa13) therefore adds no repeaters. Against
a fresh extraction of the second repair round's result it gives each driver over a
capacitance limit, or driving a pin over the slew limit, the smallest size of its own
cell whose limit covers 1.3 times the extracted load, and one size up a pass for a slew
miss. An SRAM output over its 64 fF limit gets a ``buf_8`` beside it, whose short new net
is then the only wire that the round does not see. Setup is repaired by sizing alone,
and each gate pin still over the antenna ratio gets a diode placed beside its cell. Every
other net keeps its extracted wire, so the round's own figures stay close to the
sign-off's.

Both runs are copies of r09's build, with r09's ``5_route.odb`` copied to the second
round's new output name ``5_8_eco2.odb``; every earlier stage has the same input content.

r11: one closing round
----------------------

``make finish`` at cc9fa13, 8 threads. The round's own report:

.. code-block:: text

   eco close: before
   worst slack max -0.02
   tns max -0.02
   max slew: 24 pins, worst u_buffer/u_channel_2/u_bank_even/din_q[34]$_DFF_P_/D 2.81 ns
   max capacitance: 74 pins, worst output15554/X 0.77 pF against 0.60
   eco close: 1 gate pins over the antenna ratio
   eco close: pass 0, 74 drivers over a slew or capacitance limit: 53 resized, 21 buffered
   eco close: pass 1, 17 drivers over a slew or capacitance limit: 0 resized, 0 buffered
   [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 1 hold buffers.
   eco close: after timing repair
   worst slack max 0.08
   tns max 0.00
   eco close: 1 diodes placed beside gates over the antenna ratio
   eco close: 167 nets routed again
   detailed route: 3807, 245, 222, 0 violations
   [INFO ANT-0002] Found 3 net violations.
   [INFO GRT-0015] Inserted 14 diodes.
   detailed route: 355, 17, 9, 0 violations
   [INFO ANT-0002] Found 0 net violations.
   Total wire length = 7225188 um, Total number of vias = 909547

The 17 drivers of pass 1 are the store SRAM outputs that pass 0 had buffered: their old
nets keep the old extraction in the session. The round took 58 minutes, extraction
included, and the final stage 16 minutes. The flow's final report reads a worst slack of
+0.22 ns, no slew or capacitance pin over its limit, and 30 fanout pins over 8, which
count antenna diodes as loads.

``make signoff SIGNOFF_FLAGS="--record -j 12"`` then ran with r09's pending list:

.. code-block:: text

   FAIL  antenna      1 of 2 items passed
         fail pending/nets: nothing fails under the pending row beq:antenna:nets: remove the row
   FAIL  electrical   17 of 20 items passed
         fail pending/slew/*: nothing fails under the pending row beq:electrical:slew/*: remove the row
         fail capacitance/func/slow_1p08V_125C: 2 pins over; worst output15573/X 650.1 fF
         (at most 600), u_buffer/u_channel_2/wire32008/X 310.5 fF (at most 300)
         (the same in mode shift; the typical and fast corners pass)
   FAIL  slack        39 of 40 items passed
         fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row
         beq:slack:setup/func/slow_1p08V_125C: remove the row
   PASS  routing      6 of 6 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed, 2930 s
   SIGNOFF FAIL beq (not signed off): 24 passed; failed: antenna, slack, electrical;
   open: size, rtl; not applicable: lock, frozen, levels, faults, record

Its figures, against r09's:

.. list-table::
   :header-rows: 1

   * - figure
     - r09
     - r11
   * - setup slack, slow corner (ns)
     - -0.024
     - +0.083
   * - hold slack (ns)
     - +0.048
     - +0.047
   * - slew pins over, slow corner
     - 24
     - 0
   * - capacitance pins over, slow, typical, fast
     - 73, 33, 13
     - 2, 0, 0
   * - antenna nets
     - 1
     - 0
   * - cell area (um\ :sup:`2`)
     - 2,222,630
     - 2,223,390
   * - power (mW)
     - 129.898
     - 129.932
   * - wire length (m)
     - 7.219
     - 7.225

Setup, slew and the antenna net are met, and three pending rows failed because nothing
was left under them. The two capacitance pins were not over their limits in the round's
extraction. Both nets were left as they were, and their neighbours were routed again, so
the likely cause is coupling to rerouted nets; this was not traced net by net.

r12: a second closing round
---------------------------

Commit c465745 runs the same script a second time, on the first round's result. Its
extraction agrees with the sign-off's on both pins:

.. code-block:: text

   eco close: before
   worst slack max 0.08
   output15573/X                           0.60    0.65   -0.05 (VIOLATED)
   u_buffer/u_channel_2/wire32008/X        0.30    0.31   -0.01 (VIOLATED)
   eco close: 0 gate pins over the antenna ratio
   eco close: pass 0, 2 drivers over a slew or capacitance limit: 2 resized, 0 buffered
   [INFO RSZ-0032] Inserted 2 hold buffers.
   eco close: 8 nets routed again
   detailed route: 145, 145, 0 violations
   Total wire length = 7225199 um, Total number of vias = 909554

The round took 38 minutes. ``make signoff SIGNOFF_FLAGS="--record -j 12"`` at 524dbfe, whose
pending list keeps only the cell count and the comparison with the RTL:

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  corners      12 of 12 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   OPEN  size         1 of 2 items passed       96133 cells (at most 96000)
   OPEN  rtl          5 of 6 items passed       6 of 13914 registers differ
   SIGNOFF OPEN beq (not signed off): 27 passed; open: size, rtl; not applicable: lock,
   frozen, levels, faults, record

Setup slack is +0.083 ns and hold slack +0.052 ns. Every other check passed as in r09, with
the same clock report, scan shift, four-state run and static drop (0.19% and 0.21%). Its
figures are committed as runs/signoff.csv, and runs/routed.png is this layout.

Not run, or not checked
-----------------------

- Neither round has been part of a build from a clean checkout; both ran on a copy of
  r09's build, whose stages up to the second repair round have the same input content.
- The round sizes only pins over their limits. A pin close to its limit can cross it once
  its neighbours are routed again, as two did in r11; a margin was not tried.
- The buffer beside each store SRAM output is timed in the round with the old wire still
  on the SRAM pin and no wire on the buffer; the sign-off's extraction judges both.
