vela-ABF specification
======================

vela-ABF is the Capon adaptive beamformer and bottom detector of a survey
multibeam echosounder. Every sample period of 40 kHz it takes one snapshot of
48 beamspace channels, forms 256 beams in four sector engines, follows a bottom
detection in each beam, and at the end of a ping sends 256 soundings. It also
carries the recorder's 256-bit water-column bus from its south edge to its
north edge. The block is closed on IHP SG13G2 at 115.2 MHz and handed to chip
integration as a hardened block with four hardened engine partitions.

This document fixes every word width, rounding, saturation and order of
operations, so that the reference model in ``model/`` and the RTL give the same
bits. The ports and registers are in the interface description.

Levels and clocks
-----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Contents
   * - top
     - ``abf``
     - one
     - snapshot port and store, merge unit, ring interface, pass-through bus
   * - partition
     - ``abf_engine``
     - ``u_engine0`` to ``u_engine3``
     - one sector engine

Engine k takes channels 12k to 12k+11 and forms beams 64k to 64k+63. Its sector
number comes from the strapped input ``sector_id``, so the four instances are
identical and share one layout.

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period in the SDC
     - Logic
   * - ``clk_core``
     - 115.2 MHz
     - 8.68 ns
     - snapshot store, engines, merge, soundings, both ring nodes
   * - ``clk_ring``
     - 20 MHz
     - 50 ns
     - ring ports and the ring side of the two ring FIFOs
   * - ``clk_wc``
     - 100 MHz
     - 10 ns
     - pass-through bus only

The three clocks are asynchronous to each other. The sample period is 2,880
``clk_core`` cycles. In scan shift every clock input carries a 25 MHz scan
clock, ``test_mode`` and ``scan_en`` are high, and each chain stays in one clock
domain.

Resets
------

Each clock has its own active-low reset input (``rst_core_n``, ``rst_ring_n``,
``rst_wc_n``). A reset is asserted asynchronously and released through a
two-stage reset synchronizer in its own domain. Clocks must keep running while
a reset is asserted.

The core reset has one synchronizer for each region of the top (snapshot
port, store, ring crossing, top node, merge, soundings port, and each engine's
port registers with its detection buffer), and each engine has its own. Regions
can therefore leave reset one cycle apart. Each starts idle and sends nothing
to another region within two cycles, so the spread is not seen at the ports.

Every reset must be held low for at least 500 ns. This is ten ``clk_ring``
cycles, enough for the ring FIFO clear handshake described below (two
synchronizer crossings in each direction, at most eight ``clk_ring`` cycles)
and far more than the engines' deepest pipeline (16 cycles) needs.

.. list-table:: What a reset of one domain alone does
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_core_n``
     - Clears the snapshot store, the engines, the merge unit and both ring
       nodes. The SRAM contents are kept, but the interrupted ping yields no
       soundings, because after the release the store discards beats until a
       beat with both ``snap_first`` and ``snap_ping_first``. Ring bytes that
       arrive while the core domain is in reset are dropped. Register values
       return to their reset values, so the ring master must load them again.
   * - ``rst_ring_n``
     - Clears the ring input and output registers and both ring FIFOs. The core
       domain keeps running. Bytes in flight are lost. After the release,
       ``ring_out`` sends nothing until the next byte with ``first``, so no
       tail of a cut frame leaves the block. A register is written only when the last
       byte of its frame arrives, so a partial frame changes nothing.
   * - ``rst_wc_n``
     - Clears both bus flop stages, so ``wc_out_valid`` is low two ``clk_wc``
       cycles after the release at the latest. The bus passes words again from
       the third ``clk_wc`` edge after ``rst_wc_n`` rises.

While a domain is in reset its ports accept nothing: ``snap_ready`` and
``snd_valid`` are low while the core domain is in reset, and ring bytes are
dropped while either ring domain is in reset.

Ring FIFO clear
~~~~~~~~~~~~~~~

