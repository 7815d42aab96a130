Integration
===========

Ayutthaya-BEQ is delivered as a flat hard block for the hub demodulator chip. It sits
between the channelizer's burst capture on its west side and the demapper on its east
side, and it carries the continuous-carrier demodulator's soft-decision bus from west to
east. The chip provides both clocks, both resets, the test controls and the supply over
its own TopMetal2 straps.

The figures in these notes come from release 1.1: run r18, the clean build at 9fbb601
and its record and release sign-off runs at 0321880, and the views that ``make views``
wrote from that build's final database (committed at d4921a6). Each table names the run
and the report or view it was read from.


Pins by edge
------------

The outline is 2,824.96 x 1,767.46 um. Places are measured from the south-west corner of
the outline and are the pin centres in the abstract of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 10 22 10 30 28

   * - Edge
     - Group
     - Layer
     - Place (um)
     - Ports
   * - West
     - through-bus entry
     - Metal3
     - y = 79.8 to 294.8
     - ``cc_in_data``, ``cc_in_valid``
   * - West
     - burst input
     - Metal3
     - y = 435.5 to 479.2
     - ``burst_*``
   * - East
     - through-bus exit
     - Metal3
     - y = 79.8 to 294.8
     - ``cc_out_data``, ``cc_out_valid``
   * - East
     - symbol output
     - Metal3
     - y = 448.1 to 476.7
     - ``sym_*``
   * - South
     - register port
     - Metal2
     - x = 1,152.5 to 1,227.4
     - ``csr_*``
   * - South
     - clocks and resets
     - Metal2
     - x = 1,382.9 to 1,385.8
     - ``reg_rst_n``, ``reg_clk``, ``clk``, ``rst_n``
   * - South
     - test
     - Metal2
     - x = 1,453.0 to 1,469.3
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``

The north edge has no pins. The floorplan places ``cc_in_data[n]`` and ``cc_out_data[n]``
at one height, the valids at y = 79.8 um and data bit n at 81.48 + 1.68 n um, every fourth
Metal3 track, so the neighbour's bus runs straight through the block. In release 1.0 the
pin placer had put the entry about 132 um above the exit. The other groups are where
release 1.0 had them. The exact pin shapes are in the LEF.


Port budgets
------------

The budgets below hold at the slow corner with 5% OCV. Each input is driven by
``sg13g2_buf_4`` and each output loaded with 10 fF. The time left inside the block is the
period less the outside delay and the 0.22 ns setup uncertainty. The outside hold budget
is 0 ns on every port.

.. list-table::
   :header-rows: 1
   :widths: 30 14 18 18 20

   * - Ports
     - Clock
     - Outside delay
     - Inside the block
     - Hold (outside)
   * - ``burst_*`` inputs, ``burst_ready``
     - ``clk``
     - 3.3 ns
     - 3.83 ns
     - 0 ns
   * - ``sym_*`` outputs, ``sym_ready``
     - ``clk``
     - 2.9 ns
     - 4.23 ns
     - 0 ns
   * - ``cc_in_data``, ``cc_in_valid``
     - ``clk``
     - 4.0 ns
     - 3.13 ns
     - 0 ns
   * - ``cc_out_data``, ``cc_out_valid``
     - ``clk``
     - 3.7 ns
     - 3.43 ns
     - 0 ns
   * - ``csr_*``
     - ``reg_clk``
     - 10 ns
     - 9.78 ns
     - 0 ns
   * - all ports in shift mode
     - both, 40 ns
     - 10 ns
     - 29.78 ns
     - 0 ns

Every outside delay is counted from the block's mean clock arrival at its registers, not
from the clock pin. The constraints refer each port delay to the register whose clock
arrives nearest that mean at every corner, and the constraint views name it
(``u_ingest/head_valid_q`` for ``clk`` and ``u_csr_front/hold_addr[7]`` for
``reg_clk`` in release 1.1). The chip's registers at the other end of each port must
therefore see their clock edge at the mean arrival given under Clocks. In release 1.1
every port meets its budget in both modes.

