Specification
=============

Ayutthaya-BEQ receives detected bursts from the burst capture, two samples a symbol,
each burst 536 to 640 symbols long with a 32-symbol QPSK preamble and a QPSK or 8PSK
payload. Every burst gets its own equalizer. Its eight complex taps are solved from the
preamble by least squares and then tracked over the payload by decision-directed LMS.
The equalized payload symbols leave in burst order toward the demapper.

Each burst starts with a descriptor that names its carrier, length and modulation. The
descriptor is checked against the carrier's time-plan entry in the per-carrier store.
A good burst is written into the burst buffer, two samples to a 64-bit word. The solver
reads the preamble rows from the buffer as soon as their words are written, triangularizes
them by CORDIC Givens rotations and finds the taps by back substitution. The taps wait in
a three-entry hand-off queue. The equalizer starts the burst a fixed lag after its first
sample, reads it back from the buffer one word every eight cycles, filters, slices, updates
its taps and sends the symbols. At the end of the burst the final taps are written back to
the carrier's store entry. A later burst of that carrier whose solve is ill-conditioned
starts from them.


Rates and budgets
-----------------

The main clock ``clk`` runs at 136 MHz (7.35 ns), four times the sample rate of the burst
capture. A sample arrives every four cycles, a buffer word every eight and a symbol every
eight. Bursts arrive back to back, so any fixed cost per burst in the equalizer would add
up from burst to burst.

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - Quantity
     - Value
     - Derivation
   * - Input rate
     - 1 sample / 4 cycles
     - 136 MHz / 34 Msample/s
   * - Burst duration
     - 4,288 to 5,120 cycles
     - 536 to 640 symbols, 2 samples a symbol, 4 cycles a sample
   * - Preamble rows available
     - about 272 cycles after the first sample
     - row 31 needs sample 67, accepted 268 cycles after sample 0
   * - Solve budget
     - 4,288 cycles
     - from the first accepted sample to taps ready while the hand-off queue has room,
       the duration of the shortest burst, because one solver serves every burst
   * - Equalizer lag
     - 4,352 cycles
     - solve budget plus 64 cycles for the hand-off, 1,088 samples or 544 words
   * - Equalizer time per burst
     - 8 (N - 28) cycles
     - N - 28 steps of 8 cycles for a burst of N symbols, start to start
   * - Equalizer slack
     - 224 cycles a burst
     - 8 N - 8 (N - 28)
   * - Stall tolerance
     - about 4,400 cycles (32 us)
     - backlog absorbed with ``burst_ready`` high, derived below
   * - Buffer capacity
     - 2,048 words, at most 2,047 in use
     - two bursts of at most 640 words, a truncated one of at most 639 and the first
       128 words of a fourth
   * - Buffer read latency
     - 5 cycles
     - request register to filter input register, as with the 512x64 macros

Equalizer lag
~~~~~~~~~~~~~

The equalizer starts a burst 4,352 cycles after the burst's first accepted sample, or
later if the previous burst's equalization has not ended or the burst's hand-off entry has
not arrived. The lag is the solve budget plus 64 cycles, so in normal operation the start
does not depend on when the solve finishes and the solver never delays the equalizer. At
that moment 1,088 samples of the burst have been written, more than the equalizer will
need for the next 4,000 cycles, so it reads words long after they were written. The
equalizer still checks each word against the ingest's write count and waits rather than
read a word that has not been written (see :ref:`input-pauses`).

Equalizer slack
~~~~~~~~~~~~~~~

The equalizer filters the payload and the last preamble symbols that fill its delay line,
not the whole burst. It takes N - 28 steps of eight cycles for a burst of N symbols, 224
cycles less than the burst lasts at the input. The slack covers its switch
between bursts and drains the backlog that demapper stalls leave behind.

Stall tolerance
~~~~~~~~~~~~~~~

Let D be the backlog, that is how far the equalizer runs behind its own timer after
``sym_ready`` has been low. Burst j then ends its equalization at most

    4,352 + 8 (N\ :sub:`j` - 28) + P + D

cycles after its first sample, where P is the equalizer's pipeline tail from its last step
to the end of the burst (a few tens of cycles). At most three bursts are in flight, so
``burst_ready`` falls once burst j+2 is complete while burst j is still being equalized.
With bursts back to back, burst j+2 is complete 8 (N\ :sub:`j` + N\ :sub:`j+1` +
N\ :sub:`j+2`) cycles after burst j's first sample. ``burst_ready`` therefore stays high
while

    D < 8 (N\ :sub:`j+1` + N\ :sub:`j+2`) - 4,128 - P.

The bound is smallest for shortest bursts, where it is 4,448 - P cycles, about 4,400
cycles or 32 us. The backlog then shrinks by 224 cycles with each burst. After a longer
stall ``burst_ready`` falls at the end of a burst and rises again when the oldest burst
in flight has finished its equalization, and nothing is lost.

Buffer capacity
~~~~~~~~~~~~~~~

Only good bursts are written to the buffer. Without truncation at most three are in flight,
from their first sample until their equalization ends, and three bursts of 640 symbols fill
1,920 of the 2,048 words. A burst's words are released when the equalizer has passed it.

A truncated burst keeps its words and its burst-queue slot until the equalizer passes it,
because the equalizer may still be reading it. The ``burst_sob`` that cuts it starts a new
burst, which can be a fourth in flight. The burst queue is then full and ``burst_ready``
must fall within the fourth burst's first 128 words. Two bursts of 640 words, a truncated
one of at most 639 and those 128 words fill at most 2,047 words, so the ingest never
overwrites a word that the solver or the equalizer may still read.


Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 26 40 12

   * - Unit
     - Modules
     - Function
     - Planned cells
   * - Burst ingest and scheduler
     - ``beq_ingest``, ``beq_scheduler``
     - input skid buffer, descriptor check, packing of two samples a word, burst queue
       of three, hand-off queue, start of solve and equalization, tap choice, write-back
     - 2,000
   * - Burst buffer datapath
     - ``beq_buffer``, ``beq_buffer_channel``, ``beq_buffer_bank``
     - 8-cycle access frame, bank input registers, bank output registers, registered
       bank select, latency monitor
     - 2,500
   * - QR array
     - ``beq_qr_array``, ``beq_rotator``, ``beq_qr_schedule``
     - ``NUM_ROT`` pipelined CORDIC rotation elements, static schedule of the 44 cell
       operations a row, values held between triangle rows
     - 15,000
   * - Factor register file
     - ``beq_factor_rf``
     - 44 complex entries in flops, ``NUM_ROT`` read and write ports
     - 5,000
   * - Back substitution
     - ``beq_backsub``, ``beq_reciprocal``, ``beq_booth_mac``
     - reciprocals of the diagonal, complex multiply-accumulate, ill-conditioning test
     - 3,000
   * - Equalizer
     - ``beq_equalizer``, ``beq_eq_*``, ``beq_slicer``, ``beq_lms``, ``beq_complex_mult``
     - 8-tap filter, slicer, delayed DD-LMS, symbol output
     - 6,000
   * - Control and store
     - ``beq_csr_front``, ``beq_csr_regs``, ``beq_store``
     - register-port front end and handshake, registers, counters and monitors, store
       access, tap-valid vector
     - 1,500
   * - Through-bus
     - ``beq_throughbus``
     - two register stages of 129 bits
     - 300

The solver (``beq_solver``) holds the QR array, the factor register file and the back
substitution. Memories, clock gates and synchronizers sit behind the wrappers
``beq_sram``, ``beq_clock_gate``, ``beq_sync`` and ``beq_reset_sync``.

The planned total was about 35,000 cells with ``NUM_ROT`` = 2. Neither value of
``NUM_ROT`` comes near it (run record r02), and ``NUM_ROT`` = 2 is used because its total
is the nearer one. The solver's second parameter, ``FOLD``, is 2 (see
:ref:`rotation-element`).

The planned size is therefore corrected to the frozen netlist: about 96,000 cells at the
size check, buffers and tie cells aside, with a ceiling of twice that, as for the first
estimate. Nothing was padded or cut to reach it. The table counts the synthesized netlist
of run r13 by unit in the same way.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - Unit
     - First plan
     - Frozen netlist
   * - Burst ingest and scheduler
     - 2,000
     - 5,939
   * - Burst buffer datapath
     - 2,500
     - 1,972
   * - QR array (two rotation elements, array logic, schedule table)
     - 15,000
     - 53,319
   * - Factor register file
     - 5,000
     - 5,316
   * - Back substitution
     - 3,000
     - 8,725
   * - Solver loader and control
     - 
     - 1,414
   * - Equalizer
     - 6,000
     - 16,263
   * - Control and store
     - 1,500
     - 2,910
   * - Through-bus
     - 300
     - 258
   * - Reset synchronizers and top level
     - 
     - 7
   * - Total
     - 35,300
     - 96,123

Four parts set the size. Each rotation element carries six 24-bit CORDIC datapaths (two
for the phase pass and four for the real rotations of the factor row), and the library
has no full-adder cell, so every adder bit costs several gates. The two elements and the
array logic around them take more than half of the block. The factor register file holds
44 complex entries in flops. Back substitution has four Booth multiply-accumulate units,
the reciprocal divider and 44-bit accumulators. The equalizer has two complex
multipliers, one in the filter and one in the LMS update, of about 4,750 cells each.
Fewer cells would need deeper CORDIC folding, since the solve takes 2,342 of its 4,288
cycles, and that is left to a later derivative.