Each ring FIFO has a write half and a read half in different clocks. A pointer
is cleared only synchronously, in its own clock, and only once the other half
has stopped. When one reset is asserted alone, the following happens in order:

#. The half in the reset domain stops at once, because its port registers are
   reset asynchronously.
#. The reset reaches the other domain through a two-stage synchronizer, and
   that half stops in step with its own clock: it reads or writes nothing
   more, and its output valid is low.
#. The stopped state returns to the reset domain through a second synchronizer.
   Only then are both pointers of the FIFO cleared, each in its own clock.
#. After both resets are released, each half waits for the other's released
   state through the same synchronizers before it starts again. The ring port
   takes bytes again from the third ``clk_ring`` edge after ``rst_ring_n`` rises,
   and after ``rst_core_n`` rises from the first ``clk_ring`` edge that follows
   the second ``clk_core`` edge. Until the next frame start, the core side then
   drops every byte, so that a node holding the head of a cut frame never
   completes it with the tail of the next one.

Note that the port registers stop at once, but a FIFO half sees its own reset
two cycles later through its synchronizer, so that no pointer is ever cleared
by an asynchronous edge. In test mode every reset synchronizer is bypassed, so
that the reset pins drive the flops directly and shifting cannot reset a
chain.

So the running domain never sees a pointer change while it is reading or
writing, and no byte is taken from a cleared location.

After ``rst_core_n`` falls, ``ring_out`` can still send bytes that were in the
output FIFO until the fifth ``clk_ring`` edge.

Snapshot input
--------------

A snapshot is 24 beats of 128 bits on the west port. Beat m carries channels 2m
and 2m+1. Each channel is two complex half-aperture samples, A and B, and each
complex sample is one 32-bit word with I in bits 31 to 16 and Q in bits 15 to 0,
both two's complement.

.. list-table:: Beat layout
   :header-rows: 1

   * - Bits
     - Word
   * - 31:0
     - channel 2m, half A
   * - 63:32
     - channel 2m, half B
   * - 95:64
     - channel 2m+1, half A
   * - 127:96
     - channel 2m+1, half B

Word w of a snapshot (0 to 95) is word ``w mod 4`` of beat ``w / 4``, so it holds
channel ``w / 2`` and half ``w mod 2``. The port is valid/ready. ``snap_first``
marks the first beat of a snapshot. ``snap_ping_first`` and ``snap_ping_last``
are read on that beat only and mark the first and last snapshot of a ping. A
ping can be one snapshot long, in which case both are set.

Snapshot store
~~~~~~~~~~~~~~

The port registers sit at the west edge and pass each beat to the store as four
32-bit words, one a cycle. The store writes them at addresses 0 to 95 of one of
two 256x32 SRAMs. While one SRAM fills, the other is read once and broadcast to
all four engines.

The following rules fix the framing:

* A beat with ``snap_first`` starts a snapshot. A snapshot is complete after 24
  beats.
* If ``snap_first`` comes before the 24th beat, the partial snapshot is
  discarded and ``STATUS.SNAP_ERRORS`` counts it once.
* Each beat after the 24th and before the next ``snap_first`` is discarded and
  counted once in the same field.
* After a core reset, beats are discarded until one with both ``snap_first``
  and ``snap_ping_first``. A snapshot that is not part of an open ping (a
  ``snap_first`` without ``snap_ping_first`` after a ping has ended) is also
  discarded and counted once. Beats discarded while the store waits after a
  reset are not counted. A ping opens and closes only with a complete
  snapshot.
* A snapshot outside a ping is counted once, also when the next
  ``snap_first`` cuts it short.
* A snapshot with ``snap_ping_first`` while a ping is open starts a new ping.
  The open ping sends no soundings and is not counted.

The store swaps buffers when the incoming snapshot is complete and the
broadcast of the previous one has ended. ``snap_ready`` is low for three cycles
after each accepted beat. After the beat that follows a snapshot's 24th, it
also stays low until the tenth ``clk_core`` edge after the edge that took the
24th beat, so back-to-back snapshots take 98 cycles. When a 24th beat fills the
second buffer, the port takes one more beat into its register and then holds
``snap_ready`` low until a buffer is free.

