vela-ABF interface
==================

This is what you see at the ports and registers of ``abf`` and of each
``abf_engine`` partition. The behaviour behind them is in the specification.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - north
     - core clock, 115.2 MHz
   * - ``clk_ring``
     - in
     - 1
     -
     - north
     - ring clock, 20 MHz
   * - ``clk_wc``
     - in
     - 1
     -
     - north
     - bus clock, 100 MHz
   * - ``rst_core_n``, ``rst_ring_n``, ``rst_wc_n``
     - in
     - 1 each
     - asynchronous
     - north
     - resets, active low, at least 500 ns
   * - ``snap_data``
     - in
     - 128
     - ``clk_core``
     - west
     - snapshot beat
   * - ``snap_valid``, ``snap_first``, ``snap_ping_first``, ``snap_ping_last``
     - in
     - 1 each
     - ``clk_core``
     - west
     - beat valid, first beat of a snapshot, first and last snapshot of a ping
   * - ``snap_ready``
     - out
     - 1
     - ``clk_core``
     - west
     - the beat is taken when ``snap_valid`` and ``snap_ready`` are both high
   * - ``snd_data``
     - out
     - 64
     - ``clk_core``
     - east
     - sounding record
   * - ``snd_valid``, ``snd_last``
     - out
     - 1 each
     - ``clk_core``
     - east
     - record valid, record of beam 255
   * - ``snd_ready``
     - in
     - 1
     - ``clk_core``
     - east
     - the record is taken when ``snd_valid`` and ``snd_ready`` are both high
   * - ``wc_in_data``, ``wc_in_valid``
     - in
     - 256, 1
     - ``clk_wc``
     - south
     - pass-through bus in
   * - ``wc_out_data``, ``wc_out_valid``
     - out
     - 256, 1
     - ``clk_wc``
     - north
     - pass-through bus out, two cycles later
   * - ``ring_in_data``, ``ring_in_first``, ``ring_in_valid``
     - in
     - 8, 1, 1
     - ``clk_ring``
     - north
     - ring byte in, frame start, byte valid
   * - ``ring_out_data``, ``ring_out_first``, ``ring_out_valid``
     - out
     - 8, 1, 1
     - ``clk_ring``
     - north
     - ring byte out
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - static in function
     - north
     - test mode, scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 22 each
     - each chain's clock
     - north
     - scan chains, outputs low until the chains are inserted

Every top port is registered next to its pin, except the clocks, resets and
test inputs. The snapshot and sounding ports are valid/ready: a transfer
happens in each cycle in which valid and ready are both high, and valid with
its data stays until it is taken. The ring has no ready. The ring master must
send at most one byte each ``clk_ring`` cycle, which the FIFOs carry at full
rate.

Engine ports
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk_core``, ``rst_core_n``
     - in
     - 1 each
     - core clock and reset
   * - ``sector_id``
     - in
     - 2
     - strapped sector number
   * - ``sample_data``, ``sample_index``
     - in
     - 32, 7
     - broadcast word and its number
   * - ``sample_valid``, ``sample_ping_first``, ``sample_ping_last``
     - in
     - 1 each
     - word valid, first and last snapshot of a ping
   * - ``sample_ready``
     - out
     - 1
     - permission to broadcast one snapshot
   * - ``det_data``
     - out
     - 64
     - detection record word
   * - ``det_valid``, ``det_last``
     - out
     - 1 each
     - word valid, last word of the ping's records
   * - ``det_ready``
     - in
     - 1
     - permission to send
   * - ``cfg_in_data``, ``cfg_in_first``, ``cfg_in_valid``
     - in
     - 8, 1, 1
     - ring byte from the previous node
   * - ``cfg_out_data``, ``cfg_out_first``, ``cfg_out_valid``
     - out
     - 8, 1, 1
     - ring byte to the next node
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - test mode, scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - the engine's scan chains

Every engine port is registered inside the engine. ``sample_ready`` and
``det_ready`` are permissions to send, not handshakes (see the specification,
Engine ports).

Top registers (ring node 0)
---------------------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``ID``
     - RO
     - 0x0ABF0001
     - block identity
   * - 0x04
     - ``THETA_START``
     - RW, bits 15:0
     - 0xD555
     - angle of beam 0, s16 in units of pi/2^15
   * - 0x08
     - ``THETA_STEP``
     - RW, bits 15:0
     - 0x0055
     - angle step from one beam to the next, s16
   * - 0x0C
     - ``S0_MIN``
     - RW, bits 31:0
     - 0x00000100
     - smallest amplitude sum that is divided
   * - 0x10
     - ``WINDOW``
     - RW, bits 13:0
     - 0x0010
     - half-width of the amplitude window in snapshots
   * - 0x14
     - ``STATUS``
     - RO
     - 0
     - bits 15:0 ``SNAP_ERRORS`` (saturating), bit 16 ``MERGE_BUSY`` (from
       the first detection word of a ping until its last sounding is taken)
   * - 0x18
     - ``PING_COUNT``
     - RO
     - 0
     - pings whose last sounding has been sent, wrapping at 2^32

