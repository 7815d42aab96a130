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

Not run: the clock tree, routing and any hold repair.