Broadcast
~~~~~~~~~

A broadcast starts only when every engine shows ``sample_ready`` (as registered
at the top) and sends words 0 to 95 in order, one a cycle, without a gap, with
``sample_index`` set to the word number and ``sample_ping_first`` and
``sample_ping_last`` held for the whole snapshot. Engine k keeps words 24k to
24k+23.

``sample_ready`` is a permission for one whole snapshot. The engine raises it
when its capture registers are free and lowers it in the cycle after it takes
its own first word. The engine accepts every word that arrives with
``sample_valid``. Because a broadcast lasts 96 cycles and the round trip through
the port registers is at most six cycles, the store has seen every engine's
``sample_ready`` low before the broadcast ends, so it cannot start a second
broadcast on a stale permission.

Engine data path
----------------

Notation
~~~~~~~~

All arithmetic is on integers of unlimited width unless a width is given.

* ``rnd(v, s)`` is ``(v + 2^(s-1)) >> s`` for ``s >= 1`` and ``v`` for ``s = 0``,
  where ``>>`` is an arithmetic shift (round half up).
* ``satN(v)`` clamps ``v`` to ``[-2^(N-1), 2^(N-1) - 1]``; ``usatN(v)`` clamps to
  ``[0, 2^N - 1]``.
* For a complex value, ``rnd`` and ``sat`` apply to I and Q separately.
* ``conj(a)`` negates Q. A complex product is
  ``(ar br - ai bi, ar bi + ai br)``, formed exactly.

Reciprocal unit
~~~~~~~~~~~~~~~

The engine has one shared iterative reciprocal unit. For an integer ``v >= 1`` it
gives the pair ``recip(v) = (r, n)``:

* ``n`` is the index of the most significant one of ``v``;
* the mantissa ``m`` is ``v >> (n - 15)`` for ``n >= 15`` and ``v << (15 - n)``
  otherwise, so that ``2^15 <= m < 2^16``;
* ``r = floor(2^31 / m)``, so that ``2^15 <= r <= 2^16`` (17 bits).

The unit is a restoring divider of 17 steps. ``1/v`` is then close to
``r * 2^-(n + 16)``.

A reciprocal word in the steering SRAM holds ``r`` in bits 16 to 0 and ``n`` in
bits 29 to 24. All other bits are zero.

Formats
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Scale (value = integer times)
   * - snapshot sample ``x``
     - complex s16
     - 1
   * - steering coefficient ``a``
     - complex s16
     - 2^-15
   * - inverse covariance ``P``
     - complex s24, real diagonal
     - 2^-40
   * - gain vector ``k``
     - complex s32
     - 2^-30
   * - scaled gain ``q = k / gamma``
     - complex s32
     - 2^-30
   * - ``gamma``
     - unsigned, 54 bits
     - 2^-30
   * - beam sum ``h``
     - complex s36
     - 2^-30
   * - beam output ``y``
     - complex s20
     - 1
   * - denominator ``D``
     - unsigned, 48 bits
     - 2^-55
   * - cross product ``z``
     - complex s32
     - 2^8
   * - phase ``phi``
     - s16
     - pi / 2^15 radians
   * - amplitude ``A``
     - u20
     - 2^22 times the CORDIC gain

The scales are chosen for channel amplitudes from about 2^6 to 2^13 with the
forgetting factor near 0.99. For louder signals ``P`` keeps fewer significant
bits, which the reference model measures against a double-precision
beamformer.

Covariance storage
~~~~~~~~~~~~~~~~~~

``P`` is Hermitian, so only its upper triangle is stored, in the 256x48 SRAM.
Element ``(i, j)`` with ``i <= j`` is at address
``addr(i, j) = 12 i - i (i - 1) / 2 + (j - i)``, which gives 78 words in row
order. Bits 47 to 24 hold the real part and bits 23 to 0 the imaginary part. A
diagonal word's imaginary part is always zero. For ``i > j`` the element is read
as ``conj(P(j, i))``.

