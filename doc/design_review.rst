Design review
=============

The plan of record was reviewed before design work by engineers who had no part
in it and were given only the requirements and the plan. A second reading of the
plan against the requirements added cases C1 to C4. Every finding below was
fixed in the plan or in the specification. The last column names the test or run
that covers it, and says plainly where that test has not passed yet.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R1
     - high
     - In a ping's last snapshot the merge took detection records in engine and
       beam order, so engines 1 to 3 stalled and the snapshot took 3,300 to
       4,200 cycles.
     - Each engine has its own detection port with its own buffer in the
       merge, which takes words in rotation and files each record at its
       beam's address at once. Division and rotation run in a second pass.
     - Bench runs ``workload`` and ``short_pings`` print
       ``FIGURE snapshot_cycles``, held to 2,400 by the specification's limits.
   * - R2
     - high
     - 133 snapshot nets in the 40 um west middle channel met 131 to 171
       horizontal tracks, so global routing would overflow.
     - The snapshot port registers sit at the west edge and send each beat as
       four 32-bit words, so about 40 nets cross the channel.
     - Top global route with the engine abstracts, overflow read per channel
       (runs record).
   * - R3
     - high
     - Metal5 straps in every gap gave 67% Metal5 density, over the kit's 60%.
     - Metal5 straps only over the SRAMs; TopMetal1 straps reach the rails
       through via stacks.
     - Kit density deck on the first routed engine (not run yet).
   * - R4
     - high
     - One Metal1 rail in five lies on a reserved Metal5 track, where no via
       landing fits, so that rail would float.
     - The stack to such a rail lands in the nearest free Metal5 band and steps
       to the rail on Metal4 inside the TopMetal1 strap.
     - ``check_power_grid`` on VDD and VSS of the first engine floorplan (flow
       stage ``pdn``).
   * - R5
     - high
     - A reset of one side returned one ring FIFO pointer to zero while the
       other stayed, so stale bytes were sent and later frames misparsed.
     - Both halves of each ring FIFO stop and clear together through
       synchronized resets, and every ring byte carries a frame-start bit.
     - Bench run ``reset_min``: each reset at 500 ns, at every cycle of a ring
       transfer.
   * - R6
     - medium
     - With both triangles of P stored, rounding left an anti-Hermitian part
       that reached full scale after about 1,100 snapshots.
     - Only the upper triangle is stored, and P(j, i) is read as the conjugate
       of P(i, j).
     - ``make model`` precision check against a double-precision beamformer
       over a 10,000-snapshot noise ping; bench run ``long_ping``.
   * - R7
     - medium
     - The first snapshot of a ping needed 64 divisions for its denominators,
       so it took 3,200 to 4,000 cycles.
     - A norm pass stores 1/|a|^2 for every beam, and the initial P is a power
       of two times the identity, so the restart needs only shifts.
     - Bench run ``workload`` with steering vectors of unequal norm, timing
       every ping's first snapshot.
   * - R8
     - medium
     - A beam with a zero amplitude sum made the merge divide 0 by 0 and send
       a valid-looking sounding at full range.
     - Below ``S0_MIN`` the beam is not divided and is sent with its valid flag
       clear and only its beam number set.
     - Bench run ``zero_beams``.
   * - R9
     - medium
     - Top and engine registers were clocked up to 1.2 ns apart on the port
       paths between them, against 0.8 ns of skew.
     - One arrival window for every core register and SRAM clock pin, about
       2.4 to 3.2 ns at the slow corner.
     - Flat timing over both levels after clock tree synthesis (not run yet).
   * - R10
     - medium
     - The tracking SRAM's pins faced the back of the covariance SRAM across a
       40 um channel with 107 nets.
     - A band of about 200 um between the two SRAMs holds the CORDIC and the
       tracker, and no macro covers another's pin edge.
     - Engine global route with overflow read in that band.
   * - C1
     - high
     - In quiet water P only grows by 1/lambda, reaches full scale in about 480
       snapshots, and with saturated parts stops being positive definite, so
       the next echo gives a zero or negative gamma or denominator.
     - Pass 2 skips the division by lambda while any diagonal word is at least
       2^22, adds a diagonal load otherwise, and gamma and every denominator
       have positive floors.
     - ``make model`` quiet-water check (2,000 quiet snapshots then an echo,
       smallest eigenvalue of P and both floors).
   * - C2
     - high
     - With registers on both sides of the engine boundary, a plain valid/ready
       handshake under backpressure lost one detection word and repeated
       another.
     - Ready on both engine interfaces is a permission to send. The receiver
       takes every valid word and lowers ready while it still has room for the
       round trip.
     - Bench run ``backpressure``: long backpressure on soundings across ping
       ends, every record compared.
   * - C3
     - high
     - After a core reset in mid-ping the remaining snapshots ran on half-old
       state, and 256 wrong soundings were sent marked valid.
     - After a core reset the store discards beats until one with
       ``snap_first`` and ``snap_ping_first``, so the interrupted ping sends
       nothing.
     - Bench run ``reset_alone``: core reset in mid-ping, then every later
       sounding compared.
   * - C4
     - high
     - A ring reset cleared the core-side read half of a ring FIFO
       asynchronously while the core's ring node was sampling it.
     - A pointer is cleared only in its own clock and only after the other half
       has stopped. The handshake time is part of the 500 ns minimum reset.
     - Bench run ``reset_min``.
   * - M1
     - medium
     - The reference model showed that a beam's denominator can be up to eight
       snapshots old while P adapts to a new strong echo, so the beam output
       collapses until that beam's group is refreshed: 38.3 dB below Capon
       with fresh denominators at the peak of a three-snapshot echo, and 9.4 dB
       below over the whole echo.
     - None in this release. The eight-snapshot refresh is the
       requirements'. A rank-one update of every denominator in each snapshot,
       D' = mu (D - |hsum_A|^2 / gamma), would cost about 64 reciprocals a
       snapshot and changes the architecture, so it needs its own review first.
     - ``make precision``, echo-onset section; listed as open in the README.