Number formats
--------------

Samples
~~~~~~~

A sample is a complex pair of 16-bit two's complement values, ``burst_i`` and
``burst_q``. The expected level is an rms of 2\ :sup:`10` to 2\ :sup:`13` per component.
Sample n of a burst (n = 0 for the sample with ``burst_sob``) is written x[n]. A burst of N
symbols has 2N samples. Any index outside 0 to 2N - 1 reads as zero, in the solver's rows
and in the equalizer's delay line alike, so no sample of a neighbouring burst ever enters
a result.

Buffer words
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - 63:48
     - I of sample 2w+1
   * - 47:32
     - Q of sample 2w+1
   * - 31:16
     - I of sample 2w
   * - 15:0
     - Q of sample 2w

Word w of a burst holds samples 2w and 2w+1, which belong to symbol w. The buffer is
circular. A burst occupies N consecutive words from its base address, modulo 2,048, and
the next good burst starts at the word after the last one written.

Taps
~~~~

A tap is a complex pair of 14-bit two's complement values with 12 fractional bits, so the
code c stands for c / 4096 and the range is [-2, 2). A tap set has eight taps in 224
bits. Tap t occupies bits 28t+27 to 28t, with I in the upper 14 bits and Q in the lower 14.

Symbols
~~~~~~~

Output symbols are complex pairs of 12-bit two's complement values. The constellations
have radius 1024.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Modulation
     - Points (I, Q)
   * - QPSK (``mod`` = 0)
     - (724, 724), (-724, 724), (-724, -724), (724, -724)
   * - 8PSK (``mod`` = 1)
     - point m is 1024 exp(j m pi/4) rounded, for m = 0 to 7: (1024, 0), (724, 724),
       (0, 1024), (-724, 724), (-1024, 0), (-724, -724), (0, -1024), (724, -724)

Preamble
~~~~~~~~

The preamble is 32 known QPSK symbols p\ :sub:`k` = (s\ :sub:`I` 724, s\ :sub:`Q` 724),
k = 0 to 31. Bit k of the constants PRE_I = 32'hB1C3_5E2D and PRE_Q = 32'h6A9F_0C74 (bit 0
for symbol 0) gives the signs, +1 for a 0 bit and -1 for a 1 bit. The first four symbols
are (-724, 724), (724, 724), (-724, -724) and (-724, 724).


Solve
-----

Least-squares problem
~~~~~~~~~~~~~~~~~~~~~

The filter convention for symbol k is

    y\ :sub:`k` = sum over j = 0 to 7 of w\ :sub:`j` x[2k + 5 - j]

as a complex product with no conjugate on the taps. Tap 5 multiplies the on-time sample
x[2k]. The solver forms one row for each preamble symbol, k = 0 to 31, with row vector
a\ :sub:`k` whose element j is x[2k + 5 - j] and right-hand side d\ :sub:`k` =
p\ :sub:`k`. It minimizes the sum over the 32 rows of the squared magnitude of
a\ :sub:`k` w - d\ :sub:`k`. Rows 0 to 31 use samples x[-2] to x[67], which lie in
words 0 to 33 of the burst. Samples x[-2] and x[-1] read as zero.

QR array
~~~~~~~~

The rows enter a folded triangular Givens array, one row at a time. The triangle holds
the factor R and the rotated right-hand side z in the factor register file, 44 complex
entries: 8 real diagonal entries, 28 off-diagonal entries and 8 right-hand side entries.
All of them start at zero for each burst.

The datapath is 24 bits wide, two's complement, and every sum wraps at 24 bits. A row
element is the sample shifted left by 3 bits, and the right-hand side is the preamble
symbol shifted left by 3 bits. Right shifts are arithmetic.

A CORDIC pass is 16 micro-rotations with no pre-rotation. Micro-rotation m (m = 0 to 15)
takes (u, v) to (u + r(v, m), v - r(u, m)) when its direction bit is 1 and to
(u - r(v, m), v + r(u, m)) when it is 0. The shifted term is rounded,
r(v, m) = (v >> m) + bit m - 1 of v, and r(v, 0) = v. The dropped half bit enters the
adder as its carry.

A boundary operation at (i, i) makes two vectoring passes. The first turns the incoming
element x = (u, v) onto the real axis, with direction 1 when v >= 0. An element with a
negative I part is turned onto the negative real axis instead, by inverting every
direction of the first pass, so no quarter or half turn is needed. The second pass rotates
the pair (r\ :sub:`ii`, u) onto r\ :sub:`ii`, with direction 1 when the second element is
non-negative. The 32 direction bits of the operation are written, iteration by iteration,
into the direction store entry of triangle row i, so no angle is ever computed. An
internal operation at (i, j) applies the first pass to its incoming element with bits 0
to 15 of that entry, and then the second pass, with bits 16 to 31, to the real pair and to
the imaginary pair of (r\ :sub:`ij`, incoming) alike. The updated entry stays in the
register file and the second element of each pair goes on to triangle row i + 1.

The CORDIC gain is corrected by fixed coefficients made of four signed powers of two,
applied with shifts and adders and no multiplier, in the manner of the shift-and-add
coefficient structures in "Design and Analysis of Efficient Reconfigurable Wavelet
Filters", section IV. The scaling of a value v is (v >> a) + r(v, b) - ((v >> c) +
r(v, d)), with r the rounded shift above and each sum wrapped at 24 bits.

.. list-table::
   :header-rows: 1
   :widths: 34 26 20 20

   * - Value
     - Correction
     - (a, b, c, d)
     - Coefficient
   * - updated factor entries, diagonal and off-diagonal
     - 1/K, one pass
     - (1, 3, 6, 9)
     - 0.6074
   * - elements passed to the next triangle row
     - 1/K\ :sup:`2`, two passes
     - (1, 9, 3, 7)
     - 0.3691

.. _rotation-element:

Rotation element
~~~~~~~~~~~~~~~~

Each rotation element (``beq_rotator``) is a pipeline of 32 CORDIC iterations, 16 for each
pass, followed by the gain correction. The parameter ``FOLD`` sets how many iterations a
pipeline stage holds. With ``FOLD`` = 1 there are 32 stages and the element accepts an
operation every cycle. With ``FOLD`` = 2, the value in ``beq``, there are 16 stages of two
iterations each. A stage takes the operation from the stage before it in one cycle and
iterates on its own register in the next, so an element accepts an operation every other
cycle (even cycles of the schedule) and holds its output for two cycles. In both cases a
result can be used 35 cycles after issue, and the factor entry is read at the end of the
first pass.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Implementation
   * - Direction bit
     - read from the direction store a cycle ahead, for the triangle row and iteration that
       the stage will hold next, into a flop at each stage. A bit written by a boundary
       operation in the same cycle is forwarded.
   * - Micro-rotation
     - both sums are formed and the direction bit selects the result, so the direction
       never sits in front of a carry chain
   * - Fold phase
     - each stage and operand group has its own copy of the phase flop, set from a
       signal two cycles ahead at the start of a solve
   * - Operand select
     - one-hot, from the schedule table

Schedule
~~~~~~~~

The array has ``NUM_ROT`` rotation elements. The 44 operations of a row follow a static
modulo schedule that the reference model generates and the RTL holds as a table. Factor
entry n belongs to element n mod ``NUM_ROT``, so every element reads and writes its own
entries. A new row is issued every period. An operation at triangle row i must wait for
the previous row's result at (i - 1, j), so one row's operations spread over several
periods and successive rows overlap. The values waiting between triangle rows are kept in
a delay line of four registers behind each element, which moves every other cycle when
``FOLD`` = 2.

The solve starts with the burst's first accepted sample and reads each word as soon as the
ingest has written it, never earlier, in the two solver slots of the buffer frame. It
reads words 0 to 33. The solve time runs from the first accepted sample to the result
entering the hand-off queue. The longest and the last are kept in ``SOLVE_MAX`` and
``SOLVE_LAST``.

The figures below come from ``python3 -m model.qr --report``. They count from the start of
the solve with samples accepted every four cycles and no pause. ``beq`` uses
``NUM_ROT`` = 2 and ``FOLD`` = 2. The workload run reads the solve time from ``SOLVE_MAX``,
which counts from the first accepted sample to taps ready, and its result is given under
:ref:`verification`.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Schedule figure (reference model)
     - ``NUM_ROT`` 2, ``FOLD`` 2
     - ``NUM_ROT`` 3, ``FOLD`` 2
     - ``NUM_ROT`` 2, ``FOLD`` 1
     - ``NUM_ROT`` 3, ``FOLD`` 1
   * - Period, cycles a row
     - 46
     - 36
     - 24
     - 20
   * - Latency, cycles
     - 35
     - 35
     - 35
     - 35
   * - Schedule depth, periods
     - 7
     - 8
     - 11
     - 14
   * - Values held between triangle rows, largest and mean
     - 6, 3.5
     - 10, 6.1
     - 7, 4.2
     - 7, 3.9
   * - First row issued, cycle
     - 47
     - 37
     - 49
     - 41
   * - Last row issued, cycle
     - 1,473
     - 1,153
     - 793
     - 661
   * - QR finished, cycle
     - 1,796
     - 1,474
     - 1,091
     - 956
   * - Back substitution, cycles
     - 539
     - 539
     - 539
     - 539
   * - Solve, cycles (limit 4,288)
     - 2,335
     - 2,013
     - 1,630
     - 1,495

