Interface
=========

The block has four functional interfaces: the burst input from the burst capture, the
symbol output to the demapper, the through-bus of the neighbouring demodulator, and the
register port. Every output is driven from a flop, and every input goes into a flop with
at most a few gates in front of it.


Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - main clock, 7.35 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - reset of the clk domain, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - register-port clock, 20 ns, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - reset of the reg_clk domain, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan test, where each reset synchronizer's output follows its pin
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs, chain 7 on ``reg_clk``
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs, chain 7 on ``reg_clk``
   * - ``burst_valid``
     - in
     - 1
     - ``clk``
     - a sample is offered
   * - ``burst_ready``
     - out
     - 1
     - ``clk``
     - the block accepts a sample
   * - ``burst_i``, ``burst_q``
     - in
     - 16 each
     - ``clk``
     - sample, two's complement
   * - ``burst_sob``
     - in
     - 1
     - ``clk``
     - first sample of a burst
   * - ``burst_carrier``
     - in
     - 7
     - ``clk``
     - carrier number, valid with ``burst_sob``
   * - ``burst_length``
     - in
     - 10
     - ``clk``
     - symbols including the 32-symbol preamble, valid with ``burst_sob``
   * - ``burst_mod``
     - in
     - 1
     - ``clk``
     - 0 for QPSK, 1 for 8PSK, valid with ``burst_sob``
   * - ``sym_valid``
     - out
     - 1
     - ``clk``
     - a symbol is offered
   * - ``sym_ready``
     - in
     - 1
     - ``clk``
     - the demapper accepts a symbol
   * - ``sym_i``, ``sym_q``
     - out
     - 12 each
     - ``clk``
     - equalized symbol, two's complement
   * - ``sym_carrier``
     - out
     - 7
     - ``clk``
     - carrier of the symbol's burst
   * - ``sym_mod``
     - out
     - 1
     - ``clk``
     - modulation of the symbol's burst
   * - ``sym_last``
     - out
     - 1
     - ``clk``
     - last payload symbol of the burst
   * - ``cc_in_data``
     - in
     - 128
     - ``clk``
     - through-bus entry
   * - ``cc_in_valid``
     - in
     - 1
     - ``clk``
     - through-bus entry valid
   * - ``cc_out_data``
     - out
     - 128
     - ``clk``
     - through-bus exit, two cycles after entry
   * - ``cc_out_valid``
     - out
     - 1
     - ``clk``
     - through-bus exit valid
   * - ``csr_req``
     - in
     - 1
     - ``reg_clk``
     - request, four-phase
   * - ``csr_we``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write
   * - ``csr_addr``
     - in
     - 12
     - ``reg_clk``
     - word address
   * - ``csr_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data
   * - ``csr_ack``
     - out
     - 1
     - ``reg_clk``
     - acknowledge, four-phase
   * - ``csr_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, valid while ``csr_ack`` is high

The timing budgets of the ports are given in :doc:`integration`.


Burst input
-----------

A sample is transferred in a cycle in which ``burst_valid`` and ``burst_ready`` are both
high. ``burst_ready`` is registered and does not depend on ``burst_valid`` or the data in
the same cycle. The first sample of a burst carries ``burst_sob`` and the descriptor
(``burst_carrier``, ``burst_length``, ``burst_mod``). A burst of N symbols is 2N samples,
with the earlier sample of each symbol first. The next burst may start in the cycle after
the last sample.

The burst capture offers at most one sample every four cycles on average. The input has a
skid buffer of two samples, so samples may come in short runs on consecutive cycles.
``burst_ready`` falls when the skid buffer is full, and in the cases given in
:doc:`specification` under bursts in flight.

Descriptor check
~~~~~~~~~~~~~~~~

At ``burst_sob`` the time-plan entry of ``burst_carrier`` is read from the store. A
``burst_sob`` that waits in the input skid buffer as a fourth burst reads it when it
leaves the skid buffer. The burst is good when all of these hold:

- 536 <= ``burst_length`` <= 640,
- minimum length <= ``burst_length`` <= maximum length of the entry,
- the entry's enable bit is 1,
- ``burst_mod`` equals the entry's expected modulation.