Engine registers (ring node 1 + ``sector_id``)
----------------------------------------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``ID``
     - RO
     - 0x0ABE0000 + 16 ``LANES`` + sector
     - engine identity, with the number of lanes in bits 7:4
   * - 0x04
     - ``LAMBDA``
     - RW, bits 15:0
     - 64881 (0.99)
     - forgetting factor times 2^16, from bits 15:0 of the written value.
       Below 0x8000 they are stored as 0x8000.
   * - 0x08
     - ``MU``
     - RW, bits 16:0
     - 66198
     - 2^16 divided by the forgetting factor
   * - 0x0C
     - ``DELTA``
     - RW, bits 7:0
     - 1
     - diagonal load added in each update
   * - 0x10
     - ``INIT_SHIFT``
     - RW, bits 4:0
     - 16
     - log2 of the initial diagonal, from bits 4:0 of the written value.
       Above 22 they are stored as 22.
   * - 0x14
     - ``CONTROL``
     - WO, bit 0
     - 0
     - ``NORM_START``: writing 1 starts the norm pass; reads as 0
   * - 0x18
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``NORM_BUSY``, bit 1 ``HOLD`` (hold flag of the last snapshot),
       bit 2 ``BUSY`` (a snapshot is being processed)
   * - 0x1C
     - ``SRAM_RDATA_HI``
     - RO
     - 0
     - bits 63:32 of the last SRAM read
   * - 0x20
     - ``SRAM_RDATA_LO``
     - RO
     - 0
     - bits 31:0 of the last SRAM read

SRAM commands address the engine's steering SRAM at 0 to 511.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A ring write to the steering SRAM while the sequencer uses its port
     - The write waits for the first free cycle, at most eight cycles, and
       then completes. The sequencer is never delayed.
   * - A ring read of a register that the logic updates in the same cycle
     - The frame returns the value from before the update. The four data bytes
       always come from one sample, taken when byte 2 arrives.
   * - A ring register write while an engine processes a snapshot
     - A write of ``LAMBDA``, ``MU`` or ``DELTA`` that lands before a
       snapshot's broadcast starts is used for that snapshot, and one that
       lands later is used for it or for the next. The same holds for
       ``INIT_SHIFT`` at a ping's first snapshot.
   * - A ring write of ``THETA_START``, ``THETA_STEP``, ``S0_MIN`` or ``WINDOW``
       while the merge works on a ping
     - The angles are sampled when the quotient pass starts, and ``S0_MIN`` and
       ``WINDOW`` as each record is filed, so you should change them only
       while ``STATUS.MERGE_BUSY`` is clear.
   * - A ring write to steering words during a ping
     - The write completes. Which snapshot first uses the new coefficient is
       not specified, so you should write steering vectors between pings and
       then start the norm pass.
   * - Snapshot beats while both store buffers are full
     - The port holds at most one beat in its register, ``snap_ready`` is low
       and no further beat is taken. Beats are never dropped while
       ``snap_ready`` is low.
   * - ``NORM_START`` while an engine processes a snapshot
     - The pass starts once the engine has finished the snapshot.
   * - Detection records from four engines at once
     - Each engine's words go into its own buffer. The merge takes one word a
       cycle in rotation (0, 1, 2, 3). The order between engines is free; the
       soundings are always sent in beam order.
   * - Detection records of a new ping before the soundings of the last ping
       are sent
     - ``det_ready`` stays low and the engines wait, as the specification
       describes under Drain and shortest ping.
   * - Ring bytes while the core domain or the ring domain is in reset
     - The bytes are dropped. After the release, every node waits for a byte
       with ``first``.
   * - Snapshot beats while the core domain is in reset
     - ``snap_ready`` is low. After the release the store waits for a beat with
       ``snap_first`` and ``snap_ping_first``.
   * - ``snd_ready`` low for a long time
     - ``snd_valid`` and ``snd_data`` hold. Later pings wait as described under
       Drain and shortest ping.
   * - Bus words while ``rst_wc_n`` is low
     - The flop stages hold zero, so ``wc_out_valid`` is low.
