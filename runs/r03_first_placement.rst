r03: first placement of the whole design
========================================

The r02 netlist (``NUM_ROT`` = 2) was placed on the floorplan of the specification: ten
macros in two columns of five, 90 um channels, 6 um halos, pins by edge. Scan flops
replaced every flop at the floorplan, and the flow's checks after global placement (no
unconstrained endpoint but the idle scan pins, no constraint matching nothing, fixed
macros inside the core, every supply pin connected) passed. Global placement needed
routability inflation, and at a target density of 0.60 it did not converge, because the
cells fill 60% of the free core: the target was raised to 0.70.

Timing after repair_design and detailed placement, at the slow corner with estimated
wires (no clock tree, so the SRAM input hold misses of the plan's review, DR2, still show
at about -0.75 ns):

.. code-block:: text

   wns max -9.68
   tns max -19766.13
   UNIT u_solver    failing 3847 worst -9.685 u_backsub/column[1] -> u_backsub/u_mac_c/addend[41]
   UNIT u_equalizer failing  800 worst -7.177 steps_left[5] -> u_taps/tap[2][12]
   UNIT u_store     failing  153 worst -4.084 u_scheduler/valid_q[0] -> u_store/bank1_wen_q
   UNIT u_ingest    failing   79 worst -1.307 u_scheduler/valid_q[0] -> u_ingest/tail_q[64]
   UNIT u_scheduler failing  192 worst -1.260 u_scheduler/valid_q[0] -> u_scheduler/time_q[0][5]

Every worst path is structural. Back substitution computes a register-file address,
reads the 44-entry file through its 48-bit read mux and feeds the Booth multiplier in one
cycle (16.5 ns of logic). The equalizer's step count drives a compare whose result enables
every tap register through ten levels of fanout buffers. The store, scheduler and ingest
decode the burst queue state in the cycle it is used. repair_timing was started on this
database and stopped after 15 minutes without finishing its first pass, since no sizing
recovers paths twice the period. The fixes went into the RTL (r04).

Channels and mouths (DR9), from ``scripts/channel_report.tcl`` on the detailed placement,
with a global route at the flow's layer adjustment of 0.3:

.. code-block:: text

   channel                          height_um  area_um2  cells_um2  density
   u_buffer/u_channel_0/u_bank_even      89.1     69913      25429    36.4%
   u_buffer/u_channel_1/u_bank_even      89.1     69913      38830    55.5%
   u_buffer/u_channel_2/u_bank_even      89.1     69913      24972    35.7%
   u_buffer/u_channel_3/u_bank_even      89.1     69913      27711    39.6%

   channel mouth                    overflow_gcells
   u_channel_0 0, u_channel_1 0, u_channel_2 0, u_channel_3 44
   global route total overflow 583 (horizontal 8, vertical 4), overflowing gcells listed: 553

The channels are about 40% full, so the 90 um height of the plan holds the bank registers
with room to spare; placement also pulls solver cells into the west lower channel. The
overflow sits around the east lower channel (banks 6 and 7) and its mouth at x = 1,973 um:
340 of the 553 gcells lie between x = 2,000 and 2,400 um and y = 900 and 1,200 um, where
the read returns of channels 2 and 3 (``channel2_data``, ``channel3_data``, ``rd_data``)
leave toward the select register in the centre column. Only Metal5 crosses the macros,
and the SRAM grid's Metal5 straps (2 um at a 20 um pitch for each net) take a fifth of it.

Not run: the clock tree, detailed routing and any hold repair.
