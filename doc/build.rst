Build
=====

The build runs from the project's root with ``make``. Each stage saves its database under
``build/flow`` and is redone only when the content of its inputs or of the stage before it
changes. ``NUM_CORES`` sets the thread count of the layout tools (default 8). Runs at one
thread count repeat exactly, so a run record names the count it used.


Environment
-----------

- OpenROAD-flow-scripts in ``FLOW_HOME`` (default ``/opt/orfs/flow``), with OpenROAD and
  Yosys.
- The IHP SG13G2 kit in ``PDK_ROOT`` (default ``/opt/pdk``).
- Verilator for the bench, Icarus Verilog 13 or later for the netlist scan and four-state
  tests, KLayout, ImageMagick for the layout picture, and Python 3 with NumPy for the
  model.
- The ``signoff`` command, which is the project's sign-off.


Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Target
     - Result
   * - ``make -j2 ci``
     - the test command: ``signoff run signoff/beq.toml --only lock,design,bench,mutants,coverage``
       beside the flow through global placement, then ``signoff run --early`` on the
       placed database, the floorplan check on that database and on two damaged copies (one
       macro turned, one scan link cut), each of which must fail, and the proof that the
       filter multiplier's sum bits 31 to 33 are constant, with the same proof failing on
       bit 30, and the bank coverage of the bench with its failing case
   * - ``make banks``, ``make banks-fails``
     - the bank coverage of the bench and of the buffer's unit bench for the memory map
       (see the specification's memory map), and the same check on runs that leave banks
       untouched and with no unit bench seed, each of which must fail
   * - ``make synth``
     - synthesized netlist
   * - ``make floorplan``
     - outline, macros, pins, power grid, scan flops
   * - ``make place-gp``, ``make place``
     - global placement, then repair, detailed placement and timing repair
   * - ``make check-placed``, ``make picture``
     - floorplan targets on the legal placement, placement picture by unit
   * - ``make cts``, ``make clock-report``
     - clock tree with the SRAM clock lead, then its figures
   * - ``make grt``, ``make route``
     - global and detailed routing
   * - ``make eco``
     - one round of repair on the routed database against its extraction, with only the
       changed nets routed again
   * - ``make close``
     - closing passes on the routed database, each against a fresh extraction of the one
       before. A pass sizes drivers, puts a buffer beside each SRAM output near its limit,
       repairs setup by sizing and hold by buffering, and places a diode beside each gate
       over the antenna ratio. The stage ends when every slew and capacitance is below 90%
       of its limit, setup slack is at least 0.03 ns and hold slack at least 0.02 ns, and
       fails the build after ``CLOSE_PASSES`` (5) passes. Its log gives the figures of each
       pass. A build that is stopped in this stage and started again keeps the passes that
       had finished, as long as the stage's inputs are unchanged.
   * - ``make finish``
     - fill, final report, final database and GDS
   * - ``make routed-picture``
     - ``runs/routed.png`` from the final report's image
   * - ``make views``
     - the hand-off views in ``build/views`` (see :doc:`integration`); one target a file,
       so ``make -j4 views`` builds them side by side
   * - ``make clock-report-final``
     - the clock report on the final database, timed against the views' max and min RC
       parasitics: insertion delay, port registers and the routed SRAM clock lead
   * - ``make power-sources``
     - static-drop feed points from the routed grid, compared at sign-off with
       ``signoff/power_sources.toml``
   * - ``make outline``
     - the 52% outline of the current netlist, to set against the frozen one
   * - ``make sum-constant``
     - proof that the filter multiplier's sum bits that the RTL drives as constants
       (``SUM_ONES``) are 1 after every product
   * - ``make signoff``
     - the whole build, the feed points, the clock report, the netlist scan and four-state
       tests and the sum proof with their fault runs, then ``signoff run signoff/beq.toml``.
       ``SIGNOFF_FLAGS=--record`` writes the run's figures to ``runs/signoff.csv``, which the
       record check compares later runs with, and ``--release`` applies the release bars.