Every output comes from a flop, and every input reaches a flop through at most a few
gates, so the block's side of each budget is a clock-to-output or a setup with a short
wire. ``rst_n`` and ``reg_rst_n`` have no clocked budget. Each is bounded to 7.35 ns from
its pin to its synchronizer.


Clocks
------

``clk`` (136 MHz) and ``reg_clk`` (50 MHz) enter at the centre of the south edge, and
each drives a tree of its own inside the block. Neither is derived from the other. In
shift mode the tester runs both at 25 MHz.

.. list-table:: Clock arrival inside the block, release 1.1 (ns)
   :header-rows: 1
   :widths: 22 18 22 16 22

   * - Corner
     - ``clk``, mean
     - ``clk``, model
     - ``reg_clk``, mean
     - ``reg_clk``, model
   * - slow, 1.08 V, 125 C
     - 3.469
     - 2.217 to 3.789
     - 0.767
     - 0.572 to 0.594
   * - typical, 1.20 V, 25 C
     - 2.239
     - 1.401 to 2.477
     - 0.485
     - 0.376 to 0.390
   * - fast, 1.32 V, -40 C
     - 1.564
     - 0.955 to 1.750
     - 0.328
     - 0.270 to 0.278

The mean is the average arrival over the register clock pins in the sign-off timing with
extracted parasitics (the clocks check of run r18), and it is the edge that the port
budgets refer to. It is counted from the input of the ``sg13g2_buf_4`` that the
constraints put in front of every input, the clock pins included, so it holds that
cell's delay into the clock pin's load. The model columns are the shortest and longest
clock-tree paths (rising edge) of the Liberty models listed under Hand-off views, which
are written without that cell and count from the pin. Read at the slow corner on one
register each in release 1.0, the driving cell and the slower edge it gives added 0.30 ns
on ``clk`` and 0.16 ns on ``reg_clk``; this was not read again for release 1.1. The chip's tree should balance each clock pin of the block as a
sink with the models' insertion delay. The clock pins load the chip's tree with 0.208 pF
(``clk``) and 0.097 pF (``reg_clk``) at the slow corner, 0.191 and 0.089 pF at the
typical and 0.175 and 0.082 pF at the fast corner.

The port registers (483 on ``clk``, 79 on ``reg_clk``) lie within 0.457 ns of the
``clk`` mean at the slow corner, 0.285 ns at the typical corner and 0.208 ns at the fast
corner, and within 0.016 ns of the ``reg_clk`` mean. The sign-off limits are 0.5 ns and
0.6 ns. The worst are the through-bus second stage's flops, which stand at the east edge
about 1.4 mm east of the clock pin and see the clock late (release 1.0: 0.295, 0.172 and
0.125 ns). Clock slew at the register pins is at most 117 ps at the typical corner,
against 150 ps.

The ten SRAM clock pins are clocked ahead of their bank registers to meet the macros' hold
window, as the specification's clock tree section derives. On the released database, timed
against the views' extracted parasitics (``make clock-report-final``, whose mean register
arrivals equal the sign-off figures above), the lead over the mean register arrival is
0.929 to 0.970 ns at the slow corner and 0.507 to 0.544 ns at the fast corner. Store
bank 1 has the shortest lead and buffer channel 1 the longest. On the clock-tree database,
with wires estimated from placement, the lead read 1.177 to 1.203 ns and 0.520 to
0.543 ns. Hold is
met at every macro pin in the release sign-off. The lead is built inside the block and
asks nothing of the chip.

Only the register-port handshake crosses between the two clocks. Its request, acknowledge
and idle flags pass two-stage synchronizers, and the address, write data and read data
are held stable behind them. Each crossing path is bounded to 7.35 ns with no hold check,
and the sign-off crossing check passes in release 1.1 (7 of 7 items). The reset handling
of the handshake assumes that ``clk`` runs faster than ``reg_clk``, as it does at 136 and
50 MHz. ``reg_clk`` may also run slower than 50 MHz, and may stop between accesses, as
long as ``clk`` stays faster than it. A slower ``reg_clk`` lengthens the shortest
``rst_n`` pulse given under Resets.


