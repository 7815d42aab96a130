r09: a clean build after the state-encoding change
===================================================

Commit 2fd093f changed the RTL (back substitution keeps its 4-bit state encoding), so every
stage has to run again. This run is ``make signoff NUM_CORES=12`` in a clean clone of
2fd093f. It stopped in global routing with overflow, and was started again at 98c24ed,
which carries the new routing capacity of ``flow/grt_layers.tcl`` and the antenna change of
457233e. The stages before global routing have the same input content at 98c24ed, so the
build is the one that a clean checkout of 98c24ed gives.

Synthesis and placement
-----------------------

.. code-block:: text

   1_2_yosys        119,705 cells, 6 min 17 s
   3_3_place_gp     17 min 23 s on 12 threads
   3_6_place_repair worst slack max -0.14, tns max -0.37
                    Design area 2923719 um^2 61% utilization.
   4_1_cts          sram clock: 1.026 to 1.054 ns ahead of the earliest SRAM input flop
                    setup final +0.002 ns, 1003 hold buffers, 10 min 14 s

The comparison with the RTL was run on this synthesized netlist alone, with a copy of the
sign-off configuration whose database is ``1_synth.odb``:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 844 s
         fail registers: 6 of 13914 registers' next states differ from the RTL:
         u_equalizer.u_filter.top_i[10], u_equalizer.u_filter.top_i[8],
         u_equalizer.u_filter.top_i[9], u_equalizer.u_filter.top_q[10],
         u_equalizer.u_filter.top_q[8] and 1 more
         note: 6 registers of the RTL have no partner: u_equalizer.u_filter.sum_q[32],
         u_equalizer.u_filter.sum_q[31], u_equalizer.u_filter.sum_i[32],
         u_equalizer.u_filter.sum_i[31], u_equalizer.u_filter.sum_q[33] and 1 more

The 102 registers of back substitution's control in r07 are gone. The six that are left
are those that r08 explains; ``make sum-constant`` proves that their sum bits are constant.

Global routing
--------------

The first global route ended with overflow:

.. code-block:: text

   Metal2          360372        184584           51.22%             0 /  1 /  1
   Metal3          687562        363120           52.81%             1 /  0 /  5
   Metal5          961618        272861           28.38%             1 /  0 /  5
   Total          2887052        981259           33.99%             2 /  1 / 11
   [ERROR GRT-0116] Global routing finished with congestion.

All eleven gcells lie at x = 784.8 to 799.2 um, y = 1,195 to 1,296 um: the mouth of the
channel between the two banks of buffer channel 1 in the west column, where the write
data, the bank input registers and the read returns of that channel enter from the centre
column. Each is one track over, and ten of them are horizontal. Three, with no capacity at
all, belong to one write-data net (``net25613``, to six bank input registers in both
columns), in the gcell row that the lower edge of the upper bank (y = 1,285.2 um) cuts. The hold
buffers of this netlist (1003 at the clock tree against 758 in r07) sit in the same
channels.

Two settings were routed side by side from the clock-tree database, in copies of the build
on 7 threads each. Metal3 at 0.40 alone still had 8 gcells over after 10 of the 30 extra
iterations and was stopped. Metal2 at 0.60, Metal3 at 0.40 and Metal4 and Metal5 at 0.10
had 2 over after 10 iterations and none after 15, with the same wire length:

.. code-block:: text

   Total          3101700        977637           31.52%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 9478915 um
   repair_timing setup final +0.001 ns; 232 hold buffers, hold final +0.050 ns
   antenna repair in global routing: 297, 180, 15, 10, 3, 2, then 0 violations (354 diodes)
   Elapsed time: 35:11.28 on 7 threads

That setting is committed (98c24ed). The global route of this copy was taken into the
build. Its ``flow/grt_layers.tcl`` had the committed adjustments and an older comment, so
the stage stamp was set by hand to the committed file's key.

Detailed routing
----------------

.. code-block:: text

   5_2_route      elapsed 2:01:48 on 12 threads, peak 9.1 GB
                  Total wire length = 7162828 um, Total number of vias = 900370
                  antenna repair: 22, then 2, then 1, then 0 net violations

Repair after routing
--------------------

The first round no longer repairs antennas (457233e); the second does it for both rounds'
nets. The first round's own report, from its extraction of the routed database:

.. code-block:: text

   eco: before
   worst slack max -1.17
   worst slack min -0.19
   tns max -52.70

