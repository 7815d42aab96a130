Run r17: clean build toward release 1.1, through-bus at its pins
================================================================

Commit: bcd09a7, in the project's own checkout with the locked limits beside it and
``build`` a link to an emptied folder under ``/var/cache``, at ``NUM_CORES=12``. The build
was started with ``make -j3 NUM_CORES=12 views``, which runs every stage to the final
database and writes the hand-off views. The commits after bcd09a7 change documents,
``views/`` and ``runs/``, and no stage input, so every stage keeps its key.

What changed from release 1.0's build (runs r15 and r16): the through-bus pins are placed
bit for bit at one height and each stage's flops beside their pins (flow/pins.tcl,
flow/guides.tcl), and every estimate before extraction reads flow/layer_rc.tcl, whose
Metal5 capacitance is fitted to the extraction. The RTL and the netlist of synthesis are
unchanged.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - elapsed
     - release 1.0 (r15)
   * - synthesis
     - 3 min 36 s
     - 3 min 42 s
   * - floorplan and global placement
     - 13 min 17 s
     - 7 min 46 s
   * - resizing, detailed placement, repair
     - 35 min 13 s
     - 17 min 45 s
   * - clock tree
     - 10 min 28 s
     - 9 min 17 s
   * - global route
     - 32 min 38 s
     - 22 min 36 s
   * - detailed route, fill cells
     - 47 min 28 s (no violations)
     - 42 min 3 s
   * - repair round after routing, with its two extractions
     - 34 min
     - 32 min
   * - closing pass 1, with its two extractions
     - 50 min
     - 46 min

The resizing step's ``repair_design`` took 1,186 s against 214 s in r15, all of it while
it worked through the last fifth of the nets, where it inserts most of its fanout
buffers (14,148 buffers in 3,959 nets, against 14,040 in 3,871). The same step took as
long in a trial placement with the platform's wire values, so it comes from the new
placement of the through-bus, not from the wire values. The cause was not found.

Slack by stage
--------------

Worst setup slack at the slow corner, each figure from the stage's own timing.

.. list-table::
   :header-rows: 1

   * - stage
     - wires
     - r17
     - r15
   * - placement, after the setup repair
     - placement estimate
     - -0.06 ns (TNS -0.18)
     - -0.13 ns (TNS -0.37)
   * - clock tree, after its repair
     - placement estimate
     - +0.005 ns, 995 hold buffers
     - +0.003 ns, 1,123 hold buffers
   * - global route, start of its repair
     - global-route estimate
     - -2.050 ns (TNS -228.6, 696 endpoints)
     - not printed
   * - global route, end of the stage
     - global-route estimate
     - -0.10 ns (TNS -0.71)
     - -0.01 ns (TNS -0.01)
   * - first extraction (repair round after routing, before it)
     - extracted
     - -0.27 ns (TNS -0.83), hold -0.18 ns
     - -1.22 ns, hold -0.11 ns
   * - closing pass 1, before it
     - extracted
     - -1.562 ns (TNS -28.16), hold +0.019 ns
     - -0.975 ns (TNS -11.84), hold +0.020 ns

The repair at global route now sees the long nets: it started at -2.05 ns on the clock
gate of buffer channel 2's even bank and ended at 0.000 with 220 buffers, 276 cells
resized and 154 hold buffers, in 627 s. The first extraction then read -0.27 ns, against
-0.10 ns estimated, so the gap between global route and extraction fell from 1.21 ns to
0.17 ns. Its worst path is the filter multiplier (``u_equalizer/u_taps/head_copy_n[0]``
to ``u_mult/sum_held_q[11]``), and no long net to the macros is among the failing paths.
The repair round after routing buffered 30 long nets (82 in r15).

The repair round then made the next extraction worse, not better: pass 1 read
-1.562 ns on ``u_buffer/phase_q[1]`` to the clock gate of buffer channel 1's odd bank,
through ``u_buffer/fanout31583``, an ``sg13g2_buf_1`` that drives 0.317 pF with a slew of
1.99 ns. The round's ``repair_design`` put it in (48 fanout buffers in 56 nets) and timed
its new wires from estimates, since the round times the nets it changes with their old
parasitics. Pass 1 sized it up with the rest (36 drivers resized, 30 buffered) and ended
at +0.154 ns on its own timing, with 254 nets routed again.

Closing passes
--------------

Figures at the start of each pass, from a fresh extraction at the slow and fast corners
(``5_close_passes.txt``):

.. code-block:: text

   pass 1: setup -1.562 ns, tns -28.160 ns, hold 0.019 ns, slew pins over 90%: 56,
           capacitance pins over 90%: 53, antenna pins: 45
   pass 2: setup 0.077 ns, tns 0.000 ns, hold 0.043 ns, slew pins over 90%: 4,
           capacitance pins over 90%: 2, antenna pins: 0

Pass 1 resized 36 drivers, buffered 30, placed 45 diodes and routed 254 nets again, and
the next extraction took 0.08 ns back from its own +0.154 ns. Pass 2 met the setup and hold
margins, and resized two drivers and buffered two for slew and capacitance (34 nets routed
again). Pass 3 read:

.. code-block:: text

   pass 3: setup 0.082 ns, tns 0.000 ns, hold 0.050 ns, slew pins over 90%: 0,
           capacitance pins over 90%: 1, antenna pins: 0

One pin was still over 90% of its capacitance limit, so pass 3 sized its driver and
routed again. The build was stopped there, at the end of the working session, with passes
1 and 2 kept. The closing stage resumes after pass 2 as long as its key is unchanged, and
finish, the views and the record and release runs of release 1.1 follow from it.

Wire estimates before extraction
--------------------------------

In runs r14 and r15 the repair at global route ended at -0.01 ns on estimated wires, and
the first extraction of the routed block then read -1.22 ns setup and -0.11 ns hold. The
ten worst setup paths of that extraction (r15's ``5_3_fillcell.odb`` with its slow
parasitics) were read again on r15's global-route database with the estimates that the
flow used (global-route parasitics from the platform's layer values), and on the same
paths with placement estimates.

.. list-table:: Ten worst paths of r15's first extraction, slack in ns (slow corner)
   :header-rows: 1
   :widths: 46 14 14 14 12

   * - Endpoint
     - extracted
     - global route, platform values
     - placement
     - global route, Metal5 fitted
   * - ``u_buffer/u_channel_2/u_bank_even/u_din_gate`` (clock gate)
     - -1.217
     - +0.153
     - +0.104
     - -1.236
   * - ``u_store/bank0_wen_q``
     - -0.931
     - +0.725
     - +0.328
     - -0.760
   * - ``u_buffer/u_channel_2/u_bank_odd/u_din_gate``
     - -0.904
     - +0.403
     - +0.304
     - -0.919
   * - ``u_buffer/u_channel_3/u_bank_odd/u_din_gate``
     - -0.842
     - +0.301
     - +0.360
     - -0.996
   * - ``u_store/bank0_men_q``
     - -0.791
     - +0.699
     - +0.293
     - -0.809
   * - ``u_buffer/u_channel_3/u_bank_even/u_din_gate``
     - -0.745
     - +0.412
     - +0.382
     - -0.896
   * - ``u_buffer/u_channel_2/u_bank_even/u_row_gate``
     - -0.728
     - +0.598
     - +0.606
     - -0.718
   * - ``u_store/bank0_ren_q``
     - -0.719
     - +0.648
     - +0.272
     - -0.816
   * - ``u_buffer/u_channel_1/u_bank_even/u_din_gate``
     - -0.545
     - +0.487
     - +0.807
     - -0.729
   * - ``u_equalizer/u_filter/u_mult/sum_held_q[20]``
     - -0.466
     - +0.161
     - +0.054
     - -0.677
   * - whole design, worst / total
     - -1.217 / -21.3
     - -0.010 / 0.0
     - -0.016 / 0.0
     - -1.236 / -100.9

Every one of these paths has a long net mostly on Metal5: the ingest's write enable to
the clock gates of buffer channels 1 to 3 runs through ``u_buffer/net19055`` (448 um on
Metal3, 829 on Metal4, 2,387 on Metal5, 0.674 pF extracted against 0.446 pF estimated),
and the store's bank controls through 480 to 510 um nets on Metal5 alone, driven by
``nor2_1`` cells (0.142 pF against 0.046 pF). Fitting the extraction per layer over the
nets of 200 um and more (capacitance over routed length, the slow scale of 1.12 taken out)
gives these values against the platform's:

.. list-table:: Wire capacitance, fF/um
   :header-rows: 1
   :widths: 16 20 20 22 22

   * - Layer
     - nets mostly on it
     - extraction, fitted
     - fitted x 1.12 (slow)
     - platform
   * - Metal2
     - 16
     - 0.159
     - 0.178
     - 0.169
   * - Metal3
     - 495
     - 0.163
     - 0.183
     - 0.183
   * - Metal4
     - 155
     - 0.146
     - 0.163
     - 0.166
   * - Metal5
     - 960
     - 0.196
     - 0.219
     - 0.086

Metal2 to Metal4 agree with the slow extraction. Metal5, where the long nets run, is
estimated at 0.39 of its extracted capacitance, which explains about 1.1 ns of the 1.37 ns
gap on the worst path. The rest (0.27 ns) is the clock. At the 34 clock gates the
estimate puts the clock 0.13 to 0.33 ns later than the extraction (0.22 ns on average),
mostly on the port net to the root buffer and the last leaf wire, where the platform's
Metal2 and Metal3 resistance (1.5 to 2.5 ohm/um, vias folded in) is above the rules'
0.44 ohm/um and 20 ohm a via. The registers' own clocks differ by 0.05 ns.

The fix in this build is flow/layer_rc.tcl, which every estimate now reads in place of the
platform's file: the platform's values with Metal5 capacitance at 0.219 fF/um at the slow
corner and 0.172 fF/um at the fast one (the fit scaled as the extraction is). On r15's
global-route database it reads the worst path at -1.236 ns against -1.217 ns extracted,
and the ten paths within 0.10 ns of the extraction on average, against 1.25 ns before.
Two things are left. Total negative slack reads -101 ns against -21 ns extracted, because
one Metal5 value is too high for lightly coupled nets over the macros (0.166 fF/um fitted
on ``net19055``) and too low for parallel nets in the south band (0.255), so the repair at
global route buffers some paths that the extraction would pass. The clock at the clock
gates stays about 0.17 ns optimistic. A full refit of every layer and the via resistance
(0.44 ohm/um, 20 ohm a via) corrected the gates but put the register tree 0.18 ns late
and read -1.52 ns, further from the extraction, so it was not used. The placement
estimate uses the platform's single wire value and still reads the worst path at
+0.10 ns, because the long nets are only known once global route has put them on Metal5.

Through-bus
-----------

Release 1.0 left both through-bus stages to the placer, which drew them toward the west:
the first stage up to 1,440 um from the west edge and the second up to 2,773 um from the
east edge. The bus therefore crossed the block on the output leg, between the second
stage and the east pins. In this build each flop is set at its pin's height beside its
edge through global placement, and ``make throughbus-report`` reads the three legs. The
release 1.0 figures come from its final database with the views' max RC parasitics, this
build's from the database that the repair round after routing wrote (``5_4_eco1.odb``) with the
extraction that closing pass 1 read, because the final database had not been written when
this was recorded.

.. list-table:: Through-bus, slow corner
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.0 (r16)
     - r17
   * - entry and exit pins
     - entry 191.9 to 299.5 um, exit 60.1 to 167.6 um
     - both 79.8 to 294.8 um, each pair at one height
   * - farthest first-stage flop from the west edge
     - 1,440 um
     - 87.4 um
   * - farthest second-stage flop from the east edge
     - 2,773 um
     - 88.0 um
   * - input leg, worst slack and longest wire
     - +0.252 ns, 1,656 um
     - +1.292 ns, 150 um
   * - crossing, worst slack and longest wire
     - +5.873 ns, 331 um
     - +4.809 ns, 2,976 um (with its repeaters)
   * - output leg, worst slack and longest wire
     - +0.972 ns, 2,930 um
     - +2.346 ns, 297 um
   * - ``cc_out_data`` pin capacitance in the models, slow / typical / fast
     - up to 0.724 / 0.647 / 0.569 pF
     - not yet read (the models of this build are still to be written)
   * - through-bus registers from the mean clock arrival (slow)
     - within the port-register figure, +0.295 ns worst (``u_ingest/tail_q[16]``)
     - not yet read (clock report of the final database)

A wire length is summed from the pin or register through any buffers to the next register
or pin. The floorplan check on the placed database (CI) and on the legal placement passes
with both new items, and fails on a copy with one second-stage flop moved to the centre
and one exit pin moved a track up.

Abstract and chip-level trial
-----------------------------

The flow's abstract (``write_abstract_lef -bloat_occupied_layers``) covered the signal
pins and the TopMetal1 supply pins with its obstructions and stopped at y = 1,762.86 um,
4.6 um short of the outline. ``scripts/abstract_lef.py`` now rewrites its obstructions:
Metal1 to TopMetal1 over the whole outline, with 101 openings on Metal2 and 346 on Metal3
from each signal pin to its edge (the pin grown by 0.21 um), and 78 round the TopMetal1
straps (grown by 1.64 um). ``scripts/check_lef.py`` passes on the result and fails on the
flow's own abstract (nine problems: the strip at the north edge on every layer and the
covered pins) and on three damaged copies in ``make check-lef-fails``.

