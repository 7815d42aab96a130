r02: area mapping and the choice of NUM_ROT
===========================================

The delay script of r01 spent a third of the netlist on buffers that placement removes
again, and it sized the outline from them. Synthesis now maps with ABC's area script
(``ABC_AREA = 1``), placement removes the remaining ABC buffers, and the resizer
rebuilds what timing needs.

Both values of ``NUM_ROT`` that the plan accepts were synthesized with the same flow.
Neither comes near the planned 32,000 cells, because each rotation element carries six
24-bit CORDIC datapaths (two for the phase pass, four for the real rotation of the factor
row) and the cell library has no full-adder cell, so every adder bit costs several gates.
``NUM_ROT`` = 2 is the count nearest 32,000 and is kept.

.. list-table::
   :header-rows: 1

   * - synthesis
     - NUM_ROT
     - cells
     - buffers
     - ties
     - cell and macro area (mm\ :sup:`2`)
   * - r01, delay script
     - 2
     - 121,315
     - 39,608
     - 
     - 2.757
   * - r02, area script
     - 2
     - 107,125
     - 12,787
     - 121
     - 2.415
   * - r02, area script
     - 3
     - 135,154
     - 16,656
     - 122
     - 2.751

Cells by unit, from separate syntheses of each unit with the typical Liberty (these
exclude the flow's port buffers and differ from the flat counts by a few percent):

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - plan
   * - QR array (two rotation elements, array logic, schedule table)
     - 27,400
     - 15,000
   * - factor register file
     - 5,300
     - 5,000
   * - back substitution
     - 9,100
     - 3,000
   * - solver loader and control
     - 1,200
     - (in the above)
   * - equalizer
     - 13,500
     - 6,000
   * - ingest, scheduler, store, register port
     - 8,900
     - 3,500
   * - burst buffer datapath
     - 1,800
     - 2,500
   * - through-bus
     - 260
     - 300

The locked planned size is 64,000 cells, and sign-off allows 1.5 times that in the
synthesized netlist, buffers and ties aside. The r02 netlist holds about 94,200 such
cells, so it fits with little room; the plan's 32,000 is missed by a factor of three.
The outline follows the measured area: a 2,797.6 x 1,748.6 um die (1.5999:1) at 51.99%
starting utilization, against the plan's estimate of about 2,281 x 1,440 um.
