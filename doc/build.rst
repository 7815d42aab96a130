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
       placed database, the floorplan check on that database and on three damaged copies
       (one macro turned, one scan link cut, one through-bus flop and exit pin moved), each
       of which must fail, the proof that the filter multiplier's sum bits 31 to 33 are
       constant, with the same proof failing on bit 30, the bank coverage of the bench, the
       control unit bench, the abstract check and the chip-level trial on the committed
       views, each with its failing case
   * - ``make banks``, ``make banks-fails``
     - the bank coverage of the bench and of the buffer's unit bench for the memory map
       (see the specification's memory map), and the same check on runs that leave banks
       untouched and with no unit bench seed, each of which must fail
   * - ``make unit-control``, ``make unit-control-fails``
     - the control unit bench (ingest, scheduler, buffer, store and register port with
       models of the solver and the equalizer), and the same bench on a copy of the RTL
       whose tap write-back also writes the time-plan bits, which must fail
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
       sizes up the clock buffer of each register clock pin over 0.18 ns of slew (or puts a
       buffer beside the register), repairs setup by sizing and hold by buffering, and
       places a diode beside each gate over the antenna ratio. The stage ends when every
       slew and capacitance is below 90% of its limit, no register clock pin is over
       0.18 ns, setup slack is at least 0.03 ns and hold slack at least 0.02 ns, and
       fails the build after ``CLOSE_PASSES`` (7) passes. Its log gives the figures of each
       pass. A build that is stopped in this stage and started again keeps the passes that
       had finished, as long as the stage's inputs are unchanged.
   * - ``make finish``
     - fill, final report, final database and GDS
   * - ``make routed-picture``
     - ``runs/routed.png`` from the final report's image
   * - ``make views``
     - the hand-off views in ``build/views`` (see :doc:`integration`); one target a file,
       so ``make -j4 views`` builds them side by side. The abstract is checked as it is
       written. The abstract, the timing models and the constraints are committed in
       ``views/``, and the sign-off compares them with the built ones
   * - ``make check-lef``, ``make check-lef-fails``
     - the abstract's obstructions, pin openings and outline (``LEF=`` names another file
       than ``views/beq.lef``), and the same check on copies with a pin covered, a shape on
       TopMetal2 and the obstructions cut short of the north edge, each of which must fail
   * - ``make chip-trial``, ``make chip-trial-fails``
     - a chip-level trial of the committed abstract and slow model (``CHIP_VIEWS=build/views``
       for the built ones): the block in a larger die with a register on every pin, joined
       to a TopMetal2 grid and routed, which must end with every net routed and no
       violation, and the same trial with one pin covered, and its check on a route with a
       wire cut, which must fail
   * - ``make throughbus-report``, ``make scan-enable-report``
     - through-bus slack and longest wire of each leg, and the ``scan_en`` arrival at every
       scan flop and clock gate in shift mode, on the final database with max RC
   * - ``make clock-report-final``
     - the clock report on the final database, timed against the views' max, nominal and
       min RC parasitics: insertion delay and port-register spread by port group at the
       slow, typical and fast corners, and the routed SRAM clock lead
   * - ``make dropin``, ``make dropin-fails``
     - release 1.2 against release 1.1's views and final clock report in
       ``tests/fixtures/release_1_1``: outline, every pin, clock pin loads, port budgets and
       constraints, and the mean ``clk`` arrival within 0.10 ns at each corner
       (``DROPIN_VIEWS=build/views`` for the built views), and the same check with one pin
       moved and with the typical mean 0.11 ns late, each of which must fail
   * - ``make dropin-views``, ``make dropin-views-fails``
     - the same without the clock report, on the committed views, with copies that move a
       pin, raise the ``clk`` load 0.01 pF above release 1.1's and change an input budget, each of
       which must fail
   * - ``make power-table``
     - after ``make signoff``, power by group, unit, clock root and tree level and every
       register bank's clock and flop power with its share of workload cycles that load a
       new value, in ``build/power_measure``
   * - ``make power-sources``
     - static-drop feed points from the routed grid, compared at sign-off with
       ``signoff/power_sources.toml``
   * - ``make outline``
     - the 52% outline of the current netlist, to set against the frozen one
   * - ``make sum-constant``
     - proof that the filter multiplier's sum bits that the RTL drives as constants
       (``SUM_ONES``) are 1 after every product
   * - ``make signoff``
     - the whole build, the views, the feed points, the clock report, the netlist scan and four-state
       tests and the sum proof with their fault runs, then ``signoff run signoff/beq.toml``.
       The drop-in check is not part of it and runs as ``make dropin``.
       ``SIGNOFF_FLAGS=--record`` writes the run's figures to ``runs/signoff.csv``, which the
       record check compares later runs with, and ``--release`` applies the release bars.