``make chip-trial`` on the abstract and slow model written from release 1.0's database:

.. code-block:: text

   CHIP block_pins_reached 447 of 447
   CHIP violations 0
   CHIP violations_near_block_pins 0
   CHIP nets 890
   CHIP nets_unrouted 0
   CHIP supply_vias_VDD 468
   CHIP supply_vias_VSS 429
   CHIP PASS
   CHIP run_seconds 74

The detailed router went from 479 violations to none in four iterations. The flow's own
abstract routed as well, because the router meets an edge pin at the outline, so the
trial alone does not tell the two apart; the geometry check does. With one pin's
obstruction grown over it the trial stops with ``DRT-0073 No access point for
u_beq/burst_i[0]``, and its check fails on a routed trial with one wire and the ``VSS``
grid removed.

Not run
-------

Finish, the views of this build, the project's netlist tests and the record and release
sign-off runs of release 1.1 had not run when the build was stopped, and neither had the
clock report and the through-bus report on the final database. The ten paths of this
build were not read again on its global-route database: the script that reads them stopped
on a path-list pin that the global-route netlist does not have, so only each stage's own
figures are given. The kit's extra DRC rules and its density rules were not run, as for
release 1.0.

Its build folder did not last to the next working session, so r17 never reached its final
database. Release 1.1 was built again from an emptied folder as run r18
(r18_release_1_1.rst), with one change to the repair round after routing, and repeats this
build's figures up to the first extraction.
