r01: first synthesis
====================

The first synthesis of the whole RTL used the flow's default ABC script (delay mapping)
with ``NUM_ROT`` = 2. Yosys finished, but OpenROAD could not read the netlist:

.. code-block:: text

   [ERROR STA-0171] 1_2_yosys.v line 483992, syntax error

The equalizer's tap step ports were declared ``signed``, which Yosys keeps in the port
list and the OpenSTA Verilog reader rejects. The keyword was removed from the two ports
(``beq_eq_taps``, ``beq_lms``); the arithmetic inside is unchanged because both ports
are sign-extended by hand.

The cell count was far above the plan. The delay script buffers heavily, so 39,608 of
the 121,315 cells were buffers, and the two CORDIC rotation elements alone held 30,243
cells each. The floorplan's early repair reported the worst path inside a rotation
element, 6.2 ns short of the 7.35 ns period.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells (all)
     - 121,315
   * - buffers
     - 39,608
   * - cell and macro area
     - 2.757 mm\ :sup:`2`
   * - worst path at floorplan (no wires)
     - -6.2 ns, ``u_solver/u_array/g_element[0].u_rotator/p2_bi[6][23]``