A good burst is counted in ``BURST_COUNT``, written to the buffer, solved and equalized.
A burst that fails the check is accepted at the normal rate, with ``burst_ready`` high,
and its samples are discarded up to the next ``burst_sob``. A burst whose ``burst_sob``
cut a burst while three were queued is the exception. It waits in the input skid buffer
like any fourth burst, with ``burst_ready`` low once the skid buffer is full, and is
checked and discarded only after the oldest burst has left the queue. A failed burst is
never written to the buffer, produces no symbols and is not in flight. Its error is
counted once in ``ERROR_COUNT``, taking the first failing test in the order length,
enable, modulation.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Case
     - Outcome
     - Counted in
   * - ``burst_length`` below 536 or above 640, whatever the entry says
     - rejected, discarded to the next ``burst_sob``
     - length
   * - ``burst_length`` outside the entry's minimum and maximum
     - rejected, discarded to the next ``burst_sob``
     - length
   * - carrier disabled (enable bit 0)
     - rejected, discarded to the next ``burst_sob``
     - disabled carrier
   * - ``burst_mod`` differs from the expected modulation
     - rejected, discarded to the next ``burst_sob``
     - modulation
   * - ``burst_sob`` before the current good burst is complete
     - the current burst is truncated, and the new burst is checked as usual
     - truncated, for the old burst
   * - samples without ``burst_sob`` after a burst is complete
     - discarded
     - not counted
   * - samples without ``burst_sob`` after a reset of the clk domain
     - discarded
     - not counted

A truncated burst was good and stays counted in ``BURST_COUNT``. It keeps its burst-queue
slot and its buffer words until the equalizer passes it, so it stays in flight until then.
If its equalization had not started at the cut, it produces no symbols and its taps are
never written back. A burst cut after its equalization started still sends all its
symbols, and its taps are not written back either. Both cases are given in
:doc:`specification` under truncated and rejected bursts.

The time-plan entries are not initialized by a reset, so software writes a carrier's entry
before it sends bursts of that carrier.


Symbol output
-------------

A symbol is transferred in a cycle in which ``sym_valid`` and ``sym_ready`` are both
high. The block holds ``sym_valid`` and the symbol stable until it is taken. Symbols of a
burst leave in order, k = 32 to N - 1, each with its burst's carrier and modulation, and
``sym_last`` marks k = N - 1. Bursts leave in the order they arrived. ``sym_ready`` may
be low for any number of cycles, and no sample or symbol is lost.


Through-bus
-----------

``cc_out_data`` and ``cc_out_valid`` are ``cc_in_data`` and ``cc_in_valid`` delayed by
exactly two ``clk`` cycles, through two register stages without reset. The data words
pass whether ``cc_in_valid`` is high or low. The bus has no handshake and is not touched
by either reset. In scan test its flops are part of the
chains.


Register port
-------------

Protocol
~~~~~~~~

The register port is a four-phase handshake on ``reg_clk``. Inputs are sampled and
outputs change on the rising edge of ``reg_clk``.

1. The master sets ``csr_we``, ``csr_addr`` and, for a write, ``csr_wdata``, and raises
   ``csr_req``. It holds them stable until ``csr_ack`` rises.
2. The block carries out the access in the clk domain and raises ``csr_ack``. For a read,
   ``csr_rdata`` is valid while ``csr_ack`` is high. For a write it has no meaning.
3. The master lowers ``csr_req``.
4. The block lowers ``csr_ack``. The master raises the next request only after that.

The number of ``reg_clk`` cycles from ``csr_req`` to ``csr_ack`` is not fixed, because the
request and acknowledge cross two-stage synchronizers and a store access waits for its
turn. It is to be measured by the csr run.

Register map
~~~~~~~~~~~~

``csr_addr`` is a word address. Addresses not listed read 0, and writes to them are
ignored. Writes to read-only registers are ignored. Bits not listed read 0, also in
read-write registers.

The registers, counters and monitors belong to the clk domain. ``rst_n`` returns them to
their reset values, so the monitors read 0 after it, and ``reg_rst_n`` leaves them as they
are. The time-plan entries and stored taps are held in the store and are not reset.