Back substitution
~~~~~~~~~~~~~~~~~

When the last row has passed, the taps follow from R w = z, from w\ :sub:`7` down to
w\ :sub:`0`. The internal tap format is 18 bits with 14 fractional bits. For tap i:

1. The complex numerator is n = z\ :sub:`i` x 2\ :sup:`14` - (sum over j > i of
   r\ :sub:`ij` w\ :sub:`j`), computed exactly.
2. With e the position of the most significant one of r\ :sub:`ii`, the reciprocal is
   floor((2\ :sup:`e+17` - 1) / r\ :sub:`ii`), 17 bits.
3. Each component of n is shifted right by e and saturated to 21 bits, giving s.
4. w\ :sub:`i` = (s x reciprocal) >> 17, saturated to 18 bits.

The tap code is (w + 2) >> 2 saturated to 14 bits, which rounds to 12 fractional bits.

The products are formed by four radix-4 Booth multiply-accumulate units
(``beq_booth_mac``), one Booth digit a cycle, one unit for each real product of the
complex multiply. The reciprocal is found by restoring division in 18 cycles while the
terms are accumulated. Each 44-bit accumulator is kept as four 11-bit blocks with
registered carries between them. A carry moves up one block a cycle, so the sum is exact
three cycles after the last step. The two accumulators of each component are added in the
same blocked form, and each shifter has its own copy of the exponent e.

The blocks add modulo 2\ :sup:`44`, so n is exact as long as each of its components lies
in [-2\ :sup:`43`, 2\ :sup:`43`). The formats alone do not ensure this, because seven
complex terms of a 24-bit entry and an 18-bit tap can reach 7 x 2\ :sup:`41`. The bound
follows from the value ranges instead.

A row element is at most 2\ :sup:`18` in each component (a sample of -32,768 shifted left
by 3 bits), so a column of the 32 rows has a norm of at most 8 x 2\ :sup:`18` =
2\ :sup:`21`. The right-hand side column has a norm of 8 x 5,792 = 46,336. Exact Givens
rotations keep the norm of each column, taken over its factor entries and the element
passing through, and the array holds K times the exact factor, K = 1.6468 being the gain
of one CORDIC pass. After an exact rotation, a cell operation scales the factor entry by
0.607422 K = 1.00028 and the element passed on by 0.369141 K\ :sup:`2` = 1.00104 (the
exact coefficients of the gain correction), so it enlarges the norm of its column by at
most 1.00104. A column takes at most eight operations a row, 256 in all, and
1.00104\ :sup:`256` < 1.31. Rounding in the 32 micro-rotations and the gain correction
adds at most 60 codes an operation, less than 2.1 x 10\ :sup:`4` in all. This gives

    \|r\ :sub:`ij`\| < 1.31 K 2\ :sup:`21` + 2.1 x 10\ :sup:`4` < 4.6 x 10\ :sup:`6`,
    \|z\ :sub:`i`\| < 1.31 K x 46,336 + 2.1 x 10\ :sup:`4` < 2\ :sup:`17`.

The largest value in the array, a pair in its second pass before the gain correction,
stays below 1.31 K\ :sup:`2` 2\ :sup:`21` + 2.1 x 10\ :sup:`4`, about 7.5 x 10\ :sup:`6`
against 2\ :sup:`23` = 8.4 x 10\ :sup:`6`, so no sum of the array wraps at 24 bits either.

A tap has both components in [-2\ :sup:`17`, 2\ :sup:`17`), so \|w\ :sub:`j`\| is at most
2\ :sup:`17` sqrt(2). Each component of a complex product is at most the product of the
magnitudes, so for tap 0, which has the most terms, each component of n obeys

    \|n\| <= 2\ :sup:`14` \|z\ :sub:`0`\| + sum over j = 1 to 7 of
    \|r\ :sub:`0j`\| \|w\ :sub:`j`\| < 2\ :sup:`31` + 7 x 4.6 x 10\ :sup:`6` x
    2\ :sup:`17` sqrt(2) = 5.97 x 10\ :sup:`12`.

That is 2\ :sup:`42.44`, a factor of 1.47 below 2\ :sup:`43` = 8.80 x 10\ :sup:`12`. The
reference model asserts both value ranges and this bound in every back substitution, and
therefore in every solve of the bench cases. Its self-check (``python3 -m model.qr
--selftest``, also run before the bench cases are written) solves a full-scale case with
``COND_FRACTION`` and ``COND_MIN`` at zero. Every sample lies within four codes of
(-32,768, -32,768), so the entries of row 0 reach 1.005 K 2\ :sup:`21` and seven of the
eight taps saturate. Its largest numerator is 2\ :sup:`40.31`.

The flag test comes first and takes 25 cycles, including the scan of the eight diagonal
entries. Tap i then takes max(18, 10 (7 - i)) + 26 cycles, so back substitution takes 539
cycles in all. A flagged solve skips the taps, and its result is ready 25 cycles after the
QR ends and carries zero taps that are never used.

Ill-conditioning
~~~~~~~~~~~~~~~~

Let d\ :sub:`min` and d\ :sub:`max` be the smallest and largest diagonal entries of R, as
codes of the 24-bit datapath. The solve is ill-conditioned, and its taps are not used,
when any of these holds:

- d\ :sub:`min` = 0,
- d\ :sub:`min` < m, where m is ``COND_MIN`` [21:0] (reset value 64),
- d\ :sub:`min` x 65536 < f x d\ :sub:`max`, where f is ``COND_FRACTION`` [15:0]
  (reset value 16'h0400, a ratio of 1/64).

The ratio test is the sign of one multiply-accumulate. Its accumulator starts from the
one's complement of d\ :sub:`min` x 65536, which is -65536 d\ :sub:`min` - 1, and adds
f x d\ :sub:`max`. The solve is flagged when the result is not negative, which is the
rule above. The first two tests compare d\ :sub:`min` directly.

The ratio test alone passes an all-zero preamble, because 0 < f x 0 is false, and the
reciprocal of zero would then be used. The first two tests flag that case and a preamble
too weak to solve. A flagged solve is counted in ``FLAG_COUNT`` and its result carries the
flag into the hand-off queue. The two registers should be changed only while no solve
runs. A solve that meets a write uses the old or the new value, and the order is free.


Scheduling and fallback
-----------------------

Bursts in flight
~~~~~~~~~~~~~~~~

A burst is in flight from its first accepted sample, if its descriptor is good, until the
equalizer has passed it. This includes a truncated burst, which keeps its burst-queue slot
and its buffer words until then. ``burst_ready`` is low in these cases only:

- the clk domain is in reset or has not yet cleared its state,
- the input skid buffer is full, which needs a source faster than one sample in four
  cycles,
- three bursts are in flight and the current burst is complete, so that the next
  accepted sample would start a fourth,
- the burst queue is full.

The burst queue can only be full in mid-burst, after a ``burst_sob`` has truncated the
current burst with three in flight and so started a fourth. ``burst_ready`` then stays low
until the oldest burst leaves.

The solver takes the bursts in order. Each slot of the burst queue has its own hand-off
entry for the result (taps and flag), so the solver never waits for room, and the
equalizer takes the entries in order. The solve time is counted from the acceptance of the
burst's ``burst_sob`` at the port. It can exceed the budget of 4,288 cycles when the input
pauses within the preamble, or when a demapper stall holds the ``burst_sob`` in the skid
buffer behind a full burst queue. Neither happens in the sustained workload, and there the
solve time must stay within the budget.

Each queue slot keeps the 16-bit cycle count at which its ``burst_sob`` was accepted
(``time_q`` in ``beq_scheduler``, three words). The synthesized netlist holds a fourth
word, the 16 flops of ``u_scheduler.time_q[3]``. Yosys merges the three fixed-index reads
that give the slots' lags into one read port four words wide (pass ``MEMORY_SHARE``),
which extends the array to four words, and ``MEMORY_MAP`` then builds every word from
flops. The fourth word is written only when ``tail_q`` is 3 and read only when
``solve_slot_q`` is 3, and both indices count 0, 1, 2. Its flops therefore have no effect
on the solve time, but synthesis cannot prove this and keeps them, and they are stitched
into the scan chains like every other flop.

Equalizer start
~~~~~~~~~~~~~~~

The equalizer starts burst b at the latest of these three moments:

- 4,352 cycles after b's first accepted sample,
- the end of the previous burst's equalization, which takes 8 (N - 28) cycles of its own
  and is stretched by ``sym_ready`` stalls,
- the arrival of b's hand-off entry, that is its taps ready.

The next burst starts in the done cycle of the previous one, without waiting for its
write-back. When the taps are ready, bursts therefore start exactly 8 (N - 28) cycles
apart, N being the length of the earlier burst.

A truncated burst whose equalization has not started is passed without taking equalizer
time, as soon as it is the oldest burst in flight, its solve has stopped or was never
started, and the equalizer is idle.

Tap choice
~~~~~~~~~~

The starting taps of a burst are chosen when the equalizer starts it, in this order:

1. If the solve was not flagged, the solved taps.
2. If it was flagged and the most recently equalized burst that was not truncated had the
   same carrier, that burst's final taps, taken directly from the equalizer.
3. If it was flagged and the carrier's tap-valid bit is set, the carrier's tap set read
   from the store.
4. Otherwise the unit tap.

The choice does not depend on when a write-back reaches the store. The tap-valid bit and
the stored taps are read after the write-back of every earlier burst, and the direct path
of rule 2 gives the taps that the store will hold once the previous burst's write-back is
done. In the done cycle the direct path takes the final taps straight from the equalizer,
and later from the copy captured in that cycle. A flagged burst carries only its flag through the hand-off queue, so a stored tap
set that has been rewritten while the burst waited is still the one used. A truncated
burst never takes the role of the most recently equalized burst, so the burst before it
keeps that role. A reset of the clk domain forgets the most recently equalized burst.

The unit tap is w\ :sub:`5` = 4096 + j0 with the other seven taps zero. It multiplies the
on-time sample x[2k] of symbol k, so a carrier with no stored taps gets an unequalized but
correctly timed burst.

Write-back
~~~~~~~~~~

When a burst's equalization ends, its final taps (the taps that filtered its last symbol)
are written to the tap bits of its carrier's store entry and its tap-valid bit is set. The
write drives the macro's bit mask, so the time-plan bits of the entry are left as they
are. The tap-valid vector (128 bits, in flops) is cleared by ``rst_n``. The store itself
is not cleared by a reset, but a tap set whose valid bit is clear is never used.

Truncated and rejected bursts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A burst that fails its descriptor check is never written and never reaches the solver or
the equalizer. The descriptor rules and counters are given in :doc:`interface`.

A ``burst_sob`` before the current good burst is complete truncates it at the number of
samples received so far. What follows depends on whether the equalizer had started the
burst at that moment.

If its equalization had not started, the burst produces no symbols. Its solve is aborted
if it is still running, the equalizer passes the burst in its turn, and its taps are never
written back.

Without an input pause, equalization can have started only for a burst longer than 544
symbols that is cut after the 4,352-cycle lag, that is after its 1,088th sample. After a
pause in the payload the lag can pass before that sample, so a burst of any length can be
started and then cut. The equalizer has no abort, so it runs every started burst to its
declared length. It sends every symbol k = 32 to N - 1, with ``sym_last`` on N - 1,
computed as if every sample at or after the cut were zero. Its final taps are not written
back, its tap-valid bit is not set, and it does not become the most recently equalized
burst for the direct path.


Equalizer
---------

The reference model is the numeric specification of the equalizer, as of the solver, and
the RTL gives exactly its numbers. The rules below are the model's.

Filter
~~~~~~

The equalizer computes y\ :sub:`k` by the filter convention above, one complex
multiply-accumulate a cycle and eight a step, and accumulates exactly. Its delay line is
filled from the buffer, one word (two samples) a step, and samples outside the burst count
as zero. The output is rounded by adding 2048 and shifting right by 12 bits, then
saturated to [-2048, 2047], separately for I and Q. It leaves on ``sym_i`` and ``sym_q``
for k = 32 to N - 1, with ``sym_last`` on k = N - 1.

The multiplier operands are registered as radix-4 Booth digits. The 34-bit accumulator is
kept in three blocks (bits 11:0, 22:12 and 33:23), and the carry out of a block is held
for a cycle and enters the next block with the following product, so no add is wider than
12 bits. The first product of a symbol starts from the rounding half instead of the old
sum. None of this changes the numbers.

The scheduler prepares the next burst's starting taps while the current burst runs. While
the equalizer is idle its tap registers follow the prepared set every cycle, so a start
loads nothing new.

Slicer
~~~~~~

The decision d\ :sub:`k` is taken from y\ :sub:`k` as it leaves on ``sym_i`` and
``sym_q``, rounded and saturated to 12 bits. A component of zero counts as positive.

- QPSK gives (724 s\ :sub:`I`, 724 s\ :sub:`Q`) with s the sign of each component.
- 8PSK compares a = \|y\ :sub:`I`\| and b = \|y\ :sub:`Q`\| with the constant 106/256
  for tan(22.5 degrees). If 256 b < 106 a the decision is (1024 s\ :sub:`I`, 0). Otherwise,
  if 256 a < 106 b, it is (0, 1024 s\ :sub:`Q`). Otherwise it is (724 s\ :sub:`I`,
  724 s\ :sub:`Q`).

DD-LMS
~~~~~~

The error is e\ :sub:`k` = d\ :sub:`k` - y\ :sub:`k`, with the same saturated
12-bit y\ :sub:`k`. For tap j the product p = e\ :sub:`k` conj(x[2k + 5 - j]) is formed
exactly,

    p\ :sub:`I` = e\ :sub:`I` x\ :sub:`I` + e\ :sub:`Q` x\ :sub:`Q`,
    p\ :sub:`Q` = e\ :sub:`Q` x\ :sub:`I` - e\ :sub:`I` x\ :sub:`Q`,

and each component is scaled by s = ``mu_shift`` + 12 bits with rounding,
(p + 2\ :sup:`s-1`) >> s. The tap becomes w\ :sub:`j` plus this update, saturated to
14 bits. ``mu_shift`` comes from the carrier's time-plan entry read at the burst's
``burst_sob``.

The update is delayed by one symbol. The update from symbol k is applied after symbol
k + 1 has been filtered, so it first affects symbol k + 2. The four preamble symbols that
fill the delay line do not train, so symbols 32 and 33 both use the starting taps. The
updates from symbols N - 2 and N - 1 are dropped, so the final taps, which are written
back, are the taps that filtered symbol N - 1.

Output
~~~~~~

Symbols leave on a valid/ready handshake. ``sym_ready`` low stalls the equalizer without
losing data, and reads already in flight in the buffer pipeline are caught in a small
buffer in the equalizer.


Burst buffer
------------

Organization
~~~~~~~~~~~~

The buffer holds 2,048 words of 64 bits in eight 256x64 banks. The word address A[10:0]
selects bank A[10:8] and row A[7:0]. Channel c (c = 0 to 3) contains banks 2c and 2c+1.

Access frame
~~~~~~~~~~~~

A free-running 3-bit counter, ``frame_phase``, divides time into frames of eight cycles.
Phase 0 is the write slot of the ingest, phase 1 its extra write slot, phase 2 the read
slot of the equalizer, and phases 4 and 6 the read slots of the solver. Each access has
its own slot, so none waits and the read latency is constant.

The input rate fills the phase 0 slot of every frame. A burst cut after an odd sample has
its last word closed with a zero sample, and that word takes a whole slot for one sample.
Each such word adds one to a credit (``slot_credit_q``, up to 7), and a word waiting at
phase 0 with credit left is written in the phase 1 slot and takes one from it. The
backlog of an odd cut is therefore worked off while samples keep arriving every four
cycles, and a source faster than the input rate is still held to one word a frame.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Step of a read
   * - 0
     - the requester's request register holds the request in its slot
   * - 1
     - bank input registers (row, data, enables) in the bank's channel
   * - 2
     - SRAM clock edge
   * - 3
     - bank output register at the DOUT pins
   * - 4
     - select register in the centre column
   * - 5
     - the consumer's own input register (the filter input register for the equalizer)

Bank select
~~~~~~~~~~~

Each bank output register is clocked through a clock gate only in the cycle its read
returns, so between reads it holds the word of its last read. Each bank therefore has a
registered one-hot select that masks its output register before the two banks of the
channel are ORed. The four channel results are ORed into the select register. The
latency from the equalizer's request register to its filter input register is monitored,
and the largest value seen is kept in ``LATENCY_MAX``.

The bank input registers take ``rst_n`` through their D inputs, never as an asynchronous
clear, so the macro inputs change only just after a clock edge.


Per-carrier store
-----------------

Organization
~~~~~~~~~~~~

The store holds one entry of 256 bits (four 64-bit words) for each of the 128 carriers,
in two 256x64 banks. The store address A[8:0] = {carrier[6:0], word[1:0]} selects bank
A[8] and row A[7:0], so store bank 0 holds carriers 0 to 63 and bank 1 carriers 64 to 127.
Entry bits 31:0 are the time-plan entry and bits 255:32 the tap set. The entry layout is
given in :doc:`interface`.

Accesses
~~~~~~~~

The store is arbitrated apart from the buffer's frame. It serves one access a cycle,
descriptor reads first, then the equalizer's tap transfers, then the register port. It is
read for the time-plan entry at ``burst_sob``, for a fallback tap set when the equalizer
starts a flagged burst, and by the register port. It is written by the tap write-back at
the end of a burst and by register-port writes to the time plan. Every write drives
``A_BM``, so the write-back enables only tap bits and a register-port write only the 32
time-plan bits. The hardware and the register port never write the same bits, and both
writes always survive.

The store-access logic and its SRAM input registers take ``rst_n`` through D from the
synchronized reset, like the buffer's bank input registers. An asynchronous clear just after
the ``A_CLK`` edge of a time-plan write would move ``A_ADDR`` inside the macro's hold
window and could corrupt another carrier's entry.


Memory map
----------

The earlier 512x64 single-port macro has been withdrawn from the memory release, and the
build removes it from the library list. Both memories are re-banked on
``RM_IHPSG13_1P_256x64_c2_bm_bist`` behind the ``beq_sram`` wrapper, at the same read
latency. The address bits keep their meaning, and each old macro is split on its top row
bit.

.. list-table::
   :header-rows: 1
   :widths: 16 24 30 30

   * - Memory
     - Before (512x64)
     - New banks (256x64)
     - Address map
   * - Burst buffer, 2,048 x 64
     - four macros, bank A[10:9], row A[8:0]
     - buffer banks 0 to 7
     - bank A[10:8], row A[7:0]. Old bank b becomes new banks 2b (its rows 0 to 255)
       and 2b+1 (its rows 256 to 511)
   * - Per-carrier store, 512 x 64
     - one macro, row A[8:0] = {carrier, word}
     - store banks 0 and 1
     - bank A[8] = carrier[6], row A[7:0] = {carrier[5:0], word[1:0]}

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 30

   * - New bank
     - Words or carriers
     - Old macro and rows
     - Place
   * - buffer 0
     - words 0 to 255
     - buffer 0, rows 0 to 255
     - west column, row 1
   * - buffer 1
     - words 256 to 511
     - buffer 0, rows 256 to 511
     - west column, row 2
   * - buffer 2
     - words 512 to 767
     - buffer 1, rows 0 to 255
     - west column, row 3
   * - buffer 3
     - words 768 to 1,023
     - buffer 1, rows 256 to 511
     - west column, row 4
   * - buffer 4
     - words 1,024 to 1,279
     - buffer 2, rows 0 to 255
     - east column, row 1
   * - buffer 5
     - words 1,280 to 1,535
     - buffer 2, rows 256 to 511
     - east column, row 2
   * - buffer 6
     - words 1,536 to 1,791
     - buffer 3, rows 0 to 255
     - east column, row 3
   * - buffer 7
     - words 1,792 to 2,047
     - buffer 3, rows 256 to 511
     - east column, row 4
   * - store 0
     - carriers 0 to 63
     - store, rows 0 to 255
     - west column, row 5
   * - store 1
     - carriers 64 to 127
     - store, rows 256 to 511
     - east column, row 5

In the RTL the wrapper ties all BIST inputs low with one tie cell and ``A_DLY`` high with
another, and each buffer bank ties its bit mask high with a third, so the buffer banks
always write all 64 bits. The flow's tie repair then gives each of these macro pins its
own tie cell, 206 at each buffer bank and 142 at each store bank in releases 1.0 and 1.1. A store
write drives ``A_BM`` of its bank as it drove the old store macro's (see Accesses above).

``make banks`` checks that the bench exercises every new bank. It runs bench cases on the
RTL with probes bound into the buffer and into each SRAM wrapper, which only count, and
fails unless every buffer bank is written and read by the equalizer and by the solver in
the workload and fallback runs, and both store banks are written and read in the csr and
fallback runs. Run on runs that leave banks untouched (reset_reg and fallback) it fails,
as ``make banks-fails`` requires. On the released RTL, summed over workload and fallback:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Bank
     - Writes
     - Equalizer reads
     - Solver reads
     - Rows
   * - buffer 0
     - 2,144
     - 1,976
     - 183
     - all 256
   * - buffer 1
     - 1,900
     - 1,851
     - 55
     - all 256
   * - buffer 2
     - 1,792
     - 1,656
     - 148
     - all 256
   * - buffer 3
     - 1,792
     - 1,711
     - 90
     - all 256
   * - buffer 4
     - 1,792
     - 1,668
     - 136
     - all 256
   * - buffer 5
     - 1,792
     - 1,730
     - 68
     - all 256
   * - buffer 6
     - 1,792
     - 1,639
     - 165
     - all 256
   * - buffer 7
     - 1,792
     - 1,759
     - 39
     - all 256

The store banks, summed over csr and fallback: bank 0 96 writes and 2,032 reads, bank 1
21 writes and 33 reads, all of bank 1's in the csr run. The fallback run uses only
carriers 0 to 63, so it reaches store bank 0 alone, and the workload run writes and reads
both.

Within one channel a read of one bank may follow a read of the other, the case that the
masked channel OR guards (design review, DR3). In the access frame the next read slot
after an equalizer read is a solver read two cycles later, and the solver's two slots are
also two cycles apart. Of these adjacent pairs the workload and fallback runs reach only
an equalizer read of the even bank followed by a solver read of the odd bank (28 times).
Further apart, they reach every order of equalizer and solver reads across the two banks
except a solver read of the even bank followed by an equalizer read of the odd bank and a
solver read of the odd bank followed by a solver read of the even bank. The buffer's unit
bench (tests/unit/buffer), which checks the word and the reader of every read against a
reference memory, reaches every order: each of the four adjacent pairs 1,935 to 1,999
times over its three seeds, and each other order at least 732 times. ``make banks`` runs
it with the same probe and requires the four adjacent pairs. The block-level bench alone
does not reach the other three adjacent pairs.


Clocks, resets and modes
------------------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 20 16 48

   * - Clock
     - Functional
     - Shift
     - Contents
   * - ``clk``
     - 7.35 ns (136 MHz)
     - 40 ns
     - everything but the register-port front end
   * - ``reg_clk``
     - 20 ns (50 MHz), asynchronous to ``clk``
     - 40 ns
     - register-port front end

Setup uncertainty is 0.22 ns and hold uncertainty 0.05 ns on both clocks in both modes.
The register port crosses into ``clk`` by a four-phase request and acknowledge. Address,
write data and read data are held stable by the side that launched them and are taken as
qualified data behind the synchronized request or acknowledge. Each crossing path is
bounded to 7.35 ns with no hold check.

Resets
~~~~~~

``rst_n`` resets the clk domain and ``reg_rst_n`` the reg_clk domain. Each asserts
asynchronously and is released through a two-stage synchronizer in its own domain
(``beq_reset_sync``). Flops with an asynchronous reset hold control state and valid bits
only. Datapath registers have no reset. The store-access logic, its SRAM input registers
and the buffer's bank input registers take the synchronized ``rst_n`` through D, as
described above. The handshake's holding registers have no reset, and only its request
and acknowledge flags are reset.

A reset of one domain leaves the other running. Their effect at the ports:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Ports
     - ``rst_n`` asserted, until the clk domain has cleared its state
     - ``reg_rst_n`` asserted
   * - ``burst_ready``
     - low, so no sample is accepted
     - unaffected
   * - ``sym_valid``
     - low, and the bursts in flight are dropped
     - unaffected
   * - ``cc_out_data``, ``cc_out_valid``
     - unaffected, each word passes in two cycles
     - unaffected
   * - ``csr_ack``, ``csr_rdata``
     - requests are held unanswered and carried out after the reset
     - ``csr_ack`` low, requests ignored
   * - ``scan_out``
     - functional value not defined
     - functional value not defined

After ``rst_n`` the registers hold their reset values, the counters, monitors and
tap-valid vector are clear, the most recently equalized burst is forgotten, and the ingest
waits for a ``burst_sob``. The store keeps its
contents. The outcome of register-port accesses around each reset is given in
:doc:`interface`.

After ``reg_rst_n`` the register-port front end launches no access until the clk side
reports idle, and its idle synchronizer comes out of reset reading busy. This guard relies
on ``clk`` being faster than ``reg_clk``. A request that ``reg_rst_n`` cuts short may
already be in the first stage of the request synchronizer. It then reaches the clk-side
access state, which reports busy, at most two ``clk`` cycles after ``reg_rst_n`` falls.
The front end leaves reset through its two-stage synchronizer at the second ``reg_clk``
edge after ``reg_rst_n`` rises and first samples the idle flag at the edge after that, so
no sooner than two ``reg_clk`` cycles after ``reg_rst_n`` falls, however short the pulse.
That first sample therefore shows the old access as busy or finished, and a new request is
raised only after the old access's acknowledge has passed. In func the two figures are
14.7 ns and 40 ns, which leaves about 25 ns for the flop delays.

In shift both clocks run at 40 ns, and the guard does not hold. With ``test_mode`` at 1
the reset synchronizer is bypassed, so the idle flag can be sampled in the first
``reg_clk`` cycle after a short pulse, while the clk side needs up to 80 ns to report
busy. The front end can then raise a new request and take the old access's acknowledge
for it. Even through the synchronizer, two cycles of 40 ns against two cycles of 40 ns
would leave no margin. The register port is therefore used in func only. In shift it
carries out no access anyway, because ``scan_en`` makes every flop a stage of its chain.
After scan test both resets are applied with ``test_mode`` at 0 before the first access,
so that no request or acknowledge left in the chains survives.

Modes
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 54

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Behaviour
   * - func
     - 0
     - 0
     - normal operation at 136 MHz and 50 MHz
   * - shift
     - 1
     - 1
     - scan shift on both clocks at 25 MHz, every clock gate open

``test_mode`` is static. When it is 1, each reset synchronizer's output follows its pin,
so that the tester controls the resets directly and holding them high keeps shift from
resetting any flop. ``scan_en`` is also the test enable (``SCE``) of every clock gate, which
opens all gates during shift.


Floorplan
---------

Outline and core
~~~~~~~~~~~~~~~~

The die is a rectangle of 1.6:1 with its long side west to east. The core is inset by a
margin of 20 um on every side for the ring, so the core itself is slightly longer than
1.6:1. ``scripts/outline.tcl`` sizes the die from the synthesized netlist so that the standard
cells and macros fill 52% of the core, and rounds the core to the site width (0.48 um) and
the row height (3.78 um). Synthesis maps for delay against 6.0 ns, which leaves 1.35 ns of
the 7.35 ns period for wires. ABC's timing buffers are removed at the floorplan, so their
area is left out of the cell area that sizes the outline.

The outline is fixed at RTL freeze (see RTL freeze) and is set as constants in
``flow/config.mk``. The figures come from the netlist of the frozen RTL, synthesized in run
records r05 and r07, which give the same netlist. ``make outline`` prints the outline of the
current netlist for comparison.

.. list-table::
   :header-rows: 1
   :widths: 28 24 48

   * - Quantity
     - Value
     - Derivation
   * - Macro area
     - 0.932 mm\ :sup:`2`
     - 10 x 784.48 x 118.78 um
   * - Standard-cell area
     - 1.567 mm\ :sup:`2`
     - synthesized netlist without ABC's buffers (0.231 mm\ :sup:`2` of them left out)
   * - Core area
     - 4.811 mm\ :sup:`2`
     - (cell area + macro area) / 0.52, rounded up to sites and rows (51.94%)
   * - Core
     - 2,784.96 x 1,727.46 um
     - die less 20 um on each side
   * - Die
     - 2,824.96 x 1,767.46 um (4.993 mm\ :sup:`2`, 1.598:1)
     - 1.6:1, core plus 20 um on each side
   * - Ring
     - 16.5 um from the core edge
     - 4.5 um offset, two 5 um rings 2 um apart, inside the 20 um margin
   * - Macro field
     - 798 um high
     - 5 x 118.78 + 2 channels of 90 + 2 back-to-back gaps of 12
   * - South band
     - about 923 um
     - core height less the macro field and its 6 um halo
   * - Centre column
     - 1,216.0 um
     - core width less two macro columns of 784.48 um
   * - Density outside the macros
     - 40.4%
     - cell area / (core area - 0.932 mm\ :sup:`2`)

Macros
~~~~~~

The ten macros stand in the north part of the core as two columns of five, flush with the
west and east core edges and with the north edge, on the row grid. Their pins lie on one
long edge, the south edge in R0 and the north edge in MX.

.. list-table::
   :header-rows: 1
   :widths: 10 22 22 14 32

   * - Row
     - West column
     - East column
     - Orientation
     - Pins
   * - 1
     - buffer bank 0
     - buffer bank 4
     - R0
     - down, into channel A
   * - 2
     - buffer bank 1
     - buffer bank 5
     - MX
     - up, into channel A
   * - 3
     - buffer bank 2
     - buffer bank 6
     - R0
     - down, into channel B
   * - 4
     - buffer bank 3
     - buffer bank 7
     - MX
     - up, into channel B
   * - 5
     - store bank 0
     - store bank 1
     - R0
     - down, toward the south band

Rows 2 and 3 and rows 4 and 5 stand back to back, 12 um apart. The halo is 6 um on every
side and is set explicitly, because the platform's default of 40 um would leave no room in
the channels. Standard-cell rows stop at the halo. Channel A and channel B of each column
serve one buffer channel each, so buffer channels 0 and 1 lie in the west column and 2 and
3 in the east.

Channels
~~~~~~~~

A channel is 90 um high and holds its two banks' input and output registers, their
select masks and OR, hold cells and ties, about 25,000 um\ :sup:`2` of cells. Inside the
halos it leaves 784 x 78 um, 61,200 um\ :sup:`2`, for cells, a density of about 41%. The
output registers sit within 40 um of their DOUT pins, because the macro's clock-to-output
leaves little of the cycle. About 155 signals leave each channel at its mouth toward the
centre column (64 read, 64 write, address and control), about 40% of the Metal3 and
Metal5 tracks that 90 um leaves beside the straps. At the mouth they cross the logic
placed against the macro column, and release 1.2's first builds left about a dozen gcells
there one track over after global routing's extra iterations. Global routing therefore
holds back 0.35 of the Metal3 tracks and 0.05 of Metal4 and Metal5 (0.40 and 0.10 in
release 1.1), and may end with a few gcells over, which detailed routing clears.

Unit regions
~~~~~~~~~~~~

The read returns run along the channels to the select register in the centre column.
Its 64 flops are set in sixteen rows at the height of the lower channels and held there
through global placement, because left free they were pulled into an east channel and
their outputs then ran south beside the east macros, where only Metal5 is open (run r04). The ingest is placed in the south-west,
near the burst input pins. The solver fills the south centre, and the equalizer the
south-east, near the symbol output pins. The control unit and the store access sit in the
south centre below row 5, between the store banks' pins and the register-port pins. Units
are guided by region, not fenced.

The through-bus has its first stage beside the west pins and its second beside the east
pins. Each of the 258 flops is set at its own pin's height, two or three to a row within
about 90 um of its edge, and held there through global placement like the select
register, so that the ports see short wires and the 2.7 mm crossing is the path between
the stages, with a whole cycle. Left free in release 1.0, the first stage lay up to
1,440 um from the west edge and the second up to 2,773 um from the east edge, near the
west pins, so the bus crossed the block unregistered within the 3.43 ns that the output
budget leaves. The crossing runs in the south band on Metal3
and Metal5, clear of the macros. The floorplan check requires every first-stage flop
within 100 um of the west edge and every second-stage flop within 100 um of the east
edge. In release 1.1 they lie within 87.4 and 88.0 um of their edges.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 50 26 12

   * - Edge
     - Group
     - Place (um along the edge)
     - Pins
   * - West
     - through-bus entry
     - 79.8 to 294.8 from the south
     - 129
   * - West
     - burst input
     - 435.54 to 479.22 from the south
     - 53
   * - East
     - through-bus exit
     - 79.8 to 294.8 from the south
     - 129
   * - East
     - symbol output
     - 448.14 to 476.70 from the south
     - 35
   * - South
     - register port
     - 260 to 40 west of the centre
     - 79
   * - South
     - clocks and resets
     - within 30 of the centre
     - 4
   * - South
     - test
     - 40 to 160 east of the centre
     - 18

All 447 pins lie in the south band, because the macros block Metal1 to Metal4 next to the
west and east edges further north. West and east pins are on Metal3, south pins on Metal2.
The through-bus pins are placed by the floorplan script, not by the pin placer, so that
``cc_in_data[n]`` and ``cc_out_data[n]`` stand at the same height and the neighbour's bus
runs straight through. The valid pair is at y = 79.8 um, and data bit n at 81.48 + 1.68 n
um, on every fourth Metal3 track. The floorplan check requires each entry and its exit at
one height. The burst input and symbol output pins are also placed by the floorplan script,
every second Metal3 track from the south (``burst_valid``, ``burst_ready``, ``burst_sob``,
``burst_mod``, then the carrier, length, I and Q bits from bit 0; ``sym_valid``,
``sym_ready``, ``sym_last``, ``sym_mod``, then the carrier, I and Q bits), at the heights
that release 1.1 had, because release 1.2 is a drop-in for it. Left to the pin
placer within a band of 330 to 480 um, they followed their registers to the edges and moved
44.5 um (run r23). The south groups are placed by the pin placer within their regions. The
floorplan scripts find macros and ports by query.

The port registers are placed beside their pins. The through-bus stages take one flop per
pin at the pin's height. The burst input registers (the flops that a ``burst_*`` input
reaches through at most one gate, or two for ``burst_valid``, 90 flops) and ``burst_ready``'s
register sit within 100 um of the west edge, and the symbol output registers (34 flops)
within 100 um of the east edge, up to three to a row in the rows nearest their pins. They
are seated first at their pins' heights, read from the floorplan script, so that the scan chains are
stitched around them at the edge, then set at the pins' real heights, and released after
global placement. In release 1.1 they were placed freely, and ``sym_last`` and
``burst_i[13]`` loaded their pins with 0.452 and 0.380 pF in the slow model. The floorplan
check holds every port register within 100 um of its edge.

