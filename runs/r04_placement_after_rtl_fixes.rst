r04: placement after the RTL timing fixes
=========================================

The structural paths of r03 were fixed in the RTL, one unit at a time, each against a
placed run of its own module (commits 96e39d3 to cef5ee1): registered decodes and
enables in the equalizer, store, scheduler and ingest, Booth digits and a 12-bit block
accumulator in the equalizer's filter, registered address and read data in back
substitution, per-stage fold-phase copies and an early direction read in the rotation
elements, and 11-bit block accumulators in back substitution. Synthesis moved to ABC's
delay script against 6.0 ns (``flow/synth.mk``), with its buffers left out of the
outline.

Two flow faults were found on the way. Under ``make -j2`` the flow's stage targets ran
side by side, so a first placement of this RTL read a synthesized database older than
its netlist; its timing showed the r03 paths again, cell for cell. And a stage's content
key read the previous stage's stamp before that stage had run. The flow's make now runs
with ``-j1`` and each key waits for the stage before it; this run was rebuilt from
synthesis after both fixes (commit 6cd76a5, RTL of cef5ee1).

.. code-block:: text

   synthesis      123,344 cells (25,367 ABC buffers removed at the floorplan, 72 ties)
   outline        die 2,824.48 x 1,767.46 um (1.598:1), 52.06% starting utilization
   floorplan      check passes on the legal placement, halos included (464 items)

   after repair_design (3_4)
   wns max -5.91   tns max -1718.74
   after detailed placement (3_5)
   wns max -5.75   tns max -1607.41
   UNIT u_solver    failing 1536 worst -5.746 u_solver/state[0] -> u_solver/backsub_data[41]
   UNIT u_equalizer failing  134 worst -2.552 u_scheduler/running_q -> u_equalizer/rotate
   UNIT u_store     failing   66 worst -1.048 u_store/u_bank_1/u_macro/A_DOUT[61] -> u_store/rdata_q[61]
   UNIT u_ingest    failing    8 worst -0.111 u_reset_sync_clk/stage2_q -> u_ingest/port_length_q[5]/RESET_B

.. list-table::
   :header-rows: 1

   * - figure (slow corner, detailed placement)
     - r03
     - r04
   * - worst setup slack
     - -9.68 ns
     - -5.75 ns
   * - total negative slack
     - -19,766 ns
     - -1,607 ns
   * - failing endpoints
     - 5,071
     - 1,744

The target of the placement stage, a worst slack no worse than -0.37 ns, is missed. What
is left:

- Solver, 1,536 endpoints. The solver's own state selects the register file's read port,
  and the 44-entry, 48-bit read mux is decoded through about twelve levels of fanout
  buffers before the registered read data. The read select should be a registered one-hot
  per entry, loaded a cycle ahead. The module runs of the last fixes also left the
  back-substitution step decode (-3.1 ns at module level) and fanouts of 110 to 200 loads.
- Equalizer, 134 endpoints. The scheduler's start reaches the equalizer's step enables
  through seven buffer levels. The start needs a register at the equalizer's edge.
- Store, 66 endpoints. The store's read register sits in the south logic, away from the
  DOUT pins; the macro's clock-to-output takes most of the cycle. The plan's useful skew
  (A_CLK 0.8 ns early, DR2) gives this path the 1.05 ns it misses, and the read register
  belongs at the pins as in the buffer banks.
- Ingest, 8 endpoints: the reset synchronizer's fanout to the recovery checks.

Channels and mouths (DR9) on this placement, from ``scripts/channel_report.tcl``:

.. code-block:: text

   channel                          height_um  area_um2  cells_um2  density
   u_buffer/u_channel_0/u_bank_even      89.1     69913      24380    34.9%
   u_buffer/u_channel_1/u_bank_even      89.1     69913      38048    54.4%
   u_buffer/u_channel_2/u_bank_even      89.1     69913      24005    34.3%
   u_buffer/u_channel_3/u_bank_even      89.1     69913      28147    40.3%

   channel mouth overflow_gcells: u_channel_0 0, u_channel_1 0, u_channel_2 0, u_channel_3 25
   global route total overflow 724 (horizontal 19, vertical 7), overflowing gcells listed: 521

Of the 521 overflowing gcells, 489 lie between x = 2,000 and 2,400 um and y = 900 and
1,500 um, along the inner edge of the east macro column where the east channels open into
the centre column. The nets named there are ``rd_data`` (226 times), ``channel3_data``
(80), ``channel2_data`` (48) and the equalizer's ``read_data`` (43): the read returns of
the east banks and the select register's output run down the same narrow strip beside the
macros to reach the equalizer in the south-east, because nothing crosses the macros below
Metal5. Placing the select register in the middle of the centre column, and keeping the
strip beside the east macros clear of cells, are the next floorplan changes; they were
not tried in this session.

Not run: timing repair after placement (repair_timing was started and stopped when the
session closed), the clock tree, detailed routing and hold repair.