.. list-table::
   :header-rows: 1
   :widths: 14 18 16 52

   * - Address
     - Name
     - Access
     - Content
   * - 0x000
     - ``ID``
     - RO
     - 32'h4245_5101
   * - 0x001
     - ``COND_FRACTION``
     - RW
     - [15:0] fraction f of the ill-conditioning test
   * - 0x002
     - ``COND_MIN``
     - RW
     - [21:0] smallest diagonal entry m of the ill-conditioning test
   * - 0x003
     - ``STATUS``
     - RO
     - [1:0] bursts in the burst queue, [3:2] entries in the hand-off queue, each from its
       solve's result until its burst leaves the burst queue, [4] equalizer busy
   * - 0x004
     - ``BURST_COUNT``
     - RO
     - [31:0] bursts accepted with a good descriptor, wraps
   * - 0x005
     - ``ERROR_COUNT``
     - RO
     - rejected and truncated bursts, four saturating 8-bit fields
   * - 0x006
     - ``FLAG_COUNT``
     - RO
     - [31:0] ill-conditioned solves, wraps
   * - 0x007
     - ``LATENCY_MAX``
     - RO, write clears
     - [3:0] largest buffer read latency seen, cycles from the equalizer's request
       register to its filter input register
   * - 0x008
     - ``SOLVE_MAX``
     - RO, write clears
     - [15:0] longest solve, cycles from the first accepted sample to the result
   * - 0x009
     - ``SOLVE_LAST``
     - RO
     - [15:0] last solve, same measure
   * - 0x010 to 0x013
     - ``TAP_VALID``
     - RO
     - tap-valid vector, address 0x010 + i holds carriers 32i + 31 to 32i in bits 31:0
   * - 0x400 + c
     - ``TIME_PLAN[c]``
     - RW
     - time-plan entry of carrier c, c = 0 to 127
   * - 0x800 + 8c + t
     - ``TAP[c][t]``
     - RO
     - stored tap t of carrier c, t = 0 to 7

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - Field
     - Reset value
     - Notes
   * - ``COND_FRACTION`` [15:0]
     - 16'h0400
     - a solve is flagged if d\ :sub:`min` x 65536 < f x d\ :sub:`max`
   * - ``COND_MIN`` [21:0]
     - 22'd64
     - a solve is flagged if d\ :sub:`min` < m, or d\ :sub:`min` = 0
   * - ``STATUS``
     - 0
     - see below for the burst count
   * - ``BURST_COUNT``, ``FLAG_COUNT``
     - 0
     - a truncated burst stays counted in ``BURST_COUNT``, and a solve aborted by
       truncation is not counted in ``FLAG_COUNT``. A burst cut after its equalization
       started has finished its solve, which is counted if flagged
   * - ``ERROR_COUNT`` [7:0]
     - 0
     - length outside 536 to 640 or outside the carrier's range
   * - ``ERROR_COUNT`` [15:8]
     - 0
     - disabled carrier
   * - ``ERROR_COUNT`` [23:16]
     - 0
     - modulation differs from the expected one
   * - ``ERROR_COUNT`` [31:24]
     - 0
     - truncated by ``burst_sob`` in mid-burst, counted when the cutting ``burst_sob``
       leaves the input skid buffer, so for a fourth burst after the oldest burst has left
       the queue
   * - ``LATENCY_MAX``, ``SOLVE_MAX``
     - 0
     - a write of any value clears the register
   * - ``SOLVE_MAX``, ``SOLVE_LAST``
     - 0
     - counted modulo 65,536, see below
   * - ``TAP_VALID``
     - 0
     - bit set by each tap write-back of the carrier, never by a truncated burst
   * - ``TIME_PLAN[c]``
     - not defined
     - held in the store, which no reset clears
   * - ``TAP[c][t]``
     - not defined
     - {I[13] twice, I[13:0], Q[13] twice, Q[13:0]}, the tap sign-extended to 16 bits
       per component

``STATUS`` [1:0] counts the entries of the three-entry burst queue, so it reads 0 to 3. A
good burst takes an entry once its descriptor check has passed and the words of the burst
before it are written, a few cycles after its ``burst_sob``, and gives it up when the
equalizer has passed it. A rejected burst is never counted. When a ``burst_sob`` arrives
before the current burst is complete while three bursts are queued, the new burst is a
fourth in flight but gets no entry. Its ``burst_sob`` waits in the input skid buffer,
``burst_ready`` falls once the skid buffer is full, and the new burst is checked and
queued only after the oldest burst has left the queue. ``STATUS`` [1:0] reads 3 while the
``burst_sob`` waits. The field never has to show four bursts, so it never wraps to 0.

The solve time is the difference, in 16 bits, between a free-running cycle counter at the
result and its value when the burst's ``burst_sob`` was accepted at the port. A solve of
more than 65,535 cycles therefore wraps, and nothing saturates or flags it. A solve of
65,536 + d cycles (d below 65,536) is recorded as d. ``SOLVE_LAST`` reads d, and
``SOLVE_MAX`` takes d only if d is larger than its value, so it can miss that solve
altogether. Such a solve is possible in two ways, and neither has an upper limit. An input
pause within the burst's first 68 samples holds its solve back (see :ref:`input-pauses`).
A ``burst_sob`` that waits in the input skid buffer for a burst-queue entry, as described
above, adds its whole wait, which lasts as long as the demapper stall that holds the
oldest burst.

Store entry
~~~~~~~~~~~