Tie cells are shared. The floorplan step gives every tied pin its own cell (13,689
``sg13g2_tiehi``, most on the ``RESET_B`` of flops without a reset, and 1,565
``sg13g2_tielo`` in release 1.1). After global placement the tied pins are split by location
into groups of at most 8, the library's fanout limit, and each group keeps one cell at its
centre. Ties on macro pins stay one a pin, because a macro's tied pins stand close
together along its pin edge (run r19 overflowed global routing in a buffer channel with
them shared). On the gated netlist this leaves 1,652 ``sg13g2_tiehi`` and 29
``sg13g2_tielo`` on cell pins, with 522 and 1,410 on macro pins, and saves about
0.084 mm2 of cell area.


Power grid
----------

Signals use Metal1 to Metal5, and the router runs on Metal2 to Metal5. The grid uses the
Metal1 rails, Metal5 and TopMetal1, and reaches the macros' Metal4 supply pins through the
Metal5 straps across them. Nothing is placed on TopMetal2, which belongs to the chip.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 50

   * - Layer
     - Width
     - Pitch
     - Use
   * - Metal1
     - 0.44 um
     - 3.78 um
     - followpins on every standard-cell row
   * - Metal5, macros
     - 2.0 um
     - 20 um
     - horizontal straps across each macro, over its vertical Metal4 supply pins
       (``VDD!``, ``VDDARRAY!`` and ``VSS!``)
   * - TopMetal1
     - 4.0 um
     - 75.6 um
     - vertical straps over the whole core, the block's supply pins
   * - Metal5 and TopMetal1 ring
     - 5.0 um
     -
     - ring in the core margin, 2 um spacing, 4.5 um from the core edge

