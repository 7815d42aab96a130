Runs
====

Each run that decided something has a record beside this table. Timing is setup at the
slow corner (1.08 V, 125 C) with 5% derate and 0.22 ns uncertainty; before the clock tree
it uses ideal clocks and wire estimates from placement.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell and macro area (mm\ :sup:`2`)
   * - r01
     - eb7258a
     - synthesis (netlist unreadable by OpenSTA)
     - -6.2 (floorplan estimate)
     - 
     - 
     - 
     - 
     - 2.757
   * - r02
     - eb7258a and the port fix of r01
     - synthesis, area script
     - 
     - 
     - 
     - 
     - 
     - 2.415
   * - r03
     - 0505b1f and the delay-line loop change of ecae4b5
     - detailed placement
     - -9.68
     - -19,766
     - -0.75 (SRAM inputs, no tree)
     - 583 (44 at a channel mouth)
     - not run
     - 2.45
   * - r04
     - 6cd76a5 (RTL of cef5ee1)
     - detailed placement
     - -5.75
     - -1,607
     - not judged (no tree)
     - not run
     - not run
     - 2.50 (ABC buffers left out)
   * - r05
     - 0ac4055, repair from b63784f
     - placement with timing repair
     - -0.06
     - -0.23
     - not judged (no tree)
     - 0 (before the tree)
     - not run
     - 2.93
   * - r06
     - cece4e8 (RTL of d51b860)
     - detailed route, no router or antenna violations; no final stage
     - -0.04
     - -0.05
     - met with 0.05 margin (flow timing)
     - 0
     - not run
     - 3.15
   * - r07
     - 696e988 from a clean checkout (RTL of d51b860)
     - GDS and the whole sign-off in both modes, after the repair on the routed database
     - -1.288 (extracted, 15 endpoints)
     - -7.6
     - met at all corners
     - 0
     - not finished
     - 3.17
   * - r08
     - 3c8e827 on the routed database of r07
     - second repair round and its detailed route; stopped in antenna repair by a machine shutdown
     - +0.053 (the round's own view, not extracted)
     - 
     - 
     - 
     - not run
     - 
   * - r09
     - 98c24ed from a clean checkout (RTL of 2fd093f); sign-off at 93e16e6
     - GDS and the whole sign-off in both modes, after two repair rounds on the routed database
     - -0.024 (extracted, 1 endpoint)
     - -0.024
     - met at all corners
     - 0 (11 before 98c24ed)
     - main deck clean (whole run at f264acf, extra rules left out); SIGNOFF OPEN
     - 3.15
   * - r10
     - 3ce616e on the second-round database of r09
     - third repair round after routing (nets over 1 mm buffered, drivers sized by extracted load) and GDS; withdrawn
     - -4.15 (flow report, one extraction)
     - -125.69
     - 
     - 
     - not run
     - 
   * - r11
     - cc9fa13 on the second-round database of r09
     - one closing round (sizing and diodes, no repeaters), GDS and the whole sign-off
     - +0.083 (extracted)
     - 0
     - met at all corners
     - 
     - main deck clean; SIGNOFF FAIL on three stale pending rows and 2 capacitance pins
     - 3.16
   * - r12
     - c465745 (second closing round) on r11's database; sign-off at 524dbfe
     - second closing round, GDS and the whole sign-off in both modes
     - +0.083 (extracted)
     - 0
     - met at all corners (+0.052)
     - 
     - main deck clean; SIGNOFF OPEN (size, rtl)
     - 3.16
   * - r13
     - b89e9c5 through routing, 39dfbbd after it
     - clean build; stopped in the fourth closing pass when its machine was shut down
     - -0.001 (extracted, start of pass 3)
     - -0.001
     - +0.044
     - 
     - not run
     - 
   * - r14
     - 39dfbbd, clean checkout
     - clean build; the closing stage failed at its bound of five passes (r14_closing_stage.rst)
     - +0.010 (extracted, pass 5; target 0.03)
     - 0
     - +0.052
     - 
     - not run
     - 
   * - r15
     - a8db690 through the repair round after routing, 6935144 after it, clean checkout
     - clean build; the closing stage met every margin in pass 4; SIGNOFF PASS (r15_closure_run.rst)
     - +0.126 (extracted, closing pass 4)
     - 0
     - +0.052
     - 
     - main deck clean; SIGNOFF PASS
     - 
   * - r16
     - 4c85f4b on r15's build, every stage up to date
     - release 1.0: the project's netlist tests and ``signoff run --release`` (r16_release_1_0.rst)
     - +0.126 (sign-off)
     - 0
     - +0.052
     - 
     - main deck clean; SIGNOFF PASS with the release bars
     - 
   * - r17
     - bcd09a7, clean checkout of the project's own tree
     - clean build toward release 1.1: through-bus at its pins, Metal5 wire estimates; stopped in closing pass 3; its build folder was lost and r18 built it again (r17_release_1_1.rst)
     - +0.082 (extracted, closing pass 3)
     - 0
     - +0.050
     - 
     - detailed route clean
     - 
   * - r18
     - 9fbb601 for the build, 0321880 for the sign-off runs, the project's own checkout
     - release 1.1: clean build, closing stage met every margin in pass 3; ``--record`` and ``--release`` sign-off runs (r18_release_1_1.rst)
     - +0.097 (sign-off)
     - 0
     - +0.045
     - 
     - main deck clean; SIGNOFF PASS with the release bars
     - 
   * - r19
     - 9c2826d, the project's own checkout
     - release 1.2 trial with 138 clock gates: stopped in global route with overflow 670; clock mean 0.66 ns late at the slow corner, port registers within 0.16 ns of it (r19_gated_trial.rst)
     - -0.05 (tree, estimate)
     - 
     - 
     - 670
     - 
     - 2.922 (tree)
   * - r20
     - c8c761a, the project's own checkout, from global placement on r19's synthesis
     - ties on macro pins kept one a pin: stopped in global route with overflow 17 at the mouth of buffer channel 3 (r20_ties_on_macro_pins.rst)
     - -0.56 (placement repair)
     - -7.10
     - 
     - 17
     - 
     - 2.772 (placement)
   * - r21
     - a734c4a, tree stage on r20's placement
     - gate re-tap: stopped by its own check (FLW-0943, a row gate's registers 0.152 ns after the free mean, bound 0.15 ns) (r20_ties_on_macro_pins.rst)
     - 
     - 
     - 
     - 
     - 
     - 
   * - r22
     - 210474c, the project's own checkout; tree stage and global route tried on a copy of its placement
     - register clock uncertainty lost in the scan swap; stopped at the tree by its own check (FLW-0943, a factor entry gate's registers 0.167 ns before the free mean); the trial's global route left 14 gcells over at the mouth of buffer channel 3 (r22_register_uncertainty_and_retap.rst)
     - -0.45 (placement repair)
     - -6.85
     - 
     - 14 (trial)
     - 
     - 2.771 (placement)
   * - r23
     - 39c7a48 to 2bf8121 (stage inputs), a second checkout of the project
     - release 1.2 build: whole flow and views, setup and hold met after seven closing passes; no drop-in (burst and symbol pins 44.5 um lower, mean clock 0.115 ns early) and SIGNOFF FAIL (final netlist unreadable by Yosys through clock nets named like their buffers, so power not measured; one clock net fanout 16; clock slew 319 ps at six pins) (r23_release_1_2.rst)
     - +0.129
     - 0.00
     - +0.050
     - 0
     - 0
     - 
   * - r24
     - f631db3 to 64c5799 (stage inputs), the project's own checkout
     - release 1.2 build: whole flow and views, setup and hold met after four closing passes; no drop-in (``clk`` mean 0.146 ns late at the slow corner, ``reg_clk`` pin load above 1.1's); 92.851 mW; a plain sign-off run (not ``--record``) passed 27 checks and failed ``rebuilt`` and ``record`` (views/ and the record still 1.1's), ``clocks`` (one clock pin at 151.6 ps of slew against 150) and ``drc`` (one Metal2 spacing marker) (r24_release_1_2.rst)
     - +0.037
     - 0.00
     - +0.050
     - 0
     - 0
     - 
   * - r25
     - 47e532c (stage inputs), the project's own checkout
     - release 1.2: ingest credit slot, grid without Metal4, whole flow and views, four closing passes; ``--record`` and ``--release`` runs SIGNOFF PASS (30 and 31 checks, record equal), 92.123 mW, drop 0.12% (``VDD``); drop-in against 1.1 passes (``clk`` mean 3.482, 2.230 and 1.540 ns) (r25_release_1_2.rst)
     - +0.083
     - 0.00
     - +0.001
     - 0
     - 0
     - 2.043