A carrier's entry has 256 bits in four 64-bit store words. Word w holds entry bits
64w + 63 to 64w. The store address is {carrier[6:0], w[1:0]}.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Entry bits
     - Word
     - Content
   * - 0
     - 0
     - enable
   * - 1
     - 0
     - expected modulation, 0 for QPSK and 1 for 8PSK
   * - 5:2
     - 0
     - ``mu_shift``, the LMS step is 2\ :sup:`-mu_shift`
   * - 15:6
     - 0
     - minimum length in symbols
   * - 25:16
     - 0
     - maximum length in symbols
   * - 31:26
     - 0
     - kept as written, not used
   * - 32 + 28t + 27 to 32 + 28t
     - see below
     - tap t, I in the upper 14 bits and Q in the lower 14

Bits 31:0 are the time-plan entry, which ``TIME_PLAN[c]`` reads and writes in full. Bits
255:32 are the tap set, written only by the tap write-back. The taps lie in the words as
follows.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Tap
     - Entry bits
     - Words
   * - 0
     - 59:32
     - word 0, bits 59:32
   * - 1
     - 87:60
     - word 0 bits 63:60 and word 1 bits 23:0
   * - 2
     - 115:88
     - word 1, bits 51:24
   * - 3
     - 143:116
     - word 1 bits 63:52 and word 2 bits 15:0
   * - 4
     - 171:144
     - word 2, bits 43:16
   * - 5
     - 199:172
     - word 2 bits 63:44 and word 3 bits 7:0
   * - 6
     - 227:200
     - word 3, bits 35:8
   * - 7
     - 255:228
     - word 3, bits 63:36


Concurrent requests
-------------------

This section gives the outcome wherever two requests can meet on one address or resource,
or states that their order is free.

Store
~~~~~

The store serves one access a cycle. Descriptor reads go first, then the tap transfers of
the equalizer (a fallback read or a write-back, four words each, never interleaved with
each other), then the register port.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Requests that meet
     - Outcome
   * - ``TIME_PLAN[c]`` write and the tap write-back of carrier c, in any order or cycle
     - both survive, because each write enables only its own bits in ``A_BM``
   * - ``TIME_PLAN[c]`` write during a burst of carrier c
     - the burst keeps the entry it read at its ``burst_sob``, and the new entry takes
       effect from the next ``burst_sob`` of carrier c
   * - ``TIME_PLAN[c]`` write and the descriptor read of a ``burst_sob`` of carrier c
     - the burst uses the old or the new entry, the order is free. A ``burst_sob``
       accepted after ``csr_ack`` has risen for the write uses the new entry. So does an
       earlier ``burst_sob`` that waited in the input skid buffer as a fourth burst and
       left it after ``csr_ack`` rose
   * - ``TAP[c][t]`` read and the write-back of carrier c, for t = 0, 2, 4, 6 or 7
     - the read returns the tap before or after the write-back, the order is free
   * - ``TAP[c][t]`` read and the write-back of carrier c, for t = 1, 3 or 5
     - the tap spans two store words, and the read can return the bits of one word from
       before the write-back and of the other from after it. Read these taps while no
       burst of the carrier is in flight
   * - fallback read of carrier c and the write-back of an earlier burst of carrier c
     - the fallback read comes after every earlier write-back
   * - ``TAP_VALID`` read and a write-back
     - the bit reads before or after it is set, the order is free

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Requests that meet
     - Outcome
   * - read of a counter, ``STATUS`` or a monitor as it changes
     - the value before or after the change, the order is free
   * - write to ``LATENCY_MAX`` or ``SOLVE_MAX`` in the cycle of an update
     - the clear wins, and the update is lost
   * - write to ``COND_FRACTION`` or ``COND_MIN`` during a solve
     - the solve uses the old or the new value, the order is free. Software changes them
       while no burst is in flight

.. _input-pauses:

Input pauses
~~~~~~~~~~~~

``burst_valid`` may be low for any number of cycles, between bursts and within a burst.
The solver reads each word only after it has been written, and the equalizer starts a
burst only when its hand-off entry is present and never reads a word before it has been
written. A pause therefore delays the solve and the symbols of the burst and later bursts
but changes no value. A solve delayed by a pause may take longer than 4,288 cycles, as
``SOLVE_MAX`` then shows, without any error. The same holds for a burst whose
``burst_sob`` waits in the input skid buffer for a burst-queue entry behind a demapper
stall, because its solve time counts from the acceptance of that sample. The hand-off
queue has an entry for every burst-queue entry, so the solver never waits for it.

Stall tolerance
~~~~~~~~~~~~~~~