Steering SRAM
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Addresses
     - Contents
   * - ``6 b + c`` (b = 0 to 63, c = 0 to 5)
     - bits 31:0 coefficient ``a(b, 2c)``, bits 63:32 coefficient ``a(b, 2c+1)``
   * - ``384 + b``
     - ``recip(D(b))``, the denominator reciprocal of beam b
   * - ``448 + b``
     - ``recip(max(N(b), 1))``, the norm reciprocal of beam b

A coefficient has I in its upper and Q in its lower 16 bits, like a sample.

One snapshot
~~~~~~~~~~~~

Let s be the snapshot's index within its ping (0 for the first snapshot,
saturating at 16,383). ``x_A(i)`` and ``x_B(i)``, i = 0 to 11, are the engine's
channels. The configuration values are the registers ``LAMBDA`` (``lambda``, u16,
at least 2^15), ``MU`` (``mu``, u17), ``DELTA`` (``delta``, u8) and ``INIT_SHIFT``
(``c_shift``, 0 to 22). A write of ``LAMBDA``, ``MU`` or ``DELTA`` that lands
before a snapshot's broadcast starts is used for that snapshot, and one that
lands later is used for it or for the next. The same holds for ``INIT_SHIFT``
at a ping's first snapshot.

The steps run in this order. Integer addition is exact, so the order in which
the lanes accumulate a sum does not change the result.

**Ping initialisation** (only when ``sample_ping_first`` is set, before pass 1):

#. Write ``P = 2^c_shift`` times the identity (diagonal real part
   ``2^c_shift``, every other field zero).
#. Write zero to all 256 words of the tracking SRAM.
#. For every beam b, read the norm word ``(rN, nN)`` at ``448 + b`` and write the
   denominator word at ``384 + b``: ``(2^16, 19)`` if ``nN + c_shift < 19``, and
   ``(rN, nN + c_shift)`` otherwise. This equals ``recip(max(2^c_shift N(b), 2^19))``
   for a beam with ``N(b) >= 1``, with no division.

**Pass 1.** For h in A and B and every row i:
``k_h(i) = sat32(rnd(sum_j P(i, j) x_h(j), 10))``. In the same pass the engine
sets the hold flag ``H`` when any diagonal real part read is at least 2^22.

**Gain.**
``g = sum_i (Re x_A(i) Re k_A(i) + Im x_A(i) Im k_A(i))``, then
``gamma = max(lambda * 2^14 + g, lambda * 2^14)``, and ``(rg, ng) = recip(gamma)``.
Then for every i, ``q(i) = sat32(rnd(k_A(i) * rg, ng - 14))``. Because
``gamma >= 2^29``, the shift is at least 15.

**Pass 2.** For every stored word, in address order, with the word read in this
pass:

#. ``t = sat26(rnd(q(i) * conj(k_A(j)), 20))``
#. ``u = P(i, j) - t``
#. ``v = u`` when ``H`` is set, else ``v = rnd(u * mu, 16)``
#. on the diagonal, the imaginary part of ``v`` is zero, and ``delta`` is added to
   its real part when ``H`` is clear
#. off the diagonal ``P'(i, j) = sat24(v)``; on the diagonal the real part is
   clamped to ``[1, 2^23 - 1]``

Each word is written back within seven cycles of its read, counting the
registered read data, and reads and writes alternate on the single port.

**Beams.** For every beam b = 0 to 63 and h in A and B:

#. ``hsum_h = sat36(rnd(sum_i conj(a(b, i)) k_h(i), 15))``
#. with ``(rD, nD)`` the denominator word of beam b as it stood at the end of the
   previous snapshot (in a ping's first snapshot, as ping initialisation wrote
   it), ``y_h = sat20(rnd(hsum_h * rD, nD - 9))``

