Integration
===========

Ayutthaya-BEQ is delivered as a flat hard block for the hub demodulator chip. It sits
between the channelizer's burst capture on its west side and the demapper on its east
side, and it carries the continuous-carrier demodulator's soft-decision bus from west to
east. The chip provides both clocks, both resets, the test controls and the supply over
TopMetal2.


Pins by edge
------------

.. list-table::
   :header-rows: 1
   :widths: 12 28 22 38

   * - Edge
     - Group
     - Place (um along the edge)
     - Ports
   * - West
     - through-bus entry
     - 60 to 300 from the south
     - ``cc_in_data``, ``cc_in_valid``
   * - West
     - burst input
     - 330 to 480 from the south
     - ``burst_*``
   * - East
     - through-bus exit
     - 60 to 300 from the south
     - ``cc_out_data``, ``cc_out_valid``
   * - East
     - symbol output
     - 330 to 480 from the south
     - ``sym_*``
   * - South
     - register port
     - 260 to 40 west of the centre
     - ``csr_*``
   * - South
     - clocks and resets
     - within 30 of the centre
     - ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``
   * - South
     - test
     - 40 to 160 east of the centre
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``

West and east pins are on Metal3 and south pins on Metal2. The north edge has no pins.
The through-bus entry and exit are at the same height, so the neighbour's bus can run
straight through the block. The exact pin positions are in the LEF.


Port budgets
------------

The budgets below hold at the slow corner. Each port is driven by ``sg13g2_buf_4`` and
loaded with 10 fF. The time left inside the block is the period less the outside delay
and the 0.22 ns setup uncertainty.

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

Every output comes from a flop, and every input reaches a flop through at most a few
gates, so the block's side of each budget is a clock-to-output or a setup with a short
wire. The port registers sit near their pins. ``rst_n`` and ``reg_rst_n`` are
asynchronous and bounded to 7.35 ns to their synchronizers.


Through-bus
-----------

``cc_out_data`` and ``cc_out_valid`` repeat ``cc_in_data`` and ``cc_in_valid`` exactly
two ``clk`` cycles later. The two stages have no reset, so the bus keeps running through a
reset of either domain, and it has no handshake. The first stage sits near the west pins
and the second near the east pins. The chip's budget for the neighbour's bus must count
these two cycles. In scan test the through-bus flops are in the chains and the bus does
not pass data.


Clocks and resets
-----------------

``clk`` (136 MHz) and ``reg_clk`` (50 MHz) are asynchronous to each other, and neither is
derived from the other inside the block. Both enter at the centre of the south edge. In
shift mode the tester runs both at 25 MHz.

``rst_n`` and ``reg_rst_n`` assert asynchronously and are released through synchronizers
in their own domains, so the chip may release them at any time relative to the clocks.
Either may be asserted alone while the other domain runs, with the outcomes given in
:doc:`interface`. The usual sequence at power-up is:

1. Assert both resets with both clocks running, for at least three cycles of each clock.
2. Release them in either order.
3. Write ``COND_FRACTION`` and ``COND_MIN`` if other than their reset values, and the
   time-plan entry of each carrier before enabling it. The store is not cleared by a
   reset, so its entries are undefined after power-up.
4. Start the burst capture. It may offer samples at once, because ``burst_ready`` stays
   low until the block can take them.

After a reset of the clk domain alone, software rewrites ``COND_FRACTION`` and
``COND_MIN``. The time plan and the stored taps survive, but the tap-valid vector is
cleared. The demapper must accept a burst that ends without ``sym_last``, which happens
when ``rst_n`` cuts a burst's output.

``test_mode`` is 0 in functional operation and does not change while the block runs. In
scan test it is 1, and the tester holds both resets high during shift, so that shift never
resets a flop.


Power
-----

The block's supply pins are its vertical TopMetal1 straps, 4.0 um wide at 75.6 um pitch
over the whole core, for ``VDD`` and ``VSS``. The chip's horizontal TopMetal2 straps cross
them and connect with vias at the crossings. TopMetal2 is left entirely to the chip, and
the block places nothing on it.

The block's static IR drop is held to 3% of the supply on each rail, measured from the
crossings with the chip's TopMetal2 straps. It is assumed that the chip runs one ``VDD``
and one ``VSS`` TopMetal2 strap every 150 um across the block. That pitch is an
assumption to be confirmed by the sign-off run, which feeds the grid at those crossings.
The drop of the chip's own grid down to the crossings adds to the block's, so the chip
holds its share of the supply budget apart from these 3%.


Hand-off views
--------------

``make views`` builds the views into ``build/views`` from the routed database of the
block, after ``make finish``.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Content
   * - ``beq.gds``
     - the full layout, with the SRAM macros' own layout merged in
   * - ``beq.lef``
     - the abstract: outline, pins with their layers, and obstructions on the layers
       that the block uses
   * - ``beq_slow.lib``, ``beq_typ.lib``, ``beq_fast.lib``
     - the timing model of the functional mode at each corner
   * - ``beq.v``
     - the final Verilog netlist with scan stitched in
   * - ``beq.spef``
     - the parasitics extracted by the flow with the kit's OpenRCX rules, which hold one
       corner
   * - ``beq_func.sdc``, ``beq_shift.sdc``
     - the constraints of each mode, with the port budgets resolved against the block's
       clock tree

Each timing model is written in a session of its own with only its corner's Liberty loaded,
because a session with several corners gives the fast model the slow clock-to-output. The
models are written from the functional constraints without the driving cells on the inputs,
since a driving cell would be counted into every arc. Figures from these views are to be
measured.
