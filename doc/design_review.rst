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
     - Bench runs ``workload`` and ``pings`` print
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
     - Bench run ``reset_sweep``: each reset at 500 ns, at every cycle of a ring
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
     - A norm pass stores ``1/|a|^2`` for every beam, and the initial P is a power
       of two times the identity, so the restart needs only shifts.
     - Bench run ``workload`` with steering vectors of unequal norm, timing
       every ping's first snapshot.
   * - R8
     - medium
     - A beam with a zero amplitude sum made the merge divide 0 by 0 and send
       a valid-looking sounding at full range.
     - Below ``S0_MIN`` the beam is not divided and is sent with its valid flag
       clear and only its beam number set.
     - Bench run ``pings``, case ``zero_beams``.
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
     - Bench run ``pings``, at its end: long backpressure on soundings across
       ping ends, every record compared.
   * - C3
     - high
     - After a core reset in mid-ping the remaining snapshots ran on half-old
       state, and 256 wrong soundings were sent marked valid.
     - After a core reset the store discards beats until one with
       ``snap_first`` and ``snap_ping_first``, so the interrupted ping sends
       nothing.
     - Bench run ``reset_core``: core reset in mid-ping, then every later
       sounding compared.
   * - C4
     - high
     - A ring reset cleared the core-side read half of a ring FIFO
       asynchronously while the core's ring node was sampling it.
     - A pointer is cleared only in its own clock and only after the other half
       has stopped. The handshake time is part of the 500 ns minimum reset.
     - Bench run ``reset_sweep``.
   * - M1
     - medium
     - The reference model showed that a beam's denominator can be up to eight
       snapshots old while P adapts to a new strong echo, so the beam output
       collapses until that beam's group is refreshed: 38.3 dB below Capon
       with fresh denominators at the peak of a three-snapshot echo, and 9.4 dB
       below over the whole echo.
     - None in this release. The eight-snapshot refresh is the
       requirements'. A rank-one update of every denominator in each snapshot,
       ``D' = mu (D - |hsum_A|^2 / gamma)``, would cost about 64 reciprocals a
       snapshot and changes the architecture, so it needs its own review first.
     - ``make precision``, echo-onset section; listed as open in the README.

Closure findings and the corrected plan
---------------------------------------