The rails climb to TopMetal1 through a via stack at each crossing, so each rail is fed
every 75.6 um on each net. The logic area has no Metal5 straps. Metal5 runs west to east like the rails, so it could only join them through
TopMetal1, and pdngen did not resolve the stacks under such straps within fifteen minutes.

The 20 um pitch over the macros puts each net over both the periphery and the array half
of every macro. ``VDD!`` and ``VDDARRAY!`` connect to ``VDD``, and ``VSS!`` to ``VSS``.
The static IR drop is held to 3% of the supply on each rail (36 mV at 1.2 V), with the
block fed where the chip's TopMetal2 straps cross the block's TopMetal1 straps. The pitch
assumed for those straps is stated in :doc:`integration`. The drop is to be measured by
the sign-off run.


Clock tree
----------

``clk`` enters at the centre of the south edge and is built as one tree over the
registers. The ten ``A_CLK`` pins are taken off the clock net before the tree is built and
are driven afterwards through a root buffer in the centre column and one buffer beside
the clock pins that face each channel and each store bank's pin, so that no leaf wire
passes a macro. The root buffer hangs on the tree net whose arrival puts the SRAM clocks
1.0 ns (slow corner) ahead of the earliest flop that drives an SRAM input. The tap is
chosen again with the measured delay of the buffers.

