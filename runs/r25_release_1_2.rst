Run r25: release 1.2
====================

Run r25 is the build of release 1.2. It carries the ingest's extra write slot, the power
grid on the Metal1 rails, Metal5 and TopMetal1 without Metal4 straps, the clock buffer
beside each clock pin and the 3.74 ns tree aim, and closing passes that hold register
clock pins to 0.18 ns of slew. ``make signoff SIGNOFF_FLAGS=--record`` on it gave SIGNOFF
PASS (30 checks), at 92.123 mW on the sustained workload (release 1.1: 130.1 mW), and the
drop-in check against release 1.1 passes. The ``--release`` run on the same build at
88b9c7d gave SIGNOFF PASS with the release bars (31 checks, the record equal), so commit
88b9c7d is release 1.2.

Build
-----

The build ran in the project's own checkout, with ``build`` a link to an emptied folder
under ``/var/cache``, at ``NUM_CORES=12`` with ``make -j3 views NUM_CORES=12``, from the
stage inputs of 47e532c. A first start at c58c233 was stopped in placement, because the
control unit bench failed on its RTL (below), and the folder was emptied again. The commits after 47e532c change no stage input.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figure
   * - synthesis
     - 2 min
     - 114,558 cells, 2.659 mm\ :sup:`2`
   * - floorplan, grid
     - 1 min
     - grid inserted in 5 s
   * - placement and repair
     - 40 min
     - -0.13 ns after repair (r24: -0.287)
   * - clock tree
     - 17 min
     - free registers 3.732 ns (aim 3.74), every gate within 0.10 ns, 881 hold buffers
   * - global route
     - 18 min
     - -0.04 ns, tns -0.17 ns, no overflow (r24: -0.56 ns)
   * - detailed route
     - 26 min
     - 0 violations
   * - repair round
     - 11 min
     - first extraction -0.07 ns setup, -0.02 ns hold (r24: -0.33, -0.14), 22 clock pins
       and 9 long nets buffered, 117 hold buffers
   * - closing passes
     - 62 min
     - four passes, the fourth met every margin
   * - finish, views
     - 17 min
     -

Closing passes
--------------

Figures at the start of each pass (``5_close_passes.txt``):

.. code-block:: text

   pass 1: setup -0.157 ns, tns -0.162 ns, hold 0.032 ns, slew pins over 90%: 26,
           capacitance pins over 90%: 38, antenna pins: 43, clock pins over 0.18 ns: 1
   pass 2: setup 0.029 ns, tns 0.000 ns, hold 0.051 ns, slew pins over 90%: 4,
           capacitance pins over 90%: 2, antenna pins: 0, clock pins over 0.18 ns: 3
   pass 3: setup 0.073 ns, tns 0.000 ns, hold 0.012 ns, slew pins over 90%: 0,
           capacitance pins over 90%: 0, antenna pins: 0, clock pins over 0.18 ns: 0
   pass 4: setup 0.083 ns, tns 0.000 ns, hold 0.051 ns, slew pins over 90%: 0,
           capacitance pins over 90%: 0, antenna pins: 0, clock pins over 0.18 ns: 0

The registers of ``u_ingest``'s write data stand in the full rows under the SRAMs. The
repair round buffered 15 of their clock pins for slew, and the placer moved those buffers
up to 121 um. Pass 1 buffered one more pin, and pass 2 three, two of whose buffers the
placer moved 216 and 228 um. The next extraction read none over 0.18 ns.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` (about 27 min):

.. code-block:: text

   figures: ... synth_cells=1.1455e+05 ... cell_area_um2=2.0426e+06 wire_length_um=7.0505e+06
   power_mw=92.123 period_ns=7.35 setup_slack_ns=0.083421 hold_slack_ns=0.000865 ...
   SIGNOFF PASS beq: 30 passed; not applicable: frozen, levels, faults, record

``make signoff SIGNOFF_FLAGS=--release`` on the same build at 88b9c7d (about 34 min):

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS beq: 31 passed; not applicable: frozen, levels, faults

The project's own tests in the same make run passed: 13,816 scan flops shifted through 8
chains, no unknown control output in 631 samples of the four-state run, and the sum-bit
proof, each with its fault run failing as it must. The static drop is 0.12% on ``VDD``
(1.44 mV) and 0.10% on ``VSS`` (r24: 0.151% and 0.166% with Metal4 straps). DRC (main
deck) and LVS pass; the kit's extra rules and density were not run. Hold slack at
sign-off is +0.0009 ns, far below the +0.051 ns that the last closing pass read.

Drop-in check
-------------

``make dropin DROPIN_VIEWS=build/views`` against release 1.1 passes:

.. list-table::
   :header-rows: 1

   * - figure
     - r25
     - release 1.1
   * - mean ``clk`` arrival, slow, typical, fast (ns)
     - 3.482, 2.230, 1.540
     - 3.469, 2.239, 1.564
   * - ``clk`` pin load, slow (pF)
     - 0.020
     - 0.208
   * - ``reg_clk`` pin load, slow (pF)
     - 0.021
     - 0.097
   * - largest burst and symbol pin, slow (fF)
     - 20.8, 16.6
     - 380.1, 452.1
   * - largest register-port pin, slow (fF)
     - 205.8 (``csr_rdata[24]``)
     - 163.1
   * - ``rst_n``, slow (fF)
     - 148.7
     - 213.8

The port registers stand within 0.307, 0.168 and 0.109 ns of the mean at the slow,
typical and fast corners (target 0.40 ns). The SRAM clock pins lead the mean by 1.157 to
1.196 ns at the slow corner and 0.526 to 0.555 ns at the fast one. Clock gating setup is
+0.561 ns at the slow corner and hold +0.128 ns at the fast one.

First start
-----------

With the extra slot open to any backlog, the control unit bench's basic run, whose
source runs faster than one sample in four cycles for four bursts, read ``SOLVE_MAX``
5,060 cycles against 4,288: its bursts were no longer held back at the input and queued
behind the solver instead. The slot is now taken only against a credit of one for each
zero-padded word, so a faster source is held to one word a frame as before, and both
benches pass.

Not met or not run
------------------

- Register-port outputs (``csr_rdata``, up to 205.8 fF) and ``rst_n`` (148.7 fF) still
  load the models above the 50 fF set for release 1.2. No flow step holds them.
- The power table by group, unit and register bank (``make power-table``) and the
  throughbus and ``scan_en`` reports were not run on r25. The chip-level trial runs on the
  committed 1.2 views in CI and reached 447 of 447 pins with no violation.
