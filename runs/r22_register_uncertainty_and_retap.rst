Run r22: register clock uncertainty, gate re-tap and the channel-mouth overflow
===============================================================================

Commit: 210474c, in the project's own checkout with the locked limits beside it and
``build`` a link to an emptied folder under ``/var/cache``, at ``NUM_CORES=12``. Command:
``make -j3 NUM_CORES=12 views``. The clock tree stage stopped at its own check
(FLW-0943). The tree stage and global routing were then tried on a copy of this run's
placement, at ``NUM_CORES=4``, with the inputs of later commits. It signs off nothing.

Inputs against r20 and r21
--------------------------

- constraints/beq_flow.sdc gives every edge-triggered register clock pin the clock's own
  0.22 ns setup uncertainty after the gates' 0.48 ns, because a pin's uncertainty follows
  the clock down to the registers below the gate.
- The re-tap aims the free tree at 3.72 ns (slow, before extraction) in place of 3.66 ns,
  and the gated levels at the free registers' measured mean.

Synthesis is unchanged from r19 and r20: 114,475 cells, 2.655 mm\ :sup:`2`.

Register uncertainty lost in the scan swap
------------------------------------------

Placement repair ended at -0.45 ns (TNS -6.85), worst at the store's read register, and
that path still carried 0.48 ns of uncertainty at a flop:

.. code-block:: text

   -0.480    6.870   clock uncertainty
             6.870 ^ u_store/rdata_q[60]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                     -0.447   slack (VIOLATED)

The floorplan stage's SDC held 13,835 register settings, but on the scan flops' ``SCE``
pins (``set_clock_uncertainty -setup 0.2200 [get_pins {u_store/rdata_q[60]$_DFF_P_/SCE}]``).
The flow SDC is read on the synthesized netlist, and ``scan_replace`` then swaps each flop
for its scan twin, whose pin of the same index is ``SCE``. flow/scan_replace.tcl now sets
the register clock uncertainty again after the swap (39c7a48). The tree stage reads the
flow SDC again, so from the tree on this run was timed as intended.

Tree stage
----------

The re-tap put the free registers at 3.700 ns, but on the first gating level two groups
moved back and forth between two nets in every pass, and the last pass left the worst
group where it stood:

.. code-block:: text

   gated subtrees: level of 59 trees, pass 6, 79 groups, mean offset -0.051 ns, worst 0.167 ns
   gated subtrees: 1615 free registers, mean 3.700 ns (slow)
   [ERROR FLW-0943] u_solver/u_factor_rf/g_entry\[3\].u_entry_gate/u_cell registers at 3.533 ns, free registers at 3.700 ns

Groups moved a short way, with no repeater, landed about 0.07 ns earlier than the wire
model said, so the gated levels ended early on average. flow/cts_post.tcl now keeps each
group's measured offset on every net it has hung on and never moves it to one of those
again, except back to its best one in the last pass, and corrects the wire model by the
mean error of the groups moved in the pass before (from the second pass on). On a copy of
this placement the stage then passed its checks:

.. code-block:: text

   gated subtrees: level of 59 trees, pass 6, 79 groups, mean offset -0.012 ns, worst 0.100 ns, wire model corrected by -0.071 ns
   gated subtrees: 1615 free registers, mean 3.706 ns (slow)
   gated subtrees: 138 gates, 12112 registers behind them, every gate within 0.15 ns of the free mean

That trial also used the correction from the first pass, which e991e62 leaves out, so the
stage as committed was first run in r23.

Global routing
--------------

On the trial's tree, global routing with the reserves of release 1.1 (0.60 on Metal2,
0.40 on Metal3, 0.10 on Metal4 and Metal5) ended with congestion after its extra
iterations:

.. code-block:: text

   Metal3          764720        382490           50.02%             1 /  0 /  2
   Metal4          946447        156631           16.55%             1 /  1 /  4
   Metal5         1015051        251034           24.73%             1 /  0 /  8
   Total          3099963        972339           31.37%             3 /  1 / 14
   [ERROR GRT-0116] Global routing finished with congestion.

The last congestion report puts all of them at x = 2,016 to 2,045 um, y = 1,202 to
1,281 um, the mouth of buffer channel 3, each one track over. The nets there are the first
rotation element's (571 of its cells lie within 100 um), buffer channel 3's odd bank and
one re-tap trunk. r20 overflowed at the same place.

A reserve for the four channel mouths alone (``set_global_routing_region_adjustment``,
0.25 on Metal3 and 0 on Metal4 and Metal5, 60 um either side of each column edge) was
tried next and stopped by hand: the router's resource table then counted more Metal4 than
exists,

.. code-block:: text

   Metal4     Vertical      1090887       3041813          -178.84%
   Metal5     Horizontal    1169031       1668155          -42.70%

and 2,345 gcells were over after 25 iterations, most of them over the macros with no
capacity. The regions reach 60 um into the macro columns, and the setting appears to
replace the macros' blockage there. It was dropped. flow/grt_layers.tcl instead holds back
0.35 of Metal3 and 0.05 of Metal4 and Metal5 everywhere, and global routing may end with a
few gcells over (``-allow_congestion``), which detailed routing clears on the tracks that
the reserve keeps back (2bf8121). Both were first run in r23.

Not run: detailed routing and everything after it.