Resets
------

``rst_n`` and ``reg_rst_n`` assert asynchronously and are released through two-stage
synchronizers in their own domains, so the chip may release them at any time relative to
the clocks. The usual sequence at power-up is:

1. Assert both resets with both clocks running, for at least three cycles of each clock.
2. Release them in either order.
3. Write ``COND_FRACTION`` and ``COND_MIN`` if other than their reset values, and the
   time-plan entry of each carrier before enabling it. The store is not cleared by a
   reset, so its entries are undefined after power-up.
4. Start the burst capture. It may offer samples at once, because ``burst_ready`` stays
   low until the block can take them.

Either reset may be asserted alone while the other domain runs, with the outcomes at the
ports given in :doc:`specification` under resets and in :doc:`interface` under resets and
accesses. For the chip they come to this. A reset of the clk domain alone drops the bursts
in flight, holds ``burst_ready`` and ``sym_valid`` low until the domain has cleared its
state, and holds register-port requests unanswered until then. The demapper must accept a
burst that ends without ``sym_last``. Software rewrites ``COND_FRACTION`` and
``COND_MIN`` afterwards. The time plan and the stored taps survive, but the tap-valid
vector is cleared. ``rst_n`` asserted alone must stay low for at least two ``clk``
cycles (14.7 ns), or two ``reg_clk`` cycles with a ``reg_clk`` slower than 50 MHz, so that
a read acknowledged across it returns one value. A reset of the reg_clk domain alone holds
``csr_ack`` low, and the register-port master abandons its access. The through-bus runs on
through either reset.

The testbench asserts each reset alone in mid-traffic and makes an access in the first
cycle after each one ends. Its pulses are 20 to 300 ns long on ``rst_n`` and 2 to 100 ns
on ``reg_rst_n``.

``test_mode`` is 0 in functional operation and does not change while the block runs.
When it is 1, each synchronizer's output follows its reset pin, so the tester controls
the resets directly.


Register port
-------------

The register port is a four-phase request and acknowledge on ``reg_clk``, given in full
in :doc:`interface`. The master holds ``csr_we``, ``csr_addr`` and ``csr_wdata`` from
raising ``csr_req`` until ``csr_ack`` rises, and raises its next request only after
``csr_ack`` has fallen. The number of ``reg_clk`` cycles to the acknowledge is not fixed,
because the request and the acknowledge each cross a synchronizer and a store access
waits for its turn. A master must not depend on a fixed count.


Through-bus
-----------

``cc_out_data`` and ``cc_out_valid`` repeat ``cc_in_data`` and ``cc_in_valid`` exactly
two ``clk`` cycles later. The data words pass whether ``cc_in_valid`` is high or low. The
two stages have no reset, so the bus keeps running through a reset of either domain, and
it has no handshake. From release 1.1 each bit enters and leaves at the same height, so
the neighbour's bus runs straight through the block, and the first stage sits beside the
west pins and the second beside the east pins, each flop within 100 um of its edge, so the ports see short wires
and the crossing of the block is a whole cycle between the stages. On release 1.1's
database with max RC (``make throughbus-report``) the input leg has 1.29 ns of slack with
at most 150 um of wire, the crossing 4.82 ns over 2,976 um with its repeaters, and the
output leg 2.34 ns with at most 297 um. The chip's budget for
the neighbour's bus must count these two cycles. In scan test the through-bus flops are
in the chains and the bus does not pass data.


Power
-----

The block's supply pins are its vertical TopMetal1 straps and the TopMetal1 sides of its
core ring. The chip's horizontal TopMetal2 straps cross them and connect by TopVia2 at
the crossings. TopMetal2 is left entirely to the chip, and the block draws nothing on it.