Beam outputs pass to the detection step in beam order.

**Denominators** (after pass 2 and after every beam has read its denominator
word). For the eight beams b = 8g to 8g+7 with ``g = s mod 8``, and with ``P'``
the matrix just written:

#. ``w(i, j) = rnd(conj(a(b, i)) a(b, j), 15)`` for ``i <= j`` (real on the
   diagonal)
#. ``D = sum_i Re P'(i, i) Re w(i, i) + 2 sum_{i<j} (Re P'(i, j) Re w(i, j) - Im P'(i, j) Im w(i, j))``
#. write ``recip(max(D, 2^19))`` to ``384 + b``

The floor keeps ``nD >= 19``, so the scaler's shift is at least 10.

**Detection**, for every beam after its outputs are formed:

#. ``z = sat32(rnd(y_A * conj(y_B), 8))``
#. the vectoring CORDIC below gives ``phi`` and the magnitude ``mag``
#. ``A = min(mag >> 14, 2^20 - 1)``
#. the tracker updates the beam's state

Vectoring CORDIC
~~~~~~~~~~~~~~~~

The CORDIC works on ``x`` and ``y`` of 36 bits and an angle ``phi`` of 16 bits that
wraps. The table is ``atan(i) = round(atan(2^-i) 2^15 / pi)``:

``8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0``

#. If ``Re z < 0``: ``x = -Re z``, ``y = -Im z``, ``phi = -32768``. Otherwise
   ``x = Re z``, ``y = Im z``, ``phi = 0``.
#. For i = 0 to 15: if ``y >= 0``, then ``x, y = x + (y >> i), y - (x >> i)`` and
   ``phi = phi + atan(i)``; otherwise ``x, y = x - (y >> i), y + (x >> i)`` and
   ``phi = phi - atan(i)``. Both new values use the old ``x`` and ``y``, and ``phi``
   is taken modulo 2^16 as a signed value.
#. ``mag`` is the final ``x``. It includes the CORDIC gain of about 1.647.

Tracker
~~~~~~~

The tracking SRAM holds four 64-bit words for each beam, at ``4 b`` to ``4 b + 3``.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 35:0, 51:36, 52
     - ``S0`` (u36), ``phi_prev`` (s16), ``prev_valid``
   * - 1
     - 49:0
     - ``S1`` (u50)
   * - 2
     - 13:0, 29:14, 45:30, 46
     - ``n_zc`` (u14), ``phi_before`` (s16), ``phi_after`` (s16), ``zc_valid``
   * - 3
     - 19:0
     - ``A_zc`` (u20)

Unused bits are zero. For beam b in snapshot s the tracker:

#. sets ``S0 = usat36(S0 + A)`` and ``S1 = usat50(S1 + s A)``;
#. finds a zero crossing when ``prev_valid`` is set, ``phi_prev < 0`` differs from
   ``phi < 0``, and ``|phi - phi_prev| < 2^14`` (a change of sign through
   zero, not through pi);
#. on a crossing with ``zc_valid`` clear or ``A > A_zc``, sets ``n_zc = s``,
   ``phi_before = phi_prev``, ``phi_after = phi``, ``A_zc = A`` and ``zc_valid``;
#. sets ``phi_prev = phi`` and ``prev_valid``.

In the last snapshot of a ping the updated state is sent as the beam's
detection record instead of being written back.

Detection records
~~~~~~~~~~~~~~~~~

A record is three 64-bit words on ``det_data``. Bits 63 and 62 hold the word's
number (0, 1, 2). ``det_last`` is set on word 2 of beam 63.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 49:0, 55:50
     - ``S1``, beam number within the engine
   * - 1
     - 35:0, 49:36, 50
     - ``S0``, ``n_zc``, ``zc_valid``
   * - 2
     - 15:0, 31:16
     - ``phi_before``, ``phi_after``

Apart from the word number, bits that the table does not list are zero.

The detection port uses permission flow control, as described under
Engine ports.

