r05: placement within the target
================================

r04 left four path structures and a timing repair that never finished. The RTL changes
since then, each checked by the bench with unchanged figures:

- the factor register file's read select is one flop per entry, loaded from the address
  of the next cycle (f366406),
- back substitution registers every multiply-accumulate control a cycle early, one copy
  per unit, and the rotation elements choose their operands behind the adders (25f066c),
- the equalizer registers its start, word capture and step enables (d51b860).

The flow changed too. The select register is set firm in the centre column through global
placement, scan chains are stitched after the first global placement, the flow SDC leaves
the test inputs free, and the timing repair after detailed placement is a project stage
(``flow/place_repair.tcl``) that repairs setup only, over every failing endpoint. This run
was synthesized and placed from 0ac4055 and repaired from b63784f, whose only change is the
repair.

.. code-block:: text

   synthesis      119,786 cells (23,468 ABC buffers removed at the floorplan)
   outline        die 2,824.96 x 1,767.46 um (1.598:1), 51.94% starting utilization
   scan           13,818 flops, chains 0 to 6 of 1,961 or 1,962, chain 7 of 86

   after detailed placement (3_5)
   wns max -3.27   tns max -509.25
   UNIT u_equalizer failing 339 worst -3.267 sym_ready -> u_equalizer/u_output/spare[31]
   UNIT u_solver    failing 191 worst -2.671 u_solver/state[0] -> u_solver/u_array/op_select[0]
   UNIT u_ingest    failing  45 worst -0.759 burst_valid -> u_ingest/burst_ready
   UNIT u_store     failing  59 worst -0.682 u_reset_sync_clk/stage2_q -> u_store/bank1_men_q

   after repair over every failing endpoint (3_6), 4.5 minutes
   [INFO RSZ-0099] Repairing 633 out of 633 (100.00%) violating endpoints...
   wns max -0.06   tns max -0.23
   UNIT u_store  failing 5 worst -0.064 u_store/u_bank_1/u_macro/A_DOUT[63] -> u_store/rdata_q[63]
   UNIT u_solver failing 5 worst -0.021 .../u_rotator/p1_v[7][18] -> .../u_rotator/p2_decision[0]
   Design area 2925853 um^2 61% utilization.

The same repair limited to the worst tenth of the endpoints, without the last-gasp pass,
stopped at -0.42 ns (TNS -27.8 ns). The remaining store path is the SRAM read into its
register, which the clock tree's lead on the SRAM clock serves.

.. list-table::
   :header-rows: 1

   * - figure (slow corner)
     - r04
     - r05
   * - worst setup slack after placement
     - -5.75 ns (no repair)
     - -0.06 ns
   * - total negative slack
     - -1,607 ns
     - -0.23 ns
   * - failing endpoints
     - 1,744
     - 10

Channels and mouths (DR9) on the repaired placement, from ``scripts/channel_report.tcl``
(global route at a uniform adjustment of 0.3, before the clock tree):

.. code-block:: text

   channel                          height_um  area_um2  cells_um2  density
   u_buffer/u_channel_0/u_bank_even      89.1     69913      24979    35.7%
   u_buffer/u_channel_1/u_bank_even      89.1     69913      38674    55.3%
   u_buffer/u_channel_2/u_bank_even      89.1     69913      25039    35.8%
   u_buffer/u_channel_3/u_bank_even      89.1     69913      30048    43.0%

   Metal2 39.12%  Metal3 49.37%  Metal4 6.56%  Metal5 23.52%   total overflow 0

The router's congestion report still lists 553 gcells from its first pass, 71 of them at
the mouth of channel 3, and its extra iterations end with no overflow. In r04 the total
was 724, beside the east macros.

Not checked in this run: hold (no clock tree yet), and the timing of the RTL changes at
module level against the whole design beyond the figures above.
