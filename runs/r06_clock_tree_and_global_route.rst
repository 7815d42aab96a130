r06: clock tree with the SRAM clock lead, global and detailed route
===================================================================

This run continues the database of r05 (RTL of d51b860) through the clock tree and global
routing, from cece4e8 with 14 threads. Three attempts at the SRAM clock came first, each
stopped at the stage that showed its fault.

The clock pins of the ten SRAMs are taken off ``clk`` before the tree is built. After it,
``flow/cts_post.tcl`` reads the SDC again against the tree, picks the tree net whose
arrival puts the SRAM clocks the planned lead ahead, and drives the pins from it through a
root buffer and leaf buffers.

.. list-table::
   :header-rows: 1

   * - attempt
     - lead counted from
     - leaf buffers
     - result
   * - 1 (88e7918)
     - registers' mean, 0.9 ns
     - one per macro column
     - 0.83 to 0.86 ns ahead of the mean, but the earliest bank input flops only 0.48 ns
       behind the SRAM clock: 1,596 hold cells, 455 of them on SRAM inputs
   * - 2 (1b6b59a)
     - earliest SRAM input flop, 1.0 ns
     - one per macro column
     - 643 hold cells, 70 on SRAM inputs after the tree; at global route the column net,
       which reaches five macros in three bands and has to pass them, left A_ADDR of the
       west lower channel 2.2 ns short of hold. Stopped
   * - 3 (cece4e8)
     - earliest SRAM input flop, 1.0 ns
     - one per channel and one per store bank (six), root in the centre column
     - this run