.. list-table:: TopMetal1 supply shapes, abstract of release 1.1 (as in 1.0)
   :header-rows: 1
   :widths: 18 10 12 36 24

   * - Shape
     - Net
     - Width
     - Centre lines (x, um)
     - Extent (y, um)
   * - straps
     - ``VSS``
     - 4.0 um
     - 33.76 + 75.6 k, k = 0 to 36
     - 6.18 to 1,762.86
   * - straps
     - ``VDD``
     - 4.0 um
     - 71.56 + 75.6 k, k = 0 to 36
     - 6.18 to 1,762.86
   * - ring
     - ``VDD``
     - 5.0 um
     - 6.16 and 2,818.64
     - 6.18 to 1,762.86
   * - ring
     - ``VSS``
     - 5.0 um
     - 13.16 and 2,811.64
     - 13.18 to 1,755.86

The straps follow the power-grid script (75.6 um pitch for each net and 13.6 um offset
from the core's west edge at x = 20.16 um), so ``VDD`` and ``VSS`` alternate every
37.8 um.

The static drop was computed with the supply fed where the chip's TopMetal2 straps are
assumed to cross these shapes. The assumption is one ``VDD`` and one ``VSS`` strap every
150 um, ``VDD`` at y = 60.18 + 150 k (k = 0 to 11) and ``VSS`` at y = 135.18 + 150 k
(k = 0 to 10), that is 37.5 um and 112.5 um above the lowest standard-cell row at
y = 22.68 um. Each crossing with a strap or ring side of the same net is one ideal source
on TopMetal1 (4 x 4 um on a strap, 5 x 5 um on the ring), 468 for ``VDD`` and 429 for
``VSS``. ``scripts/power_sources.tcl`` writes them from the routed grid, and the sign-off
run compares its output with signoff/power_sources.toml. If the chip places its straps
elsewhere, the pitch and offsets in that script are changed to the chip's and the drop
is measured again.

.. list-table:: Static IR drop, release 1.1 sign-off (run r18)
   :header-rows: 1
   :widths: 10 22 40 28

   * - Rail
     - Block's drop
     - Worst place (um)
     - Left for the chip
   * - ``VDD``
     - 0.393% (4.72 mV)
     - ``hold30695`` at (22.3, 208.2)
     - 2.61% (31.3 mV)
   * - ``VSS``
     - 0.182% (2.19 mV)
     - ``sram_clock_buffer_root`` at (1,416.0, 1,285.5)
     - 2.82% (33.8 mV)

The limit is 3% of 1.2 V, 36 mV on each rail. The block's drop and the drop of the
chip's own grid down to the crossings add, so the last column is what remains for the
chip's supply path, its TopMetal2 straps and its TopVia2, if the chip holds the whole
path to 3%. The block's figure holds only for feeds at least as dense as the assumed
crossings. It was computed at 1.2 V with the block's 128.6 mW at the typical corner,
which the power check takes from the sustained workload run, about 108 mA on each rail.
The worst ``VDD`` point lies at the west edge, among the through-bus first stage's 129
flops that release 1.1 places there; release 1.0's worst point, 0.210%, was 53 um south
of it. The cause of the higher figure was not analysed further.

The flow's own final report also prints a static drop (3.76% on ``VDD`` and 4.03% on
``VSS`` for the released database). That analysis reads no switching activity, so it
assumes 586 mW at the slow corner, and it uses none of the feed points above. It is not
the block's figure.


Fill and density
----------------

The block holds filler cells and no metal fill. After detailed routing the rows are filled
with ``sg13g2_fill_1`` and ``sg13g2_fill_2`` only (36,963 and 402,278 cells,
1.527 mm\ :sup:`2`, in the released database). Decap cells are left out, because cells added after
routing can break spacing to the wires. The flow's density-fill stage copies the routed
database unchanged, since metal fill is not enabled, and the released GDS has no shape on
any filler datatype and none on TopMetal2.