Norm pass
~~~~~~~~~

Writing 1 to ``CONTROL.NORM_START`` starts the norm pass. For each beam it forms
``N(b) = sum_i rnd(|a(b, i)|^2, 15)`` and writes ``recip(max(N(b), 1))`` to
``448 + b``. The pass must be started between pings, after the steering vectors
are written. Between pings means from the last beat of a ping's last snapshot
to the first beat of the next ping. ``sample_ready`` is low while it runs, and
``STATUS.NORM_BUSY`` is set.

Schedule and lanes
~~~~~~~~~~~~~~~~~~

The engine has ``LANES`` complex multiply-accumulate lanes (2 or 3). A lane
multiplies in two pipeline stages and accumulates in a third. Pass 2 has its own
multipliers, so the lanes form the beams while pass 2 holds the covariance
port. The denominators wait for the last write of pass 2, and the next
snapshot's pass 1 waits for the denominators' last read.

.. list-table:: Cycles a snapshot, measured in RTL simulation
   :header-rows: 1

   * - Lanes
     - Snapshot
     - First snapshot of a ping
   * - 2
     - 1,568
     - 1,644
   * - 3
     - 1,346
     - 1,425

Against the 2,400 allowed, pass 1 reads full rows (144 reads, one lane for each
half), pass 2 runs beside the beams on one multiplier with one word every eight
cycles (about 635 cycles), and the denominators take two cycles a word because a
lane splits each product over two stages. Three lanes gain less than they could,
because pass 2 is then longer than the beams. The scaled gain q is kept in
words 128 to 151 of the covariance SRAM. The sequencer keeps one steering cycle
in every eight for the ring. A snapshot starts only after the previous
snapshot's beams have all been handed to the detection unit.

Engine ports
~~~~~~~~~~~~

Every engine port is registered inside the engine, and the top drives and
samples every engine port from its own registers. Neither valid/ready pair is a
handshake in the usual sense, because a ready that crosses two registers is
stale by the time the sender sees it. Ready is a permission to send:

* The receiver accepts every word that arrives with valid set.
* The sender sends a word only in a cycle in which its own registered copy of
  ready is high.
* The receiver lowers ready while it still has room for every word that can be
  in flight over the round trip, which is at most six cycles through the
  engine's and the top's registers.

For ``sample_ready`` the permission covers one whole snapshot, as described
under Broadcast. For ``det_ready`` the top keeps a sixteen-word buffer for each
engine and lowers ``det_ready`` while eight or fewer places are free.

Merge unit
----------

Filing
~~~~~~

The merge takes detection records from the four engines' buffers in rotation,
one word a cycle, so that no engine waits for another. Beam B = 64 k + b, with k
from the port the record came from. For each record it files one word at
address B of the 256x64 soundings SRAM:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - valid
   * - 62
     - phase detection
   * - 61:38
     - denominator (u24)
   * - 37:0
     - numerator (u38)

The choice is made as follows, with ``S0_MIN`` and ``WINDOW`` from the top's
registers:

#. If ``S0 = 0`` or ``S0 < S0_MIN`` the word is all zero. The beam is not divided and its
   sounding is sent with the valid flag clear.
#. Otherwise, if ``zc_valid`` is set and ``|n_zc S0 - S1| <= WINDOW S0``, the phase
   detection is chosen: with ``d = |phi_before - phi_after|``, the denominator is
   ``d`` and the numerator ``(n_zc - 1) d + |phi_before|``.
#. Otherwise the amplitude detection is chosen: with ``e = max(0, n - 23)``, where
   ``n`` is the index of the most significant one of ``S0``, the denominator is
   ``S0 >> e`` and the numerator ``S1 >> e``.

Quotient pass and soundings
~~~~~~~~~~~~~~~~~~~~~~~~~~~

When all four engines have sent the record with ``det_last``, the merge reads the
256 filed words in address order and replaces each in place with its sounding.
For a valid word:

#. ``R = min(floor(16 num / den), 2^18 - 1)``, the range in sixteenths of a
   sample.
#. ``theta = THETA_START + B THETA_STEP`` modulo 2^16, clamped to
   ``[-16384, 16384]`` (plus or minus pi/2).
#. The rotating CORDIC, with ``x = rnd(R * 39797, 16)`` (the inverse CORDIC gain),
   ``y = 0`` and ``a = theta``, for i = 0 to 15: if ``a >= 0`` then
   ``x, y = x - (y >> i), y + (x >> i)`` and ``a = a - atan(i)``, otherwise
   ``x, y = x + (y >> i), y - (x >> i)`` and ``a = a + atan(i)``. ``x`` and ``y`` are
   24 bits wide.
#. The depth is ``x`` and the across-track distance is ``y``.

.. list-table:: Sounding record on ``snd_data``
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - valid
   * - 62
     - phase detection
   * - 61:54
     - beam B
   * - 53:48
     - zero
   * - 47:24
     - depth (s24), in sixteenths of a sample
   * - 23:0
     - across-track distance (s24), in sixteenths of a sample

An invalid beam's record has only its beam number set. The 256 records are
sent in beam order after the pass, and ``snd_last`` is set on beam 255.

Drain and shortest ping
~~~~~~~~~~~~~~~~~~~~~~~

A ping can be as short as one snapshot. Filing, the quotient pass and sending
take about 1,100 cycles when ``snd_ready`` stays high, which is less than the
time to the next ping's first detection record.

The merge files no record of a ping until the last sounding of the previous
ping has been sent. If the soundings are not drained in time, ``det_ready``
stays low, the engines hold their last snapshot's records, their
``sample_ready`` stays low, and ``snap_ready`` falls once both store buffers are
full. No data is lost and no record is replaced.

Register ring
-------------

The ring is 8 bits wide with a frame-start bit. On the ring side, bytes cross
into ``clk_core`` through an eight-entry asynchronous FIFO, pass the top's node
and then the engine nodes in the order 0, 1, 2, 3, and cross back through a
second eight-entry FIFO to ``ring_out_data``. Each node forwards every byte one
cycle later. An engine forwards each byte from ``cfg_in`` to ``cfg_out`` two
cycles later, counting its port registers. A node that is addressed by a read
replaces the data bytes as they pass.

.. list-table:: Frame
   :header-rows: 1

   * - Byte
     - Contents
   * - 0 (``first`` set)
     - bits 7:6 command, bits 5:3 node, bits 2:0 zero
   * - 1, 2
     - address bits 15:8, then 7:0
   * - 3 to 6
     - register data, most significant byte first (commands 0 and 1)
   * - 3 to 10
     - SRAM data, most significant byte first (command 2)

.. list-table:: Commands
   :header-rows: 1

   * - Command
     - Name
     - Length
     - Action
   * - 0
     - register write
     - 7
     - writes the register when byte 6 arrives
   * - 1
     - register read
     - 7
     - the node samples the register when byte 2 arrives and puts its four
       bytes in place of bytes 3 to 6
   * - 2
     - SRAM write
     - 11
     - writes the 64-bit word to the engine's steering SRAM when byte 10
       arrives, in the first cycle the sequencer leaves the port free
   * - 3
     - SRAM read
     - 3
     - reads the word into ``SRAM_RDATA_HI`` and ``SRAM_RDATA_LO``

Node 0 is the top and node ``1 + sector_id`` is an engine. A node drops bytes
until it sees ``first``, and a byte with ``first`` always starts a new frame, so
a lost byte never shifts a later frame. A frame shorter than its command's
length changes nothing. Bytes after a command's length pass unchanged and
change nothing. A frame for another node, or with an unknown address, passes
unchanged, and node 0 passes SRAM commands unchanged.

