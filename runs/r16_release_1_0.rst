Run r16: release 1.0
====================

Commit: 4c85f4b. The checkout of run r15 under ``/var/cache`` was moved from 6935144 to
4c85f4b, with no local change (``git status`` empty). The commits between change the views
recipe in the Makefile, the documents and runs/signoff.csv, which r15's ``--record`` run
wrote. No input of any stage changed, so every stage kept its key and its database, and
the build that this run judges is r15's. Command:

.. code-block:: text

   make -j3 NUM_CORES=12 signoff SIGNOFF_FLAGS="--release -j 12"

make ran only the project's own netlist tests and the sign-off. The sign-off took 38
minutes, and the whole command 42 minutes.

Result: SIGNOFF PASS at the level ``beq``, with the release bars. Release 1.0 is commit
4c85f4b and this run.

Why ``--release`` alone
-----------------------

The command refuses ``--release`` and ``--record`` in one run ("CI and releases compare
figures with the record; write it in a run of your own"), as r15 found. The record was
written by r15's ``--record`` run on the same database at 6935144 and committed in
4c85f4b. This run compared every figure with it: the record check passed 19 of 19 items,
each figure equal to its recorded value.

Project checks
--------------

.. code-block:: text

   scan shift   PASS: 13809 scan flops shifted through 8 chains
                with one link cut: FAIL: 3 scan faults
   four-state   PASS: burst_ready 1, sym_valid 0, csr_ack 0, no unknown in 631 samples
                clk reset synchronizer bypassed: FAIL: 461 of 631 samples of burst_ready,
                sym_valid and csr_ack unknown
   sum bits     bits 33 to 31 proved constant; the same proof on bit 30 fails
   power sources VDD: 468 feed points, VSS: 429 feed points

Sign-off
--------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   lock         (no lock folder beside this checkout, so nothing was compared)
   PASS  rebuilt      1 of 1 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        13 of 13 items passed
   PASS  coverage     3 of 3 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  antenna      1 of 1 items passed
   PASS  placement    3 of 3 items passed
   PASS  crossings    7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  macros       7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  corners      12 of 12 items passed
   PASS  power        4 of 4 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          23 of 23 items passed
   PASS  rtl          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed
   SIGNOFF PASS beq: 30 passed; not applicable: lock, frozen, levels, faults

The lock check has nothing to compare in a checkout outside the project's tree. The lock
was compared with ``signoff lock`` in the project's own checkout at 4c85f4b, which gave
LOCK PASS (0 of 1 locked files missing or changed).

Figures that the integration notes take from this run's report:

.. code-block:: text

   setup slack +0.126 ns, hold slack +0.052 ns, 58,814 timed endpoints
   power 128.6 mW (typical corner, sustained workload; clock 53.2, sequential 44.9,
   combinational 30.4, macros 0.16, leakage 0.03)
   static drop VDD 0.210% (2.52 mV) at hold31673 (22.276, 155.295)
               VSS 0.195% (2.34 mV) at sram_clock_buffer_root (1416.92, 1285.5)
   mean clock arrival at the registers, func (ns):
               clk      slow 3.457   typ 2.226   fast 1.549
               reg_clk  slow 0.654   typ 0.417   fast 0.281
   port registers from the mean: clk 0.295 / 0.172 / 0.125 ns of 480 registers,
               reg_clk 0.017 / 0.010 / 0.005 ns of 79 (limits 0.5 and 0.6)
   clock slew at the register pins at most 101 ps (typical), against 150

Hand-off views
--------------

``make -j4 views`` at 4c85f4b wrote the twelve views from the final database into
``build/views`` in about seven minutes, each extraction and each timing model in an
openroad session of its own. Every file is byte for byte the same as the set that r15's
record reads, built by hand from the same database with the same commands, except the
date line of the three SPEF files. The reading in r15's record therefore stands for the
released views.

Measured after the run
----------------------

``make clock-report-final`` at e695d09 runs the project's clock report on the released
database against the views' SPEF, max RC at the slow corner and min RC at the fast corner,
with both corners in one session. Its mean register arrivals and worst port register equal
the sign-off's clocks check, which times one corner a session. The SRAM clock lead is the
mean register arrival less the macro's ``A_CLK`` arrival:

.. code-block:: text

   INSERTION slow registers 13723 min 3.175 mean 3.457 max 3.986 ns
   PORT_SKEW slow registers 469 worst +0.295 ns at u_ingest/tail_q[16]$_DFFE_PP_
   SRAM_LEAD slow buffer channels 0, 2, 3  1.037 to 1.042 ns
                  buffer channel 1         0.859 ns (both banks)
                  store bank 0, bank 1     0.858, 1.009 ns
   INSERTION fast registers 13723 min 1.444 mean 1.549 max 1.773 ns
   PORT_SKEW fast registers 469 worst +0.125 ns at u_ingest/tail_q[16]$_DFFE_PP_
   SRAM_LEAD fast buffer channels 0, 2, 3  0.462 to 0.466 ns
                  buffer channel 1         0.339 ns (both banks)
                  store bank 0, bank 1     0.333, 0.438 ns

Routed and extracted, the lead is 0.86 to 1.04 ns at the slow corner, against 1.148 to
1.175 ns on the clock-tree database with wires estimated from placement (r15's record),
and 0.33 to 0.47 ns at the fast corner, against 0.346 to 0.370. Hold is met at every macro
pin in this run's sign-off. The report sorts the ten lines by bank; they are condensed
above.

Read in an openroad session of its own on the same database and max RC SPEF: at the slow
corner, the ``sg13g2_buf_4`` that the functional constraints put in front of every input,
clock pins included, adds 0.30 ns to the ``clk`` arrival at ``u_ingest/tail_q[16]`` and
0.16 ns to the ``reg_clk`` arrival at ``u_csr_front/csr_rdata[28]``, with the slower edge
it gives the first tree buffer. The sign-off's mean arrivals hold that delay, and the
timing models, written without the driving cells, do not.

The released GDS (``build/views/beq.gds``) was read with KLayout: no shape on any filler
datatype and none on TopMetal2 or TopVia2. The final database holds 36,782
``sg13g2_fill_1``, 401,684 ``sg13g2_fill_2``, 520 ``sg13g2_antennanp``, 13,689
``sg13g2_tiehi`` and 1,565 ``sg13g2_tielo``, with 206 tie-driven pins at each buffer bank
and 142 at each store bank.

Not run
-------

The kit's extra DRC rules, left out as at a release of over 10,000 cells, and the kit's
density rules, which include TopMetal2 and belong to the chip.