The kit's density deck was not run on the block. It checks the global density of Activ,
GatPoly, Metal1 to Metal5, TopMetal1 and TopMetal2, with at least 25% on TopMetal2, and
the density of Activ and of Metal1 to Metal5 in every 800 x 800 um window. TopMetal2
belongs to the chip, so the block alone fails that rule by construction, and the sign-off
run notes that density was not checked. The chip's fill
and density check must run on the merged layout and place fill inside the block's outline
as well. The abstract obstructs Metal1 to TopMetal1 over the whole block, so a fill run
that reads only the LEF leaves those windows empty. The block's own layer densities were
not measured.


Test
----

Every flop is a muxed scan flop in one of eight chains. Shift runs both clocks at 25 MHz
with ``test_mode`` and ``scan_en`` high and both resets held high, and ``scan_en`` also
opens every clock gate. Only shift is a constrained test mode. A capture cycle with
``scan_en`` low is not timed as a mode of its own.

.. list-table:: Scan chains, final netlist of release 1.1
   :header-rows: 1
   :widths: 20 20 20

   * - Chains
     - Clock
     - Flops each
   * - 0 to 2
     - ``clk``
     - 1,961
   * - 3 to 6
     - ``clk``
     - 1,960
   * - 7
     - ``reg_clk``
     - 86

The 13,809 flops were shifted through all eight chains of the final netlist in the
project's scan simulation. The chains are stitched by location after global placement,
so their order is taken from the final netlist. No chain crosses domains, and none ends
on a synchronizer's first stage.

Both modes of the sign-off hold ``scan_en`` constant, so its tree is timed by a report of
its own (``make scan-enable-report``). In shift mode at the slow corner with max RC, and
with the 10 ns input delay that the shift constraints give ``scan_in``, ``scan_en``
reaches the last of its 13,843 pins (13,809 scan flops and 34 clock gates) 7.40 ns after
the port on release 1.1's database (8.37 ns in 1.0). The least setup slack against the
40 ns shift clock is 21.35 ns, at the test enable of the scheduler's hand-off clock gate
(``u_scheduler/u_handoff_gate_0``), so the chip may deliver ``scan_en`` up to about 31 ns
after the shift clock edge.

The SRAMs are not in the chains and have no test access from the chip. The wrapper ties
every BIST input of each macro low (``A_BIST_EN``, ``A_BIST_CLK``, ``A_BIST_MEN``,
``A_BIST_WEN``, ``A_BIST_REN``, ``A_BIST_ADDR``, ``A_BIST_DIN``, ``A_BIST_BM``) and
``A_DLY`` high, and the buffer banks tie ``A_BM`` high. The flow gives each of these
pins its own tie cell, 206 at each buffer bank and 142 at each store bank in the
released database. The
store can be written and read over the register port (time plan) and its taps read back.
The burst buffer is reached only through the burst path.


Estimates
---------

These figures rest on models rather than on the layout itself:

- Every SRAM figure comes from the kit's views of ``RM_IHPSG13_1P_256x64_c2_bm_bist``:
  Liberty at the slow, typical and fast corners, a LEF abstract, a GDS and a behavioural
  Verilog model. The fast Liberty of the macro is at -55 C, against -40 C for the
  standard cells. DRC and LVS treat the macros as black boxes, so nothing inside them is
  checked.
- The bench and the gate-level runs use the behavioural macro model, which checks
  function and not macro timing.
- The static drop places each macro's power on its supply pins and does not model the
  macro's own grid. Its sources are ideal and sit at assumed crossings. The power behind
  it is from the typical corner, and glitch power is left out, because the activity comes
  from a simulation without cell delays.
- The routed SRAM clock lead was measured with both corners loaded in one session, the
  slow corner against max RC and the fast corner against min RC. Its mean register
  arrivals equal those of the sign-off, which times one corner a session.
- The kit's extraction rules hold one nominal corner, and sign-off scales the
  capacitance by 1.12 for the slow corner and by 0.88 for the fast corner.


