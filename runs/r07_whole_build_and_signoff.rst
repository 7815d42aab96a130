r07: the whole build from a clean checkout, and the first whole sign-off
=======================================================================

This run is ``make signoff NUM_CORES=10`` in a clean clone, with an empty home folder. It
was started at f3bf018 and restarted twice: in the floorplan, at c113dca, to take the
fixed outline, and at the start of detailed routing, at 696e988, to take the repair stage
after routing and the hand-off views into the Makefile. Every stage before detailed routing
has the same input content at 696e988, so the build is the one that a clean checkout of
696e988 gives. RTL of d51b860, outline fixed at 2,824.96 x 1,767.46 um.

Synthesis, placement, the clock tree, global and detailed routing repeat r06 exactly, apart
from the SRAM clock buffers' names (e3b7ec0):

.. code-block:: text

   4_1_cts        SRAM clocks 0.942 to 0.971 ns ahead of the earliest SRAM input flop
                  758 hold buffers
   5_2_route      elapsed 2:00:14 on 10 threads, peak 8.3 GB
                  Total wire length = 7331551 um, Total number of vias = 912688
                  antenna repair: 22, then 2, then 0 net violations

Repair after routing
--------------------

``flow/eco.tcl`` reads the routed database with the parasitics of
``flow/eco_parasitics.tcl``, which extracts it with the kit's rules and scales the
capacitance by 1.12 for the slow corner and 0.88 for the fast one. Its first report equals
the sign-off figures of r06. The stage took 1 h 52 min on 10 threads, most of it in the
router's pin access (8 min) and in three rounds of antenna repair, each a detailed route
of its own.

.. code-block:: text

   eco: before
   worst slack max -1.29
   worst slack min -0.37
   tns max -39.11
   eco: 1 clock pins buffered for slew
   [INFO RSZ-0034] Found 88 slew violations.
   [INFO RSZ-0035] Found 23 fanout violations.
   [INFO RSZ-0036] Found 130 capacitance violations.
   [INFO RSZ-0038] Inserted 157 buffers in 217 nets.
   eco: 135 long nets on failing paths buffered at their drivers
   [INFO RSZ-0094] Found 300 endpoints with setup violations.
       final | ... | -0.409 | -11.8 | ... | u_equalizer/u_filter/u_mult/carry_i\[18\]$_DFFE_PP_/D
   [INFO RSZ-0051] Resized 324 instances: 324 up, 0 up match, 0 down, 0 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 603 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 509 hold buffers.
   eco: 2214 nets routed again
   detailed route: 8023, 1589, 0 violations; antenna nets 113, then 8, then 3, then 0
   Total wire length = 7398352 um, Total number of vias = 918052

The setup repair works against stale parasitics on every net that the stage changes. A
net that gets a buffer keeps its extracted wire in the timer, so the repair sees no gain
from the buffers on long nets and ends at -0.41 ns by its own count. Only the extraction
of the final stage and sign-off measure the result.


Final stage and sign-off
------------------------

The final stage ran the flow's own report on the repaired database and wrote the GDS.
``make -j4 signoff`` was started once the final database was built, to run the feed
points, the views, the clock report and the netlist tests side by side. The scan shift
run and its fault run then shared one work folder and the first failed on a half-written
simulation file, so both netlist test pairs were run again one after the other (the tests
use a folder for each netlist from cc36a92), and ``signoff run signoff/beq.toml -j 12``
was started by hand. The four-state fault run found no reset mux to bypass on this
netlist, because the repair had buffered the synchronizer output, and stopped as it must;
it finds the mux by its instance from c4ea62a, and then fails on the bypassed reset.

.. code-block:: text

   INSERTION slow registers 13732 min 3.460 mean 3.742 max 4.282 ns
   PORT_SKEW slow registers 469 worst -0.216 ns at u_throughbus/stage_east_q[103]$_DFF_P_
   SRAM_LEAD slow u_buffer/u_channel_0/u_bank_even/u_sram/u_macro 1.026 ns
   SRAM_LEAD fast u_buffer/u_channel_0/u_bank_even/u_sram/u_macro 0.470 ns
   PASS: 13818 scan flops shifted through 8 chains
   chain 2: the pattern never reached scan_out[2] within 2166 edges      (one link cut)
   PASS: burst_ready 1, sym_valid 0, csr_ack 0, no unknown in 631 samples
   FAIL: 461 of 631 samples of burst_ready, sym_valid and csr_ack unknown (reset bypassed)