``burst_ready`` stays high while the equalizer's backlog from ``sym_ready`` stalls is
below the stall tolerance derived in :doc:`specification`. Beyond it, ``burst_ready``
falls at the end of a burst and rises again when the oldest burst in flight has finished
its equalization. After a truncation it can also fall in mid-burst, as given in
:doc:`specification` under bursts in flight.


Resets and accesses
-------------------

Each reset acts on its own domain, and the other domain keeps running. The effect of each
reset at the ports is given in :doc:`specification`. The register port's handshake has a
busy flag from the clk side, synchronized into the reg_clk domain by flops that come out
of reset reading busy. The front end waits for the clk side to report idle before it loads
its holding registers or raises a request, so an acknowledge left over from an access
before a reset is never taken for a new one.

The phases of an access, as seen from the port, are:

1. ``csr_req`` is high and the front end waits for the clk side to report idle.
2. The request is on its way to the clk side and has not been taken there.
3. The clk side has taken the request and is carrying it out.
4. The access is done and its acknowledge is on its way back.
5. ``csr_ack`` is high.
6. ``csr_req`` is low and ``csr_ack`` has not yet fallen.

``reg_rst_n`` alone
~~~~~~~~~~~~~~~~~~~

While ``reg_rst_n`` is asserted, ``csr_ack`` is low and ``csr_req`` is ignored. The master
is expected to abandon the access.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Phase at assertion
     - Outcome
   * - 1
     - the access is dropped
   * - 2
     - the access is dropped whole or carried out once in full, the order is free
   * - 3 or 4
     - the access is carried out once in full, and no acknowledge is given
   * - 5 or 6
     - ``csr_ack`` falls, and the access is complete
   * - request in the first ``reg_clk`` cycle after the release
     - the request waits until the clk side reports idle, so after any access still
       running there, and is then carried out once and acknowledged

No access is ever carried out with part of another access's address or data, because the
holding registers have no reset and are loaded only while the clk side is idle. A master
that keeps ``csr_req`` high across the reset has its access taken again as a new one.

``rst_n`` alone
~~~~~~~~~~~~~~~

While ``rst_n`` is asserted, and until the clk domain has cleared its state, the clk side
reports busy and requests are held unanswered. The registers then return to their reset
values. The store keeps its contents. An acknowledge already on its way when ``rst_n``
falls can still raise ``csr_ack`` within four ``reg_clk`` cycles, with correct
``csr_rdata``. After that ``csr_ack`` stays low until the clk domain is out of reset.

``rst_n`` asserted alone must stay low for at least two ``clk`` cycles (14.7 ns), or two
``reg_clk`` cycles if ``reg_clk`` runs slower than 50 MHz. After a shorter pulse the clk
side can see the request still high, repeat the read and reload its read data just before
the ``reg_clk`` edge that takes ``csr_rdata``, so the read can return a mix of the old
value and the reset value.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Phase at assertion
     - Outcome
   * - 1 or 2
     - the access is held and carried out once after the clk domain has cleared its
       state
   * - 3
     - the access is abandoned by the reset and carried out in full after it. A store
       write may then be made twice, both times with the same address and data
   * - 4
     - ``csr_ack`` rises once, either for the access made before the reset or for its
       repetition after it, the order is free
   * - 5
     - the access is complete
   * - 6
     - ``csr_ack`` falls, and the access is complete
   * - request in the first ``reg_clk`` cycle after the release
     - the request waits until the clk domain has cleared its state and reports idle,
       then is carried out once

A write to ``COND_FRACTION`` or ``COND_MIN`` made just before or during the reset can be
undone by it, and a repeated write then restores it, so such a register reads its reset
value or the written value. Software rewrites both registers after a reset of the clk
domain. A read returns the value of the register at the time it was carried out.

The store-access logic changes the macro inputs only at a clock edge, also when ``rst_n``
is asserted asynchronously, so a store write that meets the reset is made whole or not at
all and never reaches another carrier's entry.

Bursts around ``rst_n``
~~~~~~~~~~~~~~~~~~~~~~~

``sym_valid`` falls when ``rst_n`` is asserted. The bursts in flight are dropped, and a
burst whose symbols were leaving ends without ``sym_last``. ``burst_ready`` is low until
the clk domain has cleared its state, at least three ``clk`` cycles after the release
(two synchronizer stages and the registered ready). A sample with ``burst_sob`` offered in
the first cycle with ``burst_ready`` high is accepted and starts a burst as usual. Samples
without ``burst_sob`` after the reset are discarded up to the first ``burst_sob``. The
tap-valid vector is cleared, so a flagged burst of any carrier then uses the unit tap
until the carrier's next write-back.