Hand-off views
--------------

``make views`` builds the views into ``build/views`` from the final database, the one that
the sign-off run judges. The release set was built by ``make -j3 views`` at 9fbb601 in
run r18, whose record sign-off and release runs judged the same database; the run record
gives the views read as an integrator would: pins, layers and obstructions in the LEF,
the arcs, pin capacitances and clock paths of each timing model, and the reference
registers of the constraints. Each file is its own make target, so ``make -j4 views``
builds them side by side.

The abstract, the three timing models and the constraints of both modes are also
committed in ``views/``, and the sign-off compares them with the ones that the build
writes, so a change of the layout that moves a pin, an arc or a budget shows in the
sign-off until they are committed again.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Content
   * - ``beq.gds``
     - the full layout, with the SRAM macros' own layout merged in
   * - ``beq.lef``
     - the abstract: outline, pins with their layers, the TopMetal1 supply pins, and
       obstructions on Metal1 to TopMetal1 over the whole outline with openings to the pins
   * - ``beq_slow.lib``, ``beq_typ.lib``, ``beq_fast.lib``
     - the timing model of the functional mode at each corner, each timed against the
       parasitics of its own RC corner (max, nominal and min)
   * - ``beq.v``, ``beq_pg.v``
     - the final netlist with scan stitched in, without and with supply pins, physical-only
       cells left out
   * - ``beq_max.spef``, ``beq_nom.spef``, ``beq_min.spef``
     - the parasitics from the kit's OpenRCX rules, which hold one nominal corner, with the
       capacitance scaled by 1.12, 1.00 and 0.88, as sign-off does
   * - ``beq_func.sdc``, ``beq_shift.sdc``
     - the constraints of each mode, with the port budgets resolved against the block's
       clock tree at the slow corner

Each extraction and each timing model is written in a session of its own, with only its
corner's Liberty loaded, because a session with several corners gives the fast model the
slow clock-to-output. The models are written from the functional constraints without the
driving cells on the inputs, since a driving cell would be counted into every arc. Their
arcs are measured from the block's clock pins, so they contain the block's insertion
delay. Measured from the pin, an input of the ``clk`` domain must be held 1.6 to 2.8 ns
after the edge at the slow corner, which is why the chip clocks its port registers at the
block's mean arrival and not at the pin. An output pin's capacitance in the models is the
block's own wire to its port register, up to 0.45 pF on ``sym_last`` at the slow corner
and at most 12 fF on ``cc_out_data`` (0.72 pF in release 1.0), and the inputs load the
chip with 4.7 fF (``cc_in_data[126]``) to 380 fF (``burst_i[13]``). The model writer lists ``VDD`` and ``VSS`` as signal inputs, and the
generator removes them, so a chip's timing and synthesis tools see only the signal pins.
The supplies are in the abstract and in ``beq_pg.v``.

The abstract is written by the flow (``write_abstract_lef``) and then reworked by
``scripts/abstract_lef.py``. Metal1 to TopMetal1 are obstructed over the whole outline,
to every edge. On Metal2 and Metal3 the obstruction is cut back around each signal pin by
the layer's minimum spacing (0.21 um), from the pin to its edge, and on TopMetal1 around
each supply strap by 1.64 um, so the chip can reach every signal pin from outside on its
own layer and drop TopVia2 anywhere on the straps. Nothing is drawn on TopMetal2.
``make check-lef`` checks that geometry on the committed abstract, in CI and each time
``make views`` writes one.

``make chip-trial`` places the block from its abstract and slow model in a die with
403.2 um of margin all round, with a register on every block pin, a chip pin for each of
them, and a TopMetal2 grid joined to the block's straps at the crossings assumed under
Power, and routes it with OpenROAD's global and detailed routers on Metal2 to Metal5.
On the committed views it reaches all 447 signal pins, with 890 nets routed, no routing
violation and 468 and 429 TopVia2 on ``VDD`` and ``VSS``, in 34 s on four threads (run r18).