The engine's sequencer leaves the steering port free for at least one cycle in
every eight, so a ring write waits at most eight cycles. Frames arrive at the
ring rate, one byte every 5.76 core cycles at the most, so a node is never
asked for a second SRAM access before the first is done. A register read
returns the value at the moment byte 2 arrived, and a register written by the
logic in the same cycle returns its old value.

Pass-through bus
----------------

``wc_in_data`` and ``wc_in_valid`` enter on the south edge and leave as
``wc_out_data`` and ``wc_out_valid`` on the north edge two ``clk_wc`` cycles
later, through two flop stages of their own (one at the south end of the spine
and one at the north end). Bit i leaves at position i. The bus has no other
connection to the design.

Test
----

``test_mode`` and ``scan_en`` are top inputs. Every clock gate is a latch-based
cell whose test enable is ``test_mode``, so gated clocks run in shift. The scan
chains are inserted by the flow after synthesis and their ports are declared in
the RTL with the outputs tied low.

.. list-table:: Scan chains
   :header-rows: 1

   * - Ports
     - Chain
   * - ``scan_in[4k+3:4k]``, ``scan_out[4k+3:4k]``
     - the four chains of engine k (``clk_core``)
   * - ``scan_in[19:16]``
     - the top's ``clk_core`` chains
   * - ``scan_in[20]``
     - the top's ``clk_ring`` chain
   * - ``scan_in[21]``
     - the top's ``clk_wc`` chain

No chain ends on the first stage of a synchronizer.

Floorplan
---------

An engine holds about 85,000 placed cells and its three SRAMs, and the top's
own logic about 37,000 cells, with two lanes. An engine is about 2,140 x 1,780
um (1.2:1, within 1.15 to 1.25), so that its routed cells and SRAMs fill 47% to
53% of it, a die area of 3.59 to 4.05 mm2. The top is about 7,360 x 3,680 um
(2:1), a die area of 25.0 to 29.5 mm2. The engines stand two by two around a
north-south spine about 3,000 um wide. Engines 0 and 1 are west (north and
south) and mirrored about the vertical axis, engines 2 and 3 east in R0, so
every engine's pins face the spine. The channels between the north and south
engines and along the die edges are at most 40 um wide, and partitions sit at
multiples of 2.1 um in y, on the reserved Metal5 track grid.

Snapshots enter through the west middle channel from port registers at the
west edge, as four 32-bit words a beat, so about 40 nets cross it. Soundings
leave through the east middle channel. In the spine, from west to east: the
snapshot store with its two SRAMs, the bus lane of about 160 um (no SRAM, full
height, one flop stage at each end), and the merge unit with the soundings
SRAM. The ring node, the clock roots and the test ports sit at the north end.

An engine in R0 has every signal pin on its west edge, with the clock pin at
its middle. At its east end, from north to south: the steering SRAM with its
pins facing south, a band of about 750 um for the lanes, the inverse covariance
SRAM with its pins facing north, a band of about 500 um for the CORDIC and the
tracker, and the tracking SRAM with its pins facing north. The top 150 um of
the CORDIC band, under the covariance SRAM, holds no cells, because no signal
crosses an SRAM and a cell there is far from the SRAM's pins by route. The
sequencer, sample buffer, reciprocal unit and ring node sit in a west strip
about 400 um wide.

Clocking
--------

Every core register and SRAM clock pin of both levels is clocked within one
window, about 3.6 to 4.4 ns after the ``clk_core`` pin at the slow corner, so that
insertion stays within 5.1 ns and skew within 0.8 ns. The top's trunk takes about
1.5 to 2.0 ns to the four partition pins, which it reaches within 0.1 ns of each
other on Metal4 and Metal5 only. Inside an engine, the upper clock levels are
built by script and balanced from the clock pin to the clock gates and the SRAM
clock pins, for an insertion of about 2.0 to 2.5 ns and at most 0.4 ns of skew
at the slow and fast corners. The top's own registers and SRAMs are delayed
into the engines' arrival window. Each read of a macro is registered by flops at its pins,
because the macros' clock-to-output is 5.1 to 6.4 ns at the slow corner.