The slow Liberty of the macro asks up to 1.4 ns of hold on ``A_ADDR`` and 1.2 ns on
``A_DIN`` and ``A_BM`` (largest table entries). A bank input register beside the pins
delivers its output about 0.42 ns after a balanced edge, so about 880 macro input pins
would miss hold by up to about 0.7 ns at the slew they see, and the repair would take some
880 delay cells. The early ``A_CLK`` moves the hold window back by the same 0.8 ns. Setup
at the macro inputs keeps over 5 ns of margin, and the read path, whose clock-to-output is
5.15 to 5.35 ns at the slow corner, gains the 0.8 ns. The fast corner keeps about 0.5 ns
of the lead, against 0.42 ns of hold asked there, while the read data leaves the macro
after at least 1.88 ns. The hold cells left on macro inputs are reported in the run
record.

``reg_clk`` has a small tree at the south edge.

The tree's leaves are driven by ``sg13g2_buf_8`` and its trunk by ``sg13g2_buf_16``, with
no dummy loads. In release 1.1 every leaf was an ``sg13g2_buf_16``, and the 1,985 leaf
buffers took 26.7 of the tree's 53.5 mW on the workload, 19.7 mW of it their own internal
power (run r18). With ``sg13g2_buf_8`` leaves the tree of the release 1.1 netlist rebuilt
on its placement read 28% less clock power with every gate open, and the mean arrival moved
by less than 0.04 ns (estimates).

The port registers of each edge are taken off the tree once it is built and driven from a
small tree of their own, fed through repeaters from the tap on the free tree whose arrival
centres them on the mean of all registers. In release 1.1 the second through-bus stage hung
on branches that ran 850 and 820 um to the east edge and arrived 0.457 ns after the mean at
the slow corner. The port spread is held to 0.40 ns at every corner, inside the sign-off's
0.5 ns.


Clock gating
------------

Banks that hold their value in most cycles are clocked through ``beq_clock_gate``, whose
latch-based cell passes the clock only in cycles whose enable was high before the rising
edge. The enable of each gate is exactly the condition under which its bank loads, or a
wider one that opens in every cycle where the next value can differ, so every register
sees the same values on the same edges as with a free clock. ``scan_en`` is the test
enable of every gate, so in shift every gate is open and the chains shift every flop.

The banks were chosen from the power of release 1.1 on the workload (run r18) and the
fraction of workload cycles in which each bank loads a new value, counted on the RTL in the
testbench's workload run (``scripts/power_measure.sh``). A bank was gated where it holds
in most cycles and carries enough clock and flop power to pay for a gate and its subtree.
Banks of fewer than about 16 flops are gated only where they share an enable.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Unit
     - Gated banks
     - Enable
   * - Solver
     - whole unit (``u_clock_gate``), array and factor file (``u_array_gate``), staging
       word, row window
     - solve running, QR phase, read return, row consumed
   * - Factor register file
     - each of the 44 entries (``g_entry[n].u_entry_gate``, on the array clock)
     - the entry's decoded write select
   * - Back substitution
     - each tap and each estimate row, numerator, tracking bounds, reciprocal divisor and
       divider, the accumulator, step and shift registers of the four multiply-accumulate
       units
     - tap write, row store, start or a nonzero carry, start or divider count, load or a
       value that can still change
   * - Burst ingest and scheduler
     - descriptor, half word, word, queued word, write data, scheduler burst entries,
       solve cycle count, hand-off, segment and final tap registers
     - descriptor pop, sample pop, word move, buffer write, queue push, result accept
   * - Burst buffer datapath
     - bank input and output registers, row registers, select register
     - bank access, read return, read return or clear
   * - Control and store
     - store address and data, read data, register-port read words, tap-valid vector,
       register-port settings, counters and solve monitors
     - store access, read stage, register write, count events, solve done
   * - Equalizer
     - per-burst registers, sample word, sample ring, dropped samples, filter result,
       slicer magnitudes and errors, output spare register
     - burst accept, capture, ring step, drop step, first product, slicer load, output push

Port registers stay on the free clock, because their spread at the ports is bounded: the
burst input registers (``u_ingest/tail_q``, the length and count registers), ``burst_ready``,
the symbol output registers (``u_equalizer/u_output/head``, ``sym_valid``), the register
port's registers and both through-bus stages. The through-bus stages load in every cycle of
the workload, and the others would save under 1.2 mW together.

Left on the free clock are also the banks that load in most cycles: the tap ring (88% of
cycles), the filter and LMS multiplier registers (88%), the rotation elements' pipeline
registers (every cycle that the array clock runs), the LMS step (its load condition is true
in 88% of cycles although the value changes in 25%) and the sample history. The multipliers
get no operand isolation. The back substitution's combinational logic took 0.2 mW on the
workload, and the equalizer's and the rotation elements' multipliers work on every cycle
in which their clock runs.

The tree builder builds a subtree under every gate and balances it against the free
branches. A gate's enable is checked against the clock at the gate, which arrives earlier
than at its flops. Before extraction the flow's estimate put that clock up to 0.26 ns later
than the extracted layout at the slow corner (run r18, 34 gates, 0.015 to 0.259 ns), so the
flow's own constraints give every gate's clock pin 0.26 ns more setup uncertainty and the
repairs up to global routing close the enables with that margin. A pin's uncertainty
follows the clock downstream, so the register clock pins are given the clock's 0.22 ns
again after it, and once more after the scan swap, whose scan flops put another pin where
the clock pin was. The repair round and closing passes take the gates' margin off against the
extracted wires. The sign-off modes carry no such margin.

The tree builder hangs each gate on a leaf of the tree above it and builds the gated
subtree below, so a gate whose subtree is four or five levels deep ends about 1 ns after
the free flops beside it, and the latency balancing delays the rest of the tree toward it.
In run r19 the mean arrival came out 0.66 ns (slow) and 0.28 ns (fast) later than in
release 1.1, against the 0.10 ns that the chip allows. The clock tree stage therefore
re-taps the tree once it is built. Each leaf buffer of the free tree and each gate is moved
onto the net of its own tree whose arrival, with repeaters every 250 um on the new wire,
puts its registers nearest the target, and the buffers left without loads are removed. The
free tree is aimed at 3.74 ns (slow, before extraction). From the mean over all registers
at this stage to the final extracted mean at the slow corner, runs r18, r23 and r24 lost
0.193, 0.240 and 0.154 ns, and the free registers stand 0.03 to 0.05 ns after the mean of
all of them, so the aim puts the final slow mean near 3.49 ns against release 1.1's
3.469 ns, and the typical and fast means within about 0.06 ns of 1.1's. Run r24 aimed at
3.81 ns from r23's loss alone and ended 0.146 ns late at the slow corner, outside the
0.10 ns that the chip allows. The gates then take the free registers' measured mean as their target, one gating
level at a time. A gate with no gate below it whose registers still lie more than 0.10 ns
before the free mean gets a buffer in front of its clock pin. A late gate has no such
remedy, because no net of its tree lands earlier, and the repair stages take its skew. The
stage lists every gate whose registers lie more than 0.10 ns from the free mean, and stops
when one lies more than 0.25 ns from it or the free mean more than 0.10 ns from its aim.