.. code-block:: text

   sram clock: 599 SRAM input flops, earliest arrival 3.658 ns (slow)
   sram clock: pass 2, tap delaynet_87_clk at 1.515 ns, buffers 1.187 ns, 0.956 ns early

   scripts/clock_report.tcl on 4_cts.odb (placement parasitics)
   INSERTION slow registers 13732 min 3.460 mean 3.742 max 4.282 ns
   PORT_SKEW slow registers 469 worst -0.216 ns at u_throughbus/stage_east_q[103]
   INSERTION fast registers 13732 min 1.634 mean 1.937 max 2.216 ns
   PORT_SKEW fast registers 469 worst -0.291 ns at u_throughbus/stage_east_q[103]
   SRAM_LEAD slow 1.026 to 1.055 ns, fast 0.468 to 0.494 ns (against the registers' mean)

   repair after the tree, both corners
   setup: 115 endpoints repaired, final worst slack +0.001 ns
   hold:  [INFO RSZ-0032] Inserted 758 hold buffers.  (219 delay cells drive SRAM inputs)

   global route (Metal2 0.65, Metal3 0.45, Metal4 and Metal5 0.15)
   Metal2 55.16%  Metal3 53.57%  Metal4 17.67%  Metal5 28.99%   total overflow 0
   after repair at global route: worst setup slack -0.04 ns, TNS -0.05 ns,
   456 more hold cells, antenna violations 0, design area 3.15 mm2 (66%)

The register tree is deep: the tree builder balances the ungated registers against the
gated branches of the solver and the buffer banks with a chain of 13 delay buffers near
the root, which gives a mean insertion of 3.74 ns at the slow corner. Its spread over the
port registers stays within 0.22 ns of the mean.

At 0.5 on Metal3 the first global route of attempt 2 ended with two gcells one track over
at the mouth of the west lower channel (wr_data and channel 1 returns); Metal3 is now left
at 0.45.

Left open by this run: twenty nets over the fanout limit of 8 after the repairs at global
route (the worst ``u_buffer/fanout24207`` with 17 loads), which the repair's buffering
and pin swaps leave behind; the repair after routing has to take them. The hold cells on
SRAM inputs were not brought to zero.

Detailed routing of the same database, 14 threads:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 100% with 15463 violations.
       Completing 100% with 6595 violations.      (1st)
       Completing 100% with 5489 violations.      (2nd)
       Completing 100% with 57 violations.        (3rd)
       ...
       Completing 100% with 0 violations.
   [INFO DRT-0198] Complete detail routing.
   Total wire length = 7331127 um.  Metal2 1576419, Metal3 2629560, Metal4 1116261, Metal5 2008885
   Total number of vias = 912577.
   [INFO DRT-0267] cpu time = 08:36:22, elapsed time = 00:43:36, memory = 6931.77 (MB)
   [INFO GRT-0012] Found 22 antenna violations.
   (antenna repair, second detailed route: 0 violations)
   [INFO ANT-0002] Found 2 net violations.
   (antenna repair, third detailed route: 0 violations)
   [INFO ANT-0002] Found 0 net violations.
   Total wire length = 7331551 um.  Metal2 1577908, Metal3 2631702, Metal4 1115152, Metal5 2006788
   Total number of vias = 912688.
   5_2_route elapsed 1:33:20, peak memory 9.6 GB

Routing ends with no router violation and no antenna violation, and nothing on TopMetal1
or TopMetal2. The final stage (fill, final report, GDS) was not started in this session,
so there is no final database, extracted timing or whole sign-off run yet.

Final stage and sign-off
------------------------

The final stage (fill, final report, GDS) ran on the routed database with 6 threads, and
``signoff run signoff/beq.toml`` with 6 cores on its result, with the static-drop feed
points of ``make power-sources`` included.

.. code-block:: text

   ERROR rtl          yosys exited with 1: final.v:144925: ERROR: Cannot add cell
                      `\sram_clock_east_2' because a signal with the same name was already created
   FAIL  parasitics   0 of 3 items passed
   FAIL  electrical   slew/func/slow_1p08V_125C: 237 pins over; worst u_buffer/u_channel_0/_175_/A
                      3.747 ns (at most 2.507)
                      capacitance/func/slow_1p08V_125C: 138 pins over; worst fanout25692/X
                      971.2 fF (at most 600)
   FAIL  slack        setup/func/slow_1p08V_125C: -1.2936 ns, u_equalizer/u_taps/tap[0][20]$_DFFE_PP_/Q
                      to u_equalizer/u_filter/u_mult/carry_i[18]$_DFFE_PP_/D; 132 of 28548
                      endpoints miss, by 39.11 ns in all
                      hold/func/slow_1p08V_125C: -0.26835 ns, u_solver/staging[58]$_DFFE_PP_/Q to
                      u_buffer/rd_data_q[11]$_DFF_P_/SCD; 110 of 28541 endpoints miss
                      hold/func/fast_1p32V_m40C: -0.12794 ns; 185 of 28541 endpoints miss
   FAIL  clocks       slew/func/typ_1p20V_25C: 167.29 ps (at most 150),
                      u_solver/u_factor_rf/read_select[26]$_DFF_P_/CLK; 1 of 13818 pins over
   PASS  lvs          10 of 10 items passed

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - check
     - result on r06
   * - design, bench, coverage, mutants
     - pass; mutants 29 of 30 and 18 of 20 as before
   * - size
     - open, as listed (96,236 cells)
   * - rtl, structure, equiv, crossings, gatesim, power, ir
     - not judged: the final netlist cannot be read (see below)
   * - parasitics
     - fail, SPEF nodes of the six SRAM clock nets unannotated (see below)
   * - placement, antenna, grid, routing, corners, macros, exceptions, sdc, lvs
     - pass
   * - electrical
     - fail: 237 slew and 138 capacitance pins over at the slow corner
   * - slack
     - fail: setup -1.29 ns (132 endpoints), hold -0.27 ns at the slow corner and
       -0.13 ns at the fast corner on scan data inputs
   * - clocks
     - fail: one register clock pin at 167 ps at the typical corner
   * - drc
     - not finished: stopped after 100 minutes, in the front-end rules, to give its cores to
       run r07; the well deck and two of the extra decks had finished with no marker

Causes, and what followed:

- ``flow/cts_post.tcl`` gave each SRAM clock buffer the name of the net that it drives.
  Yosys refuses the final netlist, and the SPEF reader takes a node such as
  ``sram_clock_root:226`` for a pin of the instance, which left 869 nodes of the six nets
  unannotated in the flow's own final report. The buffers are named
  ``sram_clock_buffer_*`` from e3b7ec0 on.
- Setup moved from -0.04 ns at global route to -1.29 ns once extracted. The worst path
  runs through a net of 436 um between two cells of the equalizer's multiplier, driven by
  an ``o21ai_1`` (130 fF, 1.55 ns), behind a chain of three fanout buffers on a tap
  register. The placement is not timing-driven, and the multiplier is spread across the
  upper centre column.
- Hold on the scan data inputs and the slew and capacitance misses come from the same
  extraction: nets that the repairs at global route estimated shorter than they were
  routed.

The repair after routing (``flow/eco.tcl``, from 93b4c15) extracts the routed database
with the kit's rules, scales the capacitance by 1.12 and 0.88 for the slow and fast
corners as sign-off does, and reads both. Its first report on this database equals the
sign-off figures:

.. code-block:: text

   eco: before
   worst slack max -1.29
   worst slack min -0.37
   tns max -39.11

The hold figure there also counts the shift paths, which the flow's constraints leave
free.