The worst paths are long nets behind small drivers in the centre column. An
``xnor2_1`` in the filter multiplier drives 114 fF (1.47 ns) into another gate that drives
82 fF (1.33 ns), ending at ``sum_i[5]`` (-1.174 ns), and in burst ingest an ``inv_1`` and
a chain of ``buf_1`` fanout buffers carry the head-of-queue decode across 0.2 to 0.3 pF nets
(-1.099 ns). The clock-gate enables of r07 are not among the worst three paths.

.. code-block:: text

   [INFO RSZ-0038] Inserted 162 buffers in 198 nets.
   eco: 137 long nets on failing paths buffered at their drivers
   [INFO RSZ-0094] Found 395 endpoints with setup violations.
       final | ... | 0.052 | 0.0 | ... | u_equalizer/u_filter/u_mult/sum_i\[11\]$_DFFE_PP_/D
   [INFO RSZ-0051] Resized 254 instances: 254 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 427 hold buffers.
   eco: 1974 nets routed again
   detailed route: 11041, 1580, 1456, 20, 0 violations
   Total wire length = 7217399 um, Total number of vias = 906146
   [INFO ANT-0002] Found 121 net violations.    (left to the second round)

The first round took 33 minutes, against 1 h 52 min for r07's single round with its three
antenna rounds. Its own view ended at +0.052 ns, but the second round's fresh extraction
of its result gives:

.. code-block:: text

   eco: before
   worst slack max -0.73
   worst slack min -0.05
   tns max -10.27

The worst path now ends on back substitution's tap register (``taps[129]``, -0.725 ns): an
``a21oi_2`` drives 220 fF (1.43 ns) into two ``buf_1`` fanout buffers that the first round
added. The through-bus outputs meet their budget (+0.359 ns at ``cc_out_data[77]``). 116
pins are over the slew limit and 108 over the capacitance limit, the worst on the write-data
broadcast to the eight bank input registers, where ``buf_1`` fanout buffers from the first
round drive both columns (4.94 ns at ``din_q[17]``). The first round sized those buffers
against the parasitics of the net that they split, which is the reason for the second
round.

The second round:

.. code-block:: text

   [INFO RSZ-0038] Inserted 42 buffers in 112 nets.
   eco: 9 long nets on failing paths buffered at their drivers
   [INFO RSZ-0094] Found 38 endpoints with setup violations.
       final | ... | 0.054 | 0.0 | ... | u_ingest/port_count_q\[10\]$_DFFE_PN0P_/D
   [INFO RSZ-0051] Resized 17 instances: 17 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 162 hold buffers.
   eco: 473 nets routed again
   detailed route: 2930, 473, 474, 2, 0 violations
   [INFO ANT-0002] Found 119 net violations.    (both rounds' nets)
   antenna repair, first round: detailed route started, 5292 violations after its first pass

The repair's own view closed again (+0.054 ns). Its antenna repair then ran three rounds,
each a detailed route of its own of 20 minutes on 12 threads, and left one net:

.. code-block:: text

   [INFO GRT-0015] Inserted 325 diodes.    then 7 net violations
   [INFO GRT-0015] Inserted 12 diodes.     then 1 net violation
   [INFO GRT-0015] Inserted 8 diodes.      then 1 net violation
   Total wire length = 7218940 um, Total number of vias = 909000
   [INFO DPL-0001] Placed 438737 filler instances.

The second round took 1 h 40 min, 1 h of it in antenna repair.

Final stage and GDS
-------------------

The flow's final report on the filled database, which reads one extraction:

.. code-block:: text

   6_report   tns max 0.00, wns max 0.00, worst slack max 0.23
              clk period_min = 7.12, reg_clk period_min = 11.54
              max slew: 2 pins (2.52 ns against 2.51)
              max capacitance: 33 pins, worst output15554/X 0.69 pF against 0.60
              max fanout: 28 pins

This view is not the sign-off's: the sign-off run below reads -0.024 ns at the slow corner
with its own extraction, 73 capacitance pins, and no fanout miss: it counts antenna
diodes as capacitance and not as fanout. The flow's fanout of 32 at ``fanout25679``, whose
netlist shows 8 loads, most likely counts the diodes on that net; this was not checked.

ORFS's own ``finish`` target then started global routing again: it decides by file dates,
and ``flow/grt_layers.tcl`` had been checked out after this build's global route was copied
in. The run was stopped before that step wrote anything, and since 93e16e6 the final stage
streams the GDS with ``do-gds`` and decides by content like every other stage. The GDS of
this run was streamed by that command, by hand, from the report's ``6_final.def``
(186 MB, no orphan cells), and the stage stamp was set to its key.

Project checks and sign-off
---------------------------

``make signoff`` then ran at 93e16e6, which differs from 98c24ed in the floorplan check,
the Makefile's final stage and ``SIGNOFF_FLAGS``, and documents; no stage input changed.
The sign-off command ran as ``signoff run signoff/beq.toml --record``, which writes
runs/signoff.csv when it ends. The project's checks:

.. code-block:: text

   power-sources   VDD: 468 feed points, VSS: 429 feed points (equal to the committed list)
   clock-report    INSERTION slow registers 13723 min 3.385 mean 3.644 max 4.053 ns
                   PORT_SKEW slow registers 469 worst -0.205 ns at u_ingest/tail_q[60]
                   SRAM_LEAD slow 1.182 to 1.210 ns; fast 0.482 to 0.507 ns
                   INSERTION fast registers 13723 min 1.610 mean 1.852 max 2.049 ns
                   PORT_SKEW fast registers 469 worst -0.235 ns
   scan-shift      PASS: 13809 scan flops shifted through 8 chains
                   (1961, 1961, 1961, 1960, 1960, 1960, 1960 and 86)
   scan fault      FAIL: 3 scan faults (one link cut), as it must
   xprop           PASS: burst_ready 1, sym_valid 0, csr_ack 0, no unknown in 631 samples
   xprop fault     FAIL: 461 of 631 samples unknown (clk reset synchronizer bypassed), as it must
   sum-constant    proved on bits 33 to 31; fails on bit 30, as it must

The sign-off run, in the order that it reported:

.. code-block:: text

   PASS  rebuilt      1 of 1 items passed
   N/A   frozen       the configuration freezes nothing
   N/A   lock         (no lock folder beside this checkout, so nothing was compared)
   PASS  design       14 of 14 items passed
   PASS  bench        13 of 13 items passed
   PASS  coverage     3 of 3 items passed
   OPEN  size         1 of 2 items passed
         fail cells: 96133 cells (at most 96000), buffers and ties aside; 64000 planned
   PASS  structure    6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  antenna      0 of 1 items passed
         fail nets: 1 nets break an antenna rule: net25694 on Metal3 at
         u_buffer/u_channel_1/u_bank_even/din_q[20]$_DFF_P_/D (ratio 252.49, at most 200.00)
   PASS  crossings    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  placement    3 of 3 items passed
   PASS  macros       7 of 7 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  parasitics   3 of 3 items passed
   OPEN  electrical   11 of 19 items passed
         fail slew/func/slow_1p08V_125C: 24 pins over; worst
         u_buffer/u_channel_2/u_bank_even/din_q[34]$_DFF_P_/D 2.81 ns (at most 2.507)
         fail capacitance/func/slow_1p08V_125C: 73 pins over; worst output15554/X 770.5 fF (at most 600)
         fail capacitance/func/typ_1p20V_25C: 33 pins over; worst
         u_buffer/u_channel_2/wire32031/X 394 fF (at most 300)
         fail capacitance/func/fast_1p32V_m40C: 13 pins over; worst
         u_buffer/u_channel_2/wire32031/X 347.8 fF (at most 300)
         (the same four items in mode shift)
   FAIL  slack        38 of 40 items passed
         fail pending/output_setup/func/slow_1p08V_125C: nothing fails under the pending row
         beq:slack:output_setup/func/slow_1p08V_125C: remove the row
         fail setup/func/slow_1p08V_125C: -0.024169 ns (at least 0), u_buffer/phase_q[1]$_DFF_PN0_/Q
         to u_buffer/u_channel_2/u_bank_even/u_din_gate/u_cell/GATE; 1 of 28530 endpoints miss
   PASS  corners      12 of 12 items passed
   PASS  power        4 of 4 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          23 of 23 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          10 of 10 items passed

That is every check but rtl, drc and the four that follow drc (levels, goals, faults,
record). When this record was written the drc check had run for 2 h: four of the six runs
of the extra rules had ended with no marker, and two were still running. A separate
``signoff run signoff/drc_main.toml --only drc -j 3`` in its own output folder, on the
same GDS, with a configuration (not committed) of three settings, ``include =
["signoff/beq.toml"]``, ``name = "beq"`` and ``[decks] extra_rules = false``, passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3415 s
         note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
         note: the kit's extra rules were not run: decks.extra_rules is false in a design of
         over 10,000 cells
         note: density was not checked

It is the first DRC verdict on any GDS of the design: the main deck finds nothing. The rtl check had written its points (the six
registers of the pending list unmatched, and others undecided by the proof) and had not
reported. The run has no verdict yet.

The whole run
-------------

At f264acf the configuration leaves the extra rules out (``[decks] extra_rules = false``),
as a release of over 10,000 cells does, and the pending list no longer holds the stale
through-bus row but holds the antenna net. ``make signoff SIGNOFF_FLAGS="--record -j 8"``
then ran on the same build, with every stage up to date, and ended with a verdict after
44 minutes:

.. code-block:: text

   OPEN  size         1 of 2 items passed, 49 s
   OPEN  antenna      0 of 1 items passed, 311 s       net25694, ratio 252.49 on Metal3
   OPEN  electrical   11 of 19 items passed, 755 s      (as above)
   OPEN  slack        38 of 39 items passed, 763 s      setup -0.024169 ns, 1 of 28530 endpoints
   OPEN  rtl          5 of 6 items passed, 2364 s       6 of 13914 registers differ
   PASS  lvs          10 of 10 items passed, 2462 s
   PASS  drc          3 of 3 items passed, 2646 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN beq (not signed off): 24 passed; open: size, rtl, antenna, slack,
   electrical; not applicable: lock, frozen, levels, faults, record

Every other check reported as in the run above. The figures that it wrote are committed as
runs/signoff.csv.

The misses, against r07:

- Setup: -0.024 ns at one endpoint, against -1.288 ns at 15 in r07. The path is the one
  that r07 missed by most, the frame phase decode into a bank input clock gate's enable;
  the second round read it as met with the nets that it had changed on estimated wires.
- The through-bus output that missed in r07 (``cc_out_data[23]``, -0.512 ns) now meets
  its budget, so its pending row failed the slack check as stale. It was removed after
  this run.
- Slew and capacitance: 24 and 73 pins at the slow corner, against 117 and 109. The worst
  capacitance misses are the through-bus output buffers of ``cc_out_data``, placed near
  the through-bus registers at x = 90 to 272 um and 2.7 mm from their ports on the east
  edge (770 fF on a ``buf_2``), size-1 repair buffers on the write-data broadcast (440 fF
  on ``wire32031``), and the outputs of the per-carrier store SRAMs (105 fF against 64).
  Both repair rounds found them on the extraction; ``repair_design`` judges its remedies on
  estimated wires, which read these nets lower, and left them.
- Antenna: one write-data net to four bank input registers of channels 0 and 1, which the
  three antenna rounds did not mend with diodes.
- Size and the comparison with the RTL: as in the pending list.

Timing-driven placement, tried and withdrawn
--------------------------------------------

The long nets above come from a placement that is only routability-driven. A copy of the
build from the floorplan, with ``GPL_TIMING_DRIVEN = 1`` and everything else as in 98c24ed,
ran beside this run on 3 threads:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - routability-driven (this run)
     - timing-driven (copy)
   * - worst slack after detailed placement
     - -5.02 ns (TNS -450.43 ns)
     - -0.26 ns (TNS -0.81 ns)
   * - worst slack after placement repair
     - -0.14 ns (TNS -0.37 ns)
     - +0.01 ns (TNS 0.00 ns)
   * - cell area after placement repair
     - 2,923,719 um\ :sup:`2`
     - 2,910,158 um\ :sup:`2`
   * - global route overflow
     - 0
     - 3 gcells (Metal3 1, Metal5 2)

The setting was committed (5e73e44) and withdrawn (b38b61c) within this run. CI's
floorplan check on the timing-driven global placement found every scan chain broken:
1,613 of 13,809 scan flops on a chain from ``scan_in`` to ``scan_out``.

The chains were not broken; the check was. Timing-driven placement splits some flop outputs
into several ``buf_1`` branches (``place*`` instances), one towards the next scan input and
others towards the logic, and the check's walk followed only the last buffer that it found
on a net. Chain 0, for one, stopped after 832 flops on a branch in back substitution's
multiply-accumulate that feeds only ``mux2_1`` selects. Since 1ea32cb the walk searches every
buffer branch; on the copy's global placement it then counts all 13,809 scan flops on the
eight chains (1,961, 1,961, 1,961, 1,960, 1,960, 1,960, 1,960 and 86), as on this run's own,
and the same database with one link cut fails it (chain 2 at 1,638 flops).

The copy's three overflowing gcells are at the same channel mouth as this run's first
global route: x = 784.8 to 792.0 um, y = 1,224 to 1,260 um, one track over each, horizontal,
with the write data, channel 1's bank input and read-return nets and burst ingest's queue.
Its wire length was 8.94 m against 9.48 m. Timing-driven placement was not tried again.


Not run, or not finished
------------------------

- Global routing of this build ran in a copy on 7 threads, and the other stages on 12.
- The GDS was streamed by hand with the final stage's committed command, after the flow's
  own ``finish`` target had been stopped (see above).
- The timing-driven placement was not carried past global routing.
