r10: a third repair round on r09's database
===========================================

Run r09's sign-off left 24 pins over the slew limit and 73 over the capacitance limit at
the slow corner, one antenna net and one setup endpoint at -0.024 ns. Both repair rounds
after routing had found the capacitance misses on their extraction, and ``repair_design``
had left them: it judges its remedies on estimated wires, which read these nets lower.
Commit 3ce616e adds a third round, against a fresh extraction of the second round's
result, that also buffers every net over 1 mm (``repair_design -max_wire_length 1000``) and
gives each driver still over a limit the smallest size of its cell whose limit covers 1.3
times its extracted load, or a ``buf_8`` beside it where there is none.

This run is that round and the final stage on a copy of r09's build, as ``make finish
NUM_CORES=8`` in a clone of 3ce616e. r09's ``5_route.odb`` was copied to
``5_7_eco2.odb``, the second round's new output name. The stamps of the first two rounds
were set by hand to the keys of 3ce616e: its ``flow/eco.tcl`` runs those rounds as before,
since the new steps are switched on only for the third.

The round's extraction of r09's database
----------------------------------------

.. code-block:: text

   eco: before
   worst slack max -0.02
   worst slack min 0.05
   tns max -0.02
   max slew: 24 pins, worst u_buffer/u_channel_2/u_bank_even/din_q[34]$_DFF_P_/D 2.81 ns
   max capacitance: 74 pins

These agree with r09's sign-off (-0.024 ns; 24 and 73 pins), so the round starts from the
sign-off's view.

The round
---------

.. code-block:: text

   [WARNING RSZ-0065] max wire length less than 1471u increases wire delays.
   [INFO RSZ-0034] Found 6 slew violations.
   [INFO RSZ-0036] Found 69 capacitance violations.
   [INFO RSZ-0037] Found 528 long wires.
   [INFO RSZ-0038] Inserted 670 buffers in 576 nets.
   eco: 61 drivers over a slew or capacitance limit: 40 resized, 21 buffered
   eco: 0 long nets on failing paths buffered at their drivers
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0032] Inserted 7 hold buffers.
   eco: 1322 nets routed again
   detailed route: 9750, 1468, 1277, 5, 0 violations
   Total wire length = 7318213 um, Total number of vias = 916731
   [INFO ANT-0002] Found 165 net violations.
   [INFO GRT-0015] Inserted 309 diodes.    then 5 net violations
   [INFO GRT-0015] Inserted 6 diodes.      then 0 net violations

The round ran from 21:03 to 22:51 on 8 threads, beside r09's sign-off, and the final stage
took 16 minutes.

Result: worse, and withdrawn
----------------------------

The flow's final report on the result, which reads one extraction:

.. code-block:: text

   6_report   tns max -125.69, wns max -4.15
              clk period_min = 11.50
              max slew: 31 pins, max capacitance: 20 pins, max fanout: 11 pins
              Design area 3161792 um^2 66% utilization.

The worst path is the clk reset from its synchronizer to a bank read-return register
(recovery), through three of the round's repeaters: ``wire32247`` (``buf_1``) drives
0.35 pF at a 2.23 ns slew (1.66 ns), and two ``buf_1`` fanout buffers behind it take
1.67 ns each. Of the 698 cells that the round added, 658 are ``buf_1``, 582 of them
``repair_design``'s long-wire repeaters; it sizes them on estimated wires, and the new
nets have no extracted parasitics for the sizing step to see. That step did what it was
meant to on the nets that it saw: 43 cells resized (``fanout25679`` and ``fanout25717``
from ``buf_2`` to ``buf_4``, among them) and 21 ``buf_8`` beside SRAM outputs and cells
with no larger size.

The third round was withdrawn (b104c1e); the Makefile and ``flow/eco.tcl`` are again
those of 93e16e6. What the run shows:

- ``repair_design`` on a routed database reads its own wires lower than the extraction (it
  left a net of 770 fF extracted on a ``buf_2``, whose limit is 600 fF), so it must not
  choose buffer sizes for long nets; any new repeater needs sizing against its own routed
  wire, which means another extraction and round.
- The likely root is the wire RC that placement and repair use, against the extraction
  rules. That comparison was not made.

Not run
-------

- No sign-off check ran on this result; an ``--only`` run of the timing and antenna checks
  was started and stopped once the flow report was read.