The second physical pass (layouts of commit a6ed556) was read against the
specification's corrected limits, and every class of violation was traced to
its cause. Each finding below gives its fix in the plan, the RTL or the flow,
or says that it is still open. The last column names the run that measured
the fix, and says plainly where the figure still misses.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - P1
     - high
     - The engine's size estimate of 17,000 cells was a fifth of the first
       synthesis with two lanes, so both outlines were drawn too small and
       the engine stood at 56.9% utilization.
     - The specification's sizes were corrected to 85,000 cells for an engine
       and 37,000 for the top's own logic. The engine's core is sized from
       the netlist for 50% after repair, at 1.15 to 1.25:1, and the top
       follows at 2:1 with the engines two by two.
     - ``signoff`` goals ``die_area_um2`` at both levels, and the project's
       outline script (47% to 53%, 1.15 to 1.25:1). Engine 2139.8 x 1782.9 um, 49.7%, and top 7435.9 x 3685.5 um, 27.4 mm2, routed without overflow, in the release run of 1.0.1 (signoff-engine-26, flat-timing-14).
   * - P2
     - medium
     - ABC's area script ends in ``buffer -c``, which gave the engine netlist
       85,549 ``sg13g2_buf_1``, half its cells. The floorplan stage removed
       them again, so they cost only run time, but the size check counted
       them.
     - Synthesis maps with the project's script, without ABC's buffering.
     - Run synth-2: 174,302 cells in 106 s before, 85,211 cells in 95 s after.
   * - P3
     - high
     - The engine's tree builder put the clock gates and SRAM clock pins on a
       tree of four levels and the ungated registers on one of 17 to 18, and
       matched them only coarsely (0.86 ns of skew inside the engine). At the
       top it cloned the root for the 197 snapshot port registers, with no
       tree below the clone.
     - The upper clock levels of both levels are built by script, balanced
       from the clock pin to the taps, clock gates and SRAM clock pins, with
       the tree builder below them. The planned window is now about 3.6 to
       4.4 ns at the slow corner (trunk 1.5 to 2.0 ns, engine tree 2.0 to
       2.5 ns), with at most 0.4 ns of skew inside the engine.
     - Tree-stage arrivals (``runs/engine_clock_tree.rst``); flat insertion and
       skew over both levels. Engine skew 0.300 ns at slow by ``signoff`` (signoff-engine-26), within the 0.4 ns planned. Flat over both levels 0.420 ns of skew and sinks from 3.973 to 4.393 ns at slow, within the window (P18, flat-timing-14).
   * - P4
     - high
     - Flat over both levels, the top's output registers drove up to 721 fF
       across the die, and the steering SRAM's outputs 86.6 fF against the
       macro's 64 fF, because the placer left their registers far from the
       pins.
     - Every top port register (soundings at the east middle channel, the
       bus stages at the south and north edges, the ring at the north edge)
       and every steering read register is fixed beside its pin by the
       floorplan script.
     - ``signoff`` electrical check at both levels. No pin over its limit at either level in the release run of 1.0.1 (signoff-engine-26, signoff-top-31); the largest SRAM output load is 51.2 fF against 64.
   * - P5
     - high
     - The update's 17 x 18 multiply in one cycle, the register read of the
       ring node from the input pins, the q rounding increment (a ripple
       chain of 28 levels) and a merge buffer's one-hot read select (fanout
       56) each missed setup at the slow corner by 0.7 to 1.3 ns.
     - The multiply takes two cycles, the read decodes the port register, the
       rounding term seeds the accumulator, and the read select has a copy
       for each byte. The covariance loop stays at 7 cycles.
     - Bench of both levels and the covariance loop check (``make
       loop-check``), which fails on a loop of 8 cycles. Engine setup +0.271 ns at slow (signoff-engine-26), flat over both levels +0.271 ns (flat-timing-14), without the fill, and +0.152 ns with it grounded (P23, fill-timing-7).
   * - P6
     - high
     - The engine's reset reached its 9,500 flops through ten levels of
       ``sg13g2_buf_1`` and missed recovery by 0.51 ns.
     - The reset trees are sized up after the placement repair.
     - ``signoff`` slack, recovery at the slow corner. Met, +5.17 ns (signoff-engine-26).
   * - P7
     - high
     - Setup repair after the tree strung up to 40 single-load buffers in
       series on a lane multiplier's path, and then failed on that path.
     - Chained repair buffers are removed after every setup repair.
     - Engine at global route: -0.70 to -0.35 ns with placement parasitics.
   * - P8
     - high
     - The top's antenna repair never ended, because its reroutes tried to
       clear the overflow that the global route had accepted, so the top was
       left with 644 nets over the ratio.
     - The repair allows congestion, and the ECO stage repairs and reroutes
       the nets that detailed routing leaves, up to twice, at both levels.
     - ``signoff`` antenna check at both levels. Engine 0 nets (signoff-engine-26). At the top 0 nets in the release run of 1.0 (signoff-top-23), 1 net in the first release run of 1.0.1, a link register's input from an engine output (signoff-top-25), and 0 in the second (signoff-top-31, P27).
   * - P9
     - medium
     - The engine's timing views came from the tree with placement
       parasitics, so the top read a hold miss of 0.44 ns on the engines'
       scan inputs that flat timing did not see.
     - The views are written from the routed, extracted engine, each corner in
       a session of its own.
     - ``signoff`` slack at the top against flat timing. On engine-route-7's views the top's hold is +0.034 ns at the fast corner (signoff-top-8), and flat +0.031 ns (flat-timing-3); the link registers needed the margin of P13. In the release run of 1.0.1 flat hold is +0.050 ns at fast (flat-timing-14).
   * - P10
     - medium
     - A scan chain ended on a detection output register, so one net carried
       ``det_data[53]`` and ``scan_out[3]`` and flat timing annotated it only
       in part.
     - No chain ends on a port register.
     - Flat timing over both levels, every driver annotated (flat-timing-3 and later, flat-timing-14).
   * - P11
     - high
     - On the new top, hold repair after the tree put 2,874 buffers into the
       40 um channels (1,015 on the bus's inputs, whose south stage is clocked
       from the ``clk_wc`` pin 3.5 mm away), and global routing overflowed
       6,533 times.
     - Partly fixed. The snapshot port registers stand in every second row,
       so their cells fit beside them. The merge buffers' scan chains need
       stitching by clock branch, and the bus's south stage an early clock.
     - Runs top-groute-8 and top-groute-9: 6,533 to 1,255 overflows
       (``runs/closure_pass.rst``). With the bus's groups balanced, the
       chains stitched by clock gate and buffers at the channel mouths, the
       top routes globally without overflow (top-groute-15, top-route-5).
   * - P12
     - high
     - The ECO repaired setup to +0.05 ns on the routed extraction, but timed
       the nets that its own repairs create on their global routes only, and
       its last repair of slew and load had no setup repair after it: the
       engine read -0.66 ns once routed, through one smallest fanout buffer
       that it had added.
     - A second ECO round on the first round's output and extraction, with a
       fresh global route, margins on slew and load, and setup and hold
       repair after its last repair of slew and load.
     - ``signoff`` slack: engine +0.026 ns (signoff-engine-11), top met at
       every corner (signoff-top-8 and later); in the release run of 1.0.1
       engine +0.271 ns (signoff-engine-26).
   * - P13
     - medium
     - The engines' timing views read hold on the paths from the engines'
       detection outputs to the top's link registers 0.05 ns better than
       flat timing: -0.025 ns at the top, -0.074 ns flat.
     - The top's flow constraints give the link registers' clock pins
       0.12 ns of hold uncertainty, 0.07 ns over sign-off's.
     - Flat timing over both levels: hold +0.031 ns at fast, +0.076 ns at
       slow (flat-timing-3); +0.050 ns and +0.147 ns in the release run of
       1.0.1 (flat-timing-14).
   * - P14
     - medium
     - At the top, the second round's new buffers left sounding registers
       driving loads up to 338 fF against 300 and snapshot SRAM inputs with
       0.74 ns of slew against 0.60: the routed channel nets carried over
       half again their global routes' load. One reset net kept 9 loads,
       where the repair's buffer tree builder failed (RSZ-0075).
     - The top's second round keeps 50% of margin on slew and load, and
       splits any net still over the fanout limit with a buffer beside its
       farthest loads.
     - ``signoff`` electrical rules at the top: loads and fanout met, two
       SRAM input slews 3% over (top-route-7); the slews were met by P16's
       third round (signoff-top-12), and all are met in the release runs of
       1.0.1 (signoff-top-25, signoff-top-31).
   * - P15
     - medium
     - The top's antenna repair leaves one net over the ratio after its
       rounds, a different one in each run (458 with seven diodes at its
       gate in top-route-5, 390 in top-route-7).
     - Up to four antenna rounds in the second ECO round, the last two with
       jumpers.
     - ``signoff`` antenna check at the top: none in top-route-6, one net in
       top-route-7, where the jumper rounds put no jumper; met by P16's third
       round (signoff-top-12). In the release run of 1.0.1 one net was left
       after the third round's five rounds (signoff-top-25, P22's run); see P27.
   * - P16
     - medium
     - Two faults appear only on routed nets, which the second round times on
       their global routes: hold delay cells on the far side of a snapshot
       SRAM from its pins, whose wires ran round the macro (0.61 ns against
       0.595 at ``A_DIN[18]`` and ``A_DIN[22]``), and diodes that the router
       joined to their net only on Metal3, so a smallest buffer kept a ratio
       of 390 on Metal2.
     - A third ECO round at the top, on the second round's routed extraction:
       a buffer beside each macro input over 80% of its slew limit, and each
       gate still over the antenna ratio sized up to a cell whose own gate
       area brings the ratio under the limit.
     - ``signoff`` electrical rules and antenna check at the top: met
       (signoff-top-12, top-route-8); in the release run of 1.0.1 the
       electrical rules are met and one antenna net is left (signoff-top-25);
       in the second both are met (signoff-top-31).
   * - P17
     - medium
     - A level's sign-off report names its GDS by SHA-256, and KLayout wrote
       the time of streaming into the GDS, so the engine's GDS streamed again
       from the same database was no longer covered by its sign-off, and the
       top's LVS took the engine as unproven (signoff-top-11).
     - Every date in a streamed GDS is set to one fixed date.
     - Two streams of engine-route-7 equal byte for byte; ``signoff`` LVS and
       DRC at the top with the engines as signed-off blocks
       (signoff-engine-12, signoff-top-12, and with the fill signoff-engine-26
       and signoff-top-31).
   * - P18
     - high
     - The top's tree was balanced on the platform's clock wire estimate,
       four times Metal4's resistance, while the router keeps clocks on
       Metal4 and Metal5, so its long branches came out up to 1.02 ns faster
       than balanced: flat skew 0.94 ns against 0.8, sinks from 3.751 to
       4.691 ns against the window of about 3.6 to 4.4 ns.
     - The top's clock script estimates clock wires with Metal4's figures
       before it builds and balances the tree.
     - Flat over both levels: skew 0.518 ns, sinks from 3.815 to 4.332 ns at
       slow (flat-timing-9); 0.385 ns, 3.975 to 4.359 ns in the release run
       of 1.0.1 (flat-timing-13), 0.420 ns, 3.973 to 4.393 ns in its second
       (flat-timing-14); ``signoff`` clocks at the top (signoff-top-15,
       signoff-top-31).
   * - P19
     - high
     - The release run from an empty build gave the top other layouts than
       top-route-11 (the clock tree stage's mirroring is not repeatable), and
       its third ECO round left one net over the antenna ratio at a flop's
       scan input after three diode rounds, one driver at 339.9 fF against
       300 loaded by gates that the antenna rounds had sized up, and one at
       303.9 fF on its second-round wire, which the round's load repair reads
       on estimates (signoff-top-16).
     - The third round sizes up each driver that the routed extraction reads
       over its load limit before its repairs, puts a buffer whose input's
       gate area clears the ratio beside a pin that no larger cell serves,
       and sizes the driver of each net that its antenna repair loads, all
       within an incremental global route, and stops on a net left without a
       wire (the router left one such buffer's net unrouted, signoff-top-18).
     - ``signoff`` antenna, electrical and routing checks at the top on the
       release run's layout (signoff-top-19).
   * - P20
     - high
     - The ECO rounds took up trunk wires whose pins no round had changed
       (the legalizer frees every cell for a pass), and the third round
       timed the buffers of its own load repair on nets that read short
       (-0.65 ns once routed), stopped on stale global routes (RSZ-0074),
       and, with only port nets' extended wires taken up, left 6 clock nets
       with open parasitics at the engine (signoff-engine-16).
     - The rounds hold the trunk's cells FIRM and put a kept trunk wire back
       before each detailed route; the third round repairs setup in an
       incremental route of its own, opens one incremental route per
       antenna round on a whole global route, repairs loads in a round of
       its own, takes up every extended wire, and leaves clock cells to
       diodes.
     - ``signoff`` parasitics, slack and antenna checks at the engine of the
       second release run (signoff-engine-17, SIGNOFF PASS); the rules
       report's trunk rule at both levels (flat-timing-11). The top of that
       run misses setup on the merge unit's read select and has three Via4
       cut shorts on trunk nets (signoff-top-20), which stay open.
   * - P21
     - high
     - The top of the second release run missed setup by 0.160 ns on the
       merge unit's read select: the filing's ``pop`` crossed the die and
       enabled the 112 select registers of the buffer beside engine 0
       through a chain of 11 fanout buffers that every ECO round rebuilt
       (signoff-top-20). Its third ECO round sized only the single worst
       driver over its load limit, so ``wire14829`` stayed at 300.8 fF
       against 300, and the trunk stage wrote the stretch that two legs of
       a net share twice, which gave three Via4 cut shorts.
     - Each byte's select copy rotates under a clock gate of its own, so
       the pop reaches seven gate enables per buffer; the gates also open
       while the reset is held. The third round sizes up every driver above
       95% of its load limit on its routed extraction. The trunk stage
       writes a shared stretch once.
     - Bench, mutants and coverage of the top (``make function-top``);
       ``signoff`` slack, electrical and routing checks on the top built on
       engine-route-11's views (signoff-top-21: setup +0.082 ns, hold
       +0.032 ns, the read select not among the worst five endpoints); the
       third release run's ``--release`` runs (signoff-engine-18 and
       signoff-top-23, both SIGNOFF PASS).
   * - P22
     - high
     - Neither hand-off GDS held fill, so the GDS that ``signoff`` read was
       not the one that a chip would build, and the top's density had never
       been measured: the kit's density deck spent 33 minutes in M1Fil.h on
       the unfilled top without a figure (top-density-1).
     - ``flow/gds.sh`` fills each level's stream (``flow/fill.py``) into
       ``final.gds``, which ``signoff`` and the hand-off read. The rules
       report checks that the level's Metal5 fill keeps clear of the reserved
       tracks and that no cell draws on TopMetal2, and runs the kit's density
       deck on both levels. The deck's stall was its report of each window
       under the limit on the unfilled top, over a minute a window.
     - ``signoff`` DRC and LVS with the fill (signoff-engine-21, and the
       release run of 1.0.1); density of both filled levels (engine-density-2,
       top-density-2). The top missed Activ at 33.22% against 35%, since its
       rows are mostly fill cells. Since 42536ac the ECO rounds fill the rows
       with decaps where they fit, and the released layouts refilled that way
       read 41.32% and 41.77% (decap-1). In the second release run of 1.0.1
       the rules report found every minimum met at both levels but TopMetal2's, which is the chip's: Activ 41.33% and 41.79%, Metal5 35.37% and 37.86% (flat-timing-14).
   * - P23
     - high
     - The release figures of 1.0 passed by thin margins (engine setup
       +0.040 ns, top +0.079 ns, hold +0.031 ns, loads at 97.6% of a limit),
       and three empty builds had been needed because each flow change moved
       the last faults. The flow's timing never sees the fill.
     - The repairs keep guard bands beyond the sign-off bars (setup +0.10 ns,
       hold +0.05 ns, loads and slews at 90%, ``flow/tcl/repair.tcl``), and
       the final stage stops on a doubled or crowded cut of a trunk net
       before the stream. The fill's effect was measured on the engine with
       the fill in the extraction.
     - Run fill-timing-1: as grounded metal, the upper bound, the fill takes
       the engine's setup from +0.040 to -0.542 ns at slow and brings one
       load to 103.9% of its limit; the bands do not cover that bound. Since
       42536ac the ECO rounds read the slow corner with 15% more wire
       capacitance. On the release engine of 1.0.1 that gave +0.332 ns
       without fill and -0.168 ns with floating fill (estimate), every load
       and slew within its limit (engine-eco-8, fill-timing-6). With the
       fill also kept off the nets under 0.8 ns of setup slack (acd5e3b),
       the second release run's engine reads +0.271 ns without fill,
       +0.152 ns with grounded fill and +0.158 ns with floating fill
       (estimate), largest load 88.1% of its limit (fill-timing-7,
       fill-timing-8). The top's timing with its fill was not measured.
   * - P24
     - medium
     - Mutants survived without better tests. The reset synchronizer's
       second stage without its reset can be seen at a port: with a reset
       asserted between two clock edges, the outputs must reach their reset
       values before the next edge.
     - Every bench run checks the ports that each reset clears 0.5 ns after
       it falls, and run ``reset_edge`` asserts each reset between two edges
       with those ports high. Survivors that no port can reach in the
       two-lane build get unit proofs in ``proofs/``.
     - Bench of both levels; the top's port, sounding, ring and bus
       synchronizer mutants fail the new run. The engine's own synchronizer
       mutant is not seen at the top's ports, so at a release it survives.
       Results by survivor in *Coverage and mutant survivors*.
   * - P25
     - medium
     - The records said that layouts do not repeat from build to build, but
       no record compared two empty builds of one commit.
     - Two empty builds of one commit were compared stage by stage
       (``scripts/compare_builds.py``). They first differ at the engine's
       placement, whose last step, ``optimize_mirroring``, settles ties in
       an order that follows the objects in memory. The placement and clock
       tree stages now mirror in a session that reads their database.
     - *Repeat builds*: the twin builds of bf863b3 differ from the engine's
       placement on; the engine's placement and clock tree of f527a93 repeat
       in two folders (repeat-stages-1). The release run of 8d2ffd1 and its
       twin gave equal files at every stage of both levels, both GDS
       included (engine-route-17 and -18, top-route-23 and -24).
   * - P26
     - low
     - With ``decks.density`` on, ``signoff``'s drc check fails on TM2.c,
       the global minimum of TopMetal2, which the requirements give to the
       chip (signoff-engine-20), so no release could pass with the deck on.
     - The deck stays off in the sign-off configurations, a ``tool:`` row in
       ``signoff/pending`` says why, and the rules report runs the kit's deck
       on both levels with TopMetal2's minimum left to the chip.
     - signoff-engine-20 (every density rule of the engine met but TM2.c),
       and again with signoff 1.6d (signoff-engine-25); the rules report of
       the release run of 1.0.1 (flat-timing-14).
   * - P27
     - high
     - The third ECO round takes up and draws again every wire with extended
       points, about 2,200 nets at the top, in each of its routes, and the
       earlier repairs leave many gates just under an antenna limit (84 pins
       over 90% on top-route-20). Each route took another net over the ratio,
       four of five times a net from an engine's Metal3 output pin to a link
       register, and the top's ``--release`` run failed on one
       (signoff-top-25).
     - Before it routes, the round puts a ``sg13g2_buf_16`` beside every
       gate with less gate area that an engine's output drives, and sizes or
       buffers every gate within 15% of a limit to 1.6 times the gate area
       that it needs. The antenna rounds use the same margin.
     - *Fixes after the first release run of 1.0.1*: on top-route-20's
       second-round database the round ended with no net over the ratio
       after two routes (eco3-test-10). In the second release run of 1.0.1
       the round ended with no net over the ratio after two antenna rounds
       and its load round, and ``signoff``'s antenna check passed at both
       levels (signoff-engine-26, signoff-top-31).
   * - P28
     - medium
     - In the second release run of 1.0.1 the kernel stopped the top's
       ``--release`` run during its DRC and LVS for want of memory (the
       ``signoff`` process at 23.5 GB, two DRC processes at 10 GB each),
       with the kit's density deck of the rules report beside it
       (signoff-top-28). The decaps add a cell to most rows, and the top's
       sign-off grew with them.
     - The top's sign-off runs with nothing beside it, as ``make signoff``
       runs its parts one after another unless given ``-j``; the README says
       so, and that it takes at most eight cores (``-j 8``) on a machine of
       48 GB. The run was repeated with 28 GB of swap added to the machine.
     - signoff-top-31 on the same build, with swap, eight cores and nothing
       beside it: every check passed but the record, DRC and LVS included, with 24.5 GB in swap at its peak. A repeat on 14 cores with 16 GB of swap was
       stopped by the kernel again (signoff-top-30).
   * - P29
     - medium
     - ``make handoff`` published the top's rules report of the killed run,
       which had no density section, since the rules report wrote no
       verdict into its report and the hand-off copied whatever was there
       (handoff-9).
     - The rules report ends each level's report with its verdict, and
       ``make handoff`` stops unless the report ends in
       ``rules report LEVEL: PASS`` (c267cac).
     - The hand-off rule stopped on handoff-9's cut report and on a report
       ending in a FAIL verdict, and took a report ending in PASS; the rules
       report wrote ``FAIL could not run`` when its tool could not start.
       The whole rules report with the verdict line has not run on a
       release layout yet.