.. code-block:: text

   FAIL  crossings    fail unlisted/func: 1538 crossings with no [[crossing]] entry
   FAIL  electrical   slew/func/slow_1p08V_125C: 117 pins over; worst
                      u_buffer/u_channel_2/u_bank_even/din_q[10]$_DFF_P_/D 4.906 ns (at most 2.507)
                      capacitance/func/slow_1p08V_125C: 109 pins over; worst fanout31909/X
                      773.5 fF (at most 300)
   FAIL  slack        setup/func/slow_1p08V_125C: -1.2882 ns, u_buffer/phase_q[2]$_DFFE_PN0P_/Q
                      to u_buffer/u_channel_1/u_bank_odd/u_din_gate/u_cell/GATE; 15 of 28548
                      endpoints miss, by 7.6 ns in all
                      output_setup/func/slow_1p08V_125C: -0.51244 ns,
                      u_throughbus/stage_east_q[23]$_DFF_P_/Q to cc_out_data[23]

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - check
     - r06 (no repair after routing)
     - r07
   * - setup, slow corner
     - -1.294 ns, 132 endpoints, -39.11 ns
     - -1.288 ns, 15 endpoints, -7.6 ns; one output -0.512 ns
   * - hold, all corners, both modes
     - -0.268 ns slow, -0.128 ns fast, up to 185 endpoints
     - met
   * - slew, slow corner
     - 237 pins
     - 117 pins
   * - capacitance, slow corner
     - 138 pins
     - 109 pins
   * - register clock-pin slew, typical
     - 1 pin at 167 ps
     - met
   * - netlist checks (rtl, equiv, structure, crossings, gatesim)
     - not run, netlist unreadable
     - equiv, structure, gatesim pass; crossings pass with the entries of e06bb9b; rtl fails on 102 registers of back substitution's control
   * - parasitics, power
     - fail, not run
     - pass
   * - placement, antenna, grid, macros, corners, sdc, constrained, exceptions, clocks
     - pass, except clocks; constrained had not reported when the run was stopped
     - pass
   * - static IR drop
     - not run (unreadable netlist)
     - 0.20% on VDD, 0.19% on VSS, at the feed points of signoff/power_sources.toml
   * - routing, DRC, LVS
     - routing and LVS pass, DRC stopped
     - routing passes; LVS passes (10 of 10 items, the SRAMs as the kit's black boxes); DRC not finished within the session

Causes of what is left:

- The worst setup paths end on the enables of the bank input registers' clock gates. The
  enable is decoded from the frame phase through an ``o21ai_1`` that drives a 183 fF net
  (2.2 ns at the slow corner), and a gate's clock arrives about 0.7 ns before its
  registers' clock. The path also passes a hold buffer (``hold30698``) on the phase
  register's fanout. None of these endpoints is among the paths of r06's setup report. The
  repair after routing times the nets that it changes with their old parasitics, so it
  could not see what its own buffers did to this path.
- The slew and capacitance misses sit on nets that the repair buffered or created. Their
  routed length is known only after the next extraction, which the stage does not do.
- The comparison with the RTL (``rtl``) finds 102 of 13,914 registers whose next state
  differs, all of those listed in back substitution's control (``state``, ``count``,
  ``row``, ``column``, ``factor_entry_next`` and the load strobes). The final netlist equals
  the synthesized one and passes all nine bench runs, so the difference lies between the
  RTL and its synthesis. It was not analysed in this run.
- The through-bus output ``cc_out_data[23]`` misses its 3.7 ns budget by 0.512 ns. The
  path was not analysed in this run.

A second pass of the same stage on its own result, with fresh extraction, is the next
step for the setup, slew and capacitance misses. The placement is not timing-driven, which spreads the equalizer's
multiplier over the upper centre column; that is the cause upstream of the long nets.


Not run, or not finished
------------------------

- DRC was still running when this record was written, 50 minutes after it started,
  and with it the checks that follow (levels, goals, faults, record) and the run's
  verdict. The r06 database's DRC had not finished its front-end rules in 100 minutes
  either.
- The crossings entries were added after this run and checked on its netlist by
  ``signoff run --only crossings`` (7 of 7 items pass); the whole run was not repeated.
- A second pass of the repair after routing was not tried.
- The hand-off views were built (``build/views``: GDS, LEF, Liberty at the slow, typical
  and fast corners, netlist, SPEF, SDC of both modes); none of them was read back or
  checked against the block.
