r08: a second repair round on the routed database of r07
=========================================================

Commit 3c8e827 splits the repair after routing into two rounds. The second round reads the
first round's result with a fresh extraction, so the buffers and resized cells of the first
round are timed with their routed wires. This run applied the second round alone to the
routed database of r07 (the first round's result), with ``make eco2 NUM_CORES=8``. The
earlier stages of r07 ran on 10 threads. The machine was shut down during the round's
antenna repair, so the run has no database, no final stage and no sign-off figures.

Before the round
----------------

The round's first report, from its own extraction, matched the sign-off run of r07: worst
setup slack -1.29 ns, 8.12 ns in all with the through-bus output, and worst hold slack
+0.04 ns. Its path reports gave the cause of both misses.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - path
     - what the report showed
   * - ``u_buffer/phase_q[2]`` to the enable of a bank input clock gate, -1.29 ns
     - an ``o21ai_1`` decode gate drives 183 fF with a 2.17 ns transition, then a wire
       buffer and two ``buf_8`` fanout buffers, then ``fanout31835``, a ``buf_1`` that the
       first round inserted and that drives 227 fF (1.12 ns). The gate's clock arrives at
       2.83 ns and the phase register's at 3.84 ns.
   * - ``u_throughbus/stage_east_q[23]`` to ``cc_out_data[23]``, -0.50 ns
     - the output buffer ``output15547`` feeds ``wire31907``, a ``buf_1`` from the first
       round that drives 481 fF to the port (2.09 ns).

Both paths end in a ``buf_1`` that the first round sized against the stale parasitics of
the net it split.

The round
---------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - step
     - result
   * - slew, capacitance and fanout repair
     - 93 buffers inserted in 144 nets, 17 cells resized; no clock pin over the slew limit
   * - long nets on failing paths
     - 7 buffered at their drivers
   * - setup repair
     - 15 endpoints failing, worst slack +0.053 ns at the end (the round's own view, with
       the new buffers' wires estimated), 22 cells resized
   * - hold repair
     - 6 hold buffers
   * - routing
     - 234 nets routed again, detailed route to 0 violations
   * - antenna repair
     - 23 nets, then 1; the machine stopped in the next round

The setup repair closed its own view, which the first round of r07 never did (it ended at
-0.41 ns). That view still estimates the wires of the 93 new buffers, so only the final
extraction can confirm the figure.

Comparison with the RTL
-----------------------

The rtl check of r07 differed on 102 registers of back substitution's control. Yosys had
recoded the 4-bit ``state`` register of ``beq_backsub`` as 13 one-hot flops, which the
check does not pair with the RTL's register. A synthesis of the same RTL with
``fsm_encoding`` set to ``none`` on that register, checked by ``signoff run --only rtl``
against its own synthesized netlist, left 6 registers: ``top_i[8]`` to ``top_i[10]`` and
``top_q[8]`` to ``top_q[10]`` of the filter's accumulator. They add bits 31 to 33 of the
multiplier's carry-save sum (``sum_i`` and ``sum_q``), whose next state is 1 in every
cycle that loads them. These registers have no reset, so synthesis replaces them with tie
cells, and the check leaves the RTL's registers free.

Two ways to settle the six were tried and dropped:

- A ``[[retimed]]`` entry for the sum registers. The check rejected it, because nothing
  behind the entry changed in its random runs, which never reach the filter.
- ``(* keep *)`` on the multiplier's output registers and on their always block. Synthesis
  removed the registers either way (11,204 flip-flops in both netlists).

Commit 2fd093f keeps the state encoding. ``make sum-constant`` proves from the RTL that the
six sum bits are 1 in the cycle after any load, from any state, and
``make sum-constant-fails`` shows that the same proof fails on bit 30.

Not run
-------

- The final stage, the extraction after the round, sign-off and DRC. A DRC of r07's GDS
  started in the same session and was stopped with the machine, after the extra rules had
  passed (0 errors) and before the main decks finished.
- The round was not repeated on a clean build of 3c8e827, and 2fd093f changes the RTL, so
  every stage from synthesis has to run again.