Each clock port first drives one ``sg13g2_buf_16`` beside its pin, which drives what the
port drove. The tree builder places its root buffer among the registers, and in run r24 the
root of ``reg_clk`` stood 310 um and that of ``clk`` 1.04 mm from its pin, so that the wire
loaded the chip's clock net (``reg_clk`` 0.109 pF at the slow corner, above release 1.1's
0.097 pF).

Before the re-tap, every clock net with more than 8 loads gets one more level of buffers,
each over a compact group of at most 8 of its loads, and the finished tree is checked for
it. The tree builder skips the inner levels of a small H-tree: in run r23 it drove the 16
leaf buffers of ``u_buffer/select_clk`` (64 registers in 110 x 60 um) straight from the
root buffer, which the sign-off's fanout check failed.


Scan
----

Every flop is a muxed scan flop. There are eight chains. Chains 0 to 6 hold the clk
domain and chain 7 the reg_clk domain, so no chain crosses domains. No chain ends on a
synchronizer's first stage, so that stage drives only its second stage and the next scan
input and keeps its settling time. The SRAMs are not in the chains. Shift runs both clocks
at 25 MHz with ``test_mode`` and ``scan_en`` high. The chains are stitched by location
after the first global placement, the clk flops in seven strips from west to east. In run
r05 the 13,818 scan flops gave chains 0 to 6 of 1,961 or 1,962 flops and chain 7 of 86.
The flow times the functional mode with ``test_mode`` and ``scan_en`` free, so that its
repair also sees the shift paths.


.. _verification:

Verification
------------

The reference model gives the exact numbers for the solver and the equalizer, and the
whole block in burst order. The self-checking testbench drives the ports only and reads
the monitors over the register port. Its runs:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Run
     - Cases
   * - workload
     - sustained back-to-back bursts at the full input rate, every symbol checked, the
       figures below, and the activity for power
   * - stall
     - shortest bursts back to back with a demapper stall beyond the stall tolerance, and
       short stalls that hold a burst's last symbol in the second place of the output queue
   * - backlog
     - truncated bursts during a long demapper stall, so that a fourth burst starts and
       ``burst_ready`` falls in mid-burst, every symbol checked
   * - fallback
     - flagged solves, for a carrier with and without stored taps, adjacent bursts of one
       carrier whose stored taps come from an older burst, bursts A, B, A with a stall, an
       all-zero and a weak preamble, unit-tap bursts whose output and whose taps saturate
   * - errors
     - every descriptor error, truncation by ``burst_sob`` before and after the
       equalizer start, a flagged burst after a late truncation of its carrier, extra
       samples, truncations that meet a solver read in flight, a late truncation with no
       burst after it
   * - csr
     - every register, time-plan writes during a burst of that carrier, tap read-back, a
       burst solved at a second ``COND_FRACTION`` setting
   * - reset_clk
     - ``rst_n`` alone in mid-traffic at each phase of a register access, an access in the
       first cycle after it ends, through-bus words across it
   * - reset_reg
     - ``reg_rst_n`` alone at each phase of a register access, an access in the first
       cycle after it ends
   * - pause
     - pauses in the input stream during the preamble and the payload
   * - oddcut
     - back-to-back bursts at exactly one sample in four cycles, seven of them cut after an
       odd number of samples before their equalizer start, with ``burst_ready`` held to
       its four listed cases and every symbol checked

.. list-table::
   :header-rows: 1
   :widths: 28 46 13 13

   * - Figure
     - Meaning
     - Limit
     - Measured
   * - ``ready_low_cycles``
     - cycles with ``burst_ready`` low in the workload run, counted from its first cycle
       high after reset
     - 0
     - 0
   * - ``read_latency_cycles``
     - largest buffer read latency, from ``LATENCY_MAX``
     - at most 5
     - 5
   * - ``solve_cycles``
     - longest solve, from ``SOLVE_MAX``
     - at most 4,288
     - 2,342
   * - ``sample_rate_msps``
     - samples accepted from the first to the last acceptance, at the bench clock
     - at least 34.0
     - 34.014

Mutants that survive the bench are answered with a new test. The present draw is caught
in 27 of 30 mutants over all modules and in 18 of 20 in control logic, on the RTL with the
clock gates of release 1.2 (the gates moved the draw). The five survivors change no output,
as the RTL shows:

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Mutant
     - Why no input reveals it
   * - ``beq_eq_taps``, ``high_q[2]`` stuck at 0 in the compare with zero of the
       saturation decode
     - The slicer error is at most 1,324 per component and a sample at most 32,768, and
       the gradient is shifted right by 11 bits, so a step component is at most
       2 x 1,324 x 32,768 / 2,048 = 42,368 in magnitude even at an LMS shift of 0. That is
       below 3 x 2^14, so bits 18 to 14 of the step (``high_q``) take only the values 29
       to 31 and 0 to 2. Bit 2 is already clear in 0 to 2, and clearing it turns 29 to 31
       into 25 to 27, so the compare with zero is unchanged.
   * - ``beq_backsub``, ``state == SCALE`` stuck at 1 in the store decode
     - The store decode is then ``count`` equal to 12, which also holds in the last cycle
       of the condition product. An extra store therefore falls in the compare cycle of
       every solve and writes the estimate and the tap of the row left by the previous
       solve (row 0 after reset). In a solve that is not flagged every row is stored again
       later. Back substitution reads only the estimates of higher rows, which are stored
       first, so the extra values are overwritten before they are read or handed off. In a
       flagged solve the extra tap reaches the hand-off entry, but a flagged burst never
       takes its hand-off taps. A solve cancelled in the last cycle of the product or of the
       scaling leaves ``count`` at 12, and the store then repeats in every solver clock
       until the scan of the next solve. The cancelled result is dropped, the scan clears
       every tap, and the row stores overwrite the estimates as before.
   * - ``beq_qr_schedule``, ``slot_i[5]`` stuck at 0 in the match of slot 22
     - The mutant also matches slot 54. With ``NUM_ROT`` = 2 and ``FOLD`` = 2 the period
       ends at slot 45 and the slot returns to 0, so slot 54 never occurs.
   * - ``beq_lms``, ``gradient_q[9]`` stuck at 1
     - The step is taken from bits 29 to 11 of the gradient. Bits 10 to 0 are never read.
   * - ``beq_scheduler``, load enable of the prepared carrier stuck at 1
     - The register then follows the candidate's carrier in every idle cycle of the
       preparation. It is read in the lookup and fetch states, which only the real load
       enters. The direct-path compare reads it in every cycle, but its result is used
       only in the cycle of an equalizer start, which also loads the register into the
       equalizer. Those two reads see the loads of the two cycles before the start. In the
       later one the preparation is finished and belongs to the candidate. In the earlier
       one it is the same, or it is still running and the register keeps the real load,
       because the candidate moves only at a start or at a release of the prepared slot,
       and both clear the finished preparation. The end of a running burst leaves the
       candidate in place.


RTL freeze
----------

The RTL of commit d51b860 is frozen, with two later changes that reports called for.
Placement, the clock tree, routing and the whole sign-off runs of run records r05 to r12
called for no other. The repair and closing passes after routing change the database
alone.

The comparison of the final netlist with the RTL in the sign-off run of r07 found 102
registers of back substitution's control whose next states differ from the RTL. Synthesis
had recoded the 4-bit state register as 13 one-hot flops, and the comparison did not pair
them, so every register that decodes the state differed. The state register therefore
keeps its encoding (``fsm_encoding`` set to ``none``). Run r09 is the first clean build
that includes this change.

The same comparison in the sign-off run of r12 still reported:

.. code-block:: text

   fail registers: 6 of 13914 registers' next states differ from the RTL:
   u_equalizer.u_filter.top_i[10], u_equalizer.u_filter.top_i[8],
   u_equalizer.u_filter.top_i[9], u_equalizer.u_filter.top_q[10],
   u_equalizer.u_filter.top_q[8] and 1 more

Bits 31 to 33 of the filter multiplier's carry-save sum were held in flops whose next
state is always 1, and synthesis replaced them with tie cells. RTL and netlist therefore
differed from any start state in which those flops held 0, and the six accumulator bits
above depend on them. Commit b89e9c5 drives those sum bits as constants in the RTL
(``SUM_ONES`` = 3 in ``beq_complex_mult``), so no flop holds them. ``make sum-constant``
proves from the fully registered form that the three bits are 1 in the cycle after any
load, and an assertion in the multiplier checks them at every product of every bench run.
The bench output and the reference model are unchanged bit for bit. On the synthesized
netlist of run r13 the comparison passes with all 7 items. The outline is fixed with the
RTL (see Outline and core).

Two more changes followed: the clock gates of release 1.2, for power, and the ingest's
extra write slot, because the bench's oddcut run failed without it. Each was laid out in a
new build rather than as an ECO.

A later change to ``rtl/`` needs a reason from a report, a review or a failing test. A
change to the routed design is made as an ECO, a script on the routed database, with any
RTL or test change kept as a patch that the build applies to a copy, so that ``make``
still rebuilds the frozen database.
