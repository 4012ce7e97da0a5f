RTL repairs after release 1.0.1
===============================

Four faults of the RTL were found after release 1.0.1, each with an input
that honours the interface. Two are in the snapshot store at the top and two
are engine hangs. They were mended together (commits 1fc822a and 2ad337b),
each with a test that fails on the RTL before the mend (commit 4215d04), and
both levels were then laid out again from an empty build.

Faults and mends
----------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Mend
   * - A ping-first snapshot cut short opened the ping, so the next complete
       snapshot (with ``snap_ping_last`` alone, or with neither ping flag) was
       broadcast without ``sample_ping_first``, processed on the last ping's
       state and sent 256 soundings. ``SNAP_ERRORS`` read 1 instead of 2.
     - ``abf_snap_store`` set ``ping_open`` at the first beat of a snapshot
       with ``snap_ping_first``, and its error flag added at most one a beat.
     - ``ping_open`` changes only when a snapshot completes, and a
       ``snap_first`` that both cuts a snapshot and starts one outside a ping
       adds two.
   * - Beats after the 24th beat of a discarded snapshot were not counted
       (``SNAP_ERRORS`` 1 instead of 4).
     - A beat without ``snap_first`` was counted only in ``MODE_COMPLETE``,
       and ``beat_count`` advanced only on words that were taken.
     - In ``MODE_DISCARDING`` the store counts beats up to 24, and each later
       beat counts once.
   * - ``NORM_START`` landing while an engine processed a snapshot left
       ``STATUS.BUSY`` set for good, and the norm words were wrong after the
       next core reset.
     - The sequencer returned to ``IDLE`` on ``walk_done`` while the last
       denominator sums were still on their way and started the norm pass at
       once. The results unit then took a denominator sum as a norm sum, and
       its count wrapped through zero.
     - ``start_norms`` and ``start_denominators`` wait for ``results_busy``
       to fall.
   * - ``det_ready`` held low near the end of a ping's records, with the next
       ping's snapshot waiting, deadlocked the engine.
     - The next ping's clear waited for ``upstream_empty``, which counted the
       next ping's beam 0, held at the detection unit's input by that clear,
       as not empty.
     - The flag counts a beam only in the cycle it is taken.

Tests
-----

Each fault has a test in the project's testbench. On the RTL before the
mends (commit 77ca868 with the new testbench files) each new run failed, and
after the mends every run passed:

.. list-table::
   :header-rows: 1

   * - Run
     - Before the mends
     - After
   * - top ``framing_norm``: a ping-first snapshot cut after five beats, then a
       whole snapshot with ``snap_ping_last`` alone, after a core reset and
       again after a sent ping with neither ping flag; a one-snapshot ping, a
       whole snapshot outside a ping and three more beats; ``NORM_START`` to
       nodes 1 to 4 as soon as a ping's last beat is taken, then the next
       ping's soundings compared
     - fails: the discarded snapshot was processed (256 soundings,
       ``SNAP_ERRORS`` 1), ``SNAP_ERRORS`` 1 instead of 4, and the engines
       stayed busy
     - passes
   * - engine bench ``norm_start`` (the top's third test, judged at engine 0)
     - fails: ``STATUS.BUSY`` still set after the norm pass in engines 0 to 3
     - passes
   * - engine alone ``norm_start``, the write landing 100, 900 and 1,500
       cycles after the broadcast starts, then the next ping's 192 record words
       compared
     - all three fail (``BUSY`` stuck, 192 of 384 record words)
     - all pass
   * - engine alone ``det_stall``, the receiver stopped for 1,200 cycles after
       record word 165, 172 or 179 of the first of two back-to-back pings, and
       ``det_slow``, one place freed every 50 cycles
     - all four fail (192 of 384 record words)
     - all pass

The engine-alone runs sit in the records testbench, behind a model of the
top's detection buffer: ``det_valid`` arrives through one register,
``det_ready`` leaves through two, and ``det_ready`` falls while eight or fewer
of sixteen places are free. A sweep outside ``signoff`` on the old RTL gave
the failing windows that the runs sample: a ``NORM_START`` landing from 80 to
1,710 cycles after the broadcast (engine 2) and a stall after any word from
165 to 179. On the mended RTL every landing from 40 to 2,300 cycles, every
tenth, and every stall word tried passed.

``signoff run --only bench`` runs the design's bench and not the
``[[extra_bench]]`` entries, which ``coverage`` and ``mutants`` run. The
before-and-after verdicts of the engine-alone runs come from ``--only
coverage``.

Function checks
---------------

``signoff run signoff/LEVEL.toml --only lock,design,bench,mutants,coverage -j
4`` on commit 4215d04 (runs mutants-engine-7 and mutants-top-5):

.. list-table::
   :header-rows: 1

   * - Figure
     - Engine
     - Top
   * - bench
     - 15 of 15
     - 17 of 17
   * - lines, branches
     - 98.1%, 96.3%
     - 98.7%, 97.3%
   * - mutants caught
     - 28 of 30, 15 of 20 in control
     - 29 of 30, 20 of 20 in control
   * - snapshot interval
     - 1,647 cycles
     - 1,647 cycles

The survivors are those already listed with their reasons in *Coverage and
mutant survivors*: at the engine the walk's round bit 2, the sequencer's
``beams_finished`` kept one cycle, the update's ``words_loaded`` match,
``q_round`` load, read column bit 0 and real-sum write enable, and the
steering port's ring grant; at the top the cross product's busy flag in the
detection unit's empty flag, whose line the mend changed. With that mutant
the clear now waits only for the CORDIC and a beam being taken, and still no
run gives the cross-product stage a beam while the CORDIC is idle at the
start of a ping. The unit proofs' bad inputs (``make proofs-bad``) were all
rejected (proofs-3).

The RTL simulations of the project's own scripts pass on the mended RTL
(``make four-state loop-check``): no control output unknown in 3,131 samples
after reset, and every covariance word written back within 7 cycles of its
read.

Engine layout
-------------

The first build of the mended RTL (engine-route-19, commit 2ad337b, an empty
build in a clean clone) placed the update's multiplier on both sides of the
covariance SRAM, against its north edge, where the data pins are, and its
south edge, at x 1,860 to 1,980 um. The two sides are 119 um apart to the
placer and about 500 um apart by route: the SRAM blocks Metal1 to Metal4,
Metal5 runs east to west, and the 40 um channel at the east edge is the only
way round. Nets of 0.12 to 0.19 pF on ``sg13g2_buf_1`` and ``xnor2_1``
drivers followed::

   u_update.wide0[22] -> fanout12805 (buf_1, 0.19 pF) -> ... -> _141391_ (nor2_1, 0.12 pF)
     -> ... -> _141451_ (xnor2_1, 0.17 pF) -> ... -> u_update.partial_high_lower[25]
   slack -4.25 ns at global route (slow)

Sixty nets had a pin within 200 um above the SRAM and one within 350 um
below it. The first ECO round could not buffer those drivers (RSZ-0075 on
each) and left -3.70 ns, so the build was stopped in that round. Two trials
on its netlist went as far as global route, on cores 6 to 11 with six
threads:

.. list-table:: Setup WNS at slow (ns)
   :header-rows: 1

   * - Build
     - Placement
     - Clock tree
     - Global route
     - Routed
   * - engine-route-19: as released
     - -0.46
     - -0.38
     - -4.25
     - -6.55
   * - engine-groute-5: timing-driven global placement
     - +0.36
     - +0.15
     - -3.61
     -
   * - engine-route-20: the same and a placement blockage 150 um tall under
       the covariance SRAM
     - +0.17
     - +0.16
     - -0.47
     - -0.31

Timing-driven placement alone left the same kind of path (-3.61 ns through
cells on both sides of the SRAM). With the blockage no net has pins within
200 um on both sides, and the worst path at global route is an ordinary lane
path (``g_lane[0].u_lane.y_real_low0[5]`` to ``m0_low[34]``). Commit e4ef1b5
puts both into the flow. The top's placement is unchanged. engine-route-20
then went on from its global route through the ECO rounds and the stream.

Top floorplan and scan check
----------------------------

The top's outline item of ``scripts/check_floorplan.tcl`` held the die width
to the first plan's 4,340 um within 220 um, so it failed on every top that
the current engine gives, and no target ran ``top-check``. The item now
holds the aspect within 0.1 of 2:1 and the die area to 25.0 to 29.5 mm2
(commit c390297), and ``make signoff`` runs ``top-check``. The check was run
on the placed top of top-route-25 (check-top-1), with the command of
``make top-check``, and every item passed::

   check: PASS outline                      7435.9 x 3681.3 um, 2.02:1, 27.37 mm2 (about 2:1, 25.0 to 29.5 mm2)
   check: PASS orientation                  engines MY MY R0 R0 (MY MY R0 R0)
   check: PASS channels                     widest channel 39.9 um (40 at most)
   check: PASS chain scan_in[16]            2010 flops to scan_out[16], 0 outside clk_core, does not end on a first stage
   check: PASS chain scan_in[20]            175 flops to scan_out[20], 0 outside clk_ring, does not end on a first stage
   check: PASS chain scan_in[21]            516 flops to scan_out[21], 0 outside clk_wc, does not end on a first stage
   check: PASS reserved_tracks              1753 of 1753 reserved Metal5 tracks blocked
   check: 0 failed

On a bad input, the same database with its die set to 7,800 x 3,900 um
(2.00:1, 30.42 mm2), the outline item failed, with the channels, pin edges
and reserved tracks, and the script exited 1::

   check: FAIL outline                      7800.0 x 3900.0 um, 2.00:1, 30.42 mm2 (about 2:1, 25.0 to 29.5 mm2)
   check: 4 failed

Engine sign-off
---------------

engine-route-20's final stage read +0.38 ns of setup at slow on
the flow's own extraction, against +0.27 ns for release 1.0.1's engine. The
engine's sign-off ran with ``--record`` (signoff-engine-27, ``-j 8`` on cores
6 to 14, beside the top's flow), since every layout figure moved, and
renewed the engine's rows of ``runs/signoff.csv``:

.. list-table:: signoff-engine-27 against release 1.0.1's engine (signoff-engine-26)
   :header-rows: 1

   * - Figure
     - signoff-engine-26
     - signoff-engine-27
   * - verdict
     - SIGNOFF PASS (``--release``)
     - SIGNOFF PASS, 29 checks (record written, not compared)
   * - cells after synthesis
     - 84,517
     - 84,527
   * - utilization
     - 49.7%
     - 49.4%
   * - setup, slow
     - +0.271 ns
     - +0.379 ns
   * - hold, fast
     - +0.050 ns
     - +0.047 ns
   * - clock insertion, skew, slew
     - 2.07 ns, 0.300 ns, 72 ps
     - 2.04 ns, 0.331 ns, 91 ps
   * - largest load
     - 51.2 fF against 64
     - 35.0 fF against 64 (a tracking SRAM output)
   * - power (typical), IR drop
     - 75.16 mW, 1.24 mV
     - 74.98 mW, 1.44 mV (0.12%)
   * - lines, branches
     - 98.2%, 96.8%
     - 98.1%, 96.3%
   * - mutants
     - 27 of 30, 15 of 20
     - 28 of 30, 15 of 20 (90.0% and 75.0% by the design's own bench)
   * - routing, antennas, DRC, LVS
     - pass
     - pass on the filled GDS (0 router violations, 0 antenna nets, 590 KLayout rules, 301,608 instances compared)

The run took 70 minutes (05:37 to 06:47), the mutants 4,194 s of it.

The engine's picture, ``runs/engine_route.png``, is drawn from this layout:
the update (blue) lies wholly north of the covariance SRAM, and the strip
under that SRAM is empty.

Engine checks on the new layout
-------------------------------

The project's own checks were run on engine-route-20 at commit 094d7a3,
whose flow files equal e4ef1b5's, on cores 6 to 14 beside the top's ECO
rounds. The scan flush passed on all four chains (9,620 flops, the longest
2,405), and the outline check passed (1.20:1, 49.4%, height a multiple of
2.1 um). The engine's part of the rules report passed (``scripts/rules_report.py
abf_engine --density abf_engine``): its three rules, the fill's checks and
every density minimum but TopMetal2's, which is the chip's (Activ 42.14%,
Metal1 41.86%, Metal5 36.59%, TopMetal1 38.51%).

With the fill extracted, the engine keeps its margins
(``make fill-timing`` and ``make fill-float``, fill-timing-9 and
fill-timing-10):

.. list-table:: Engine timing with its fill, slow and fast corners
   :header-rows: 1

   * - Figure
     - Without fill
     - Fill grounded
     - Fill floating (estimate)
   * - signal wire capacitance
     - 573.06 pF
     - +13.92%
     - +11.60%
   * - setup, slow
     - +0.380 ns
     - +0.303 ns
     - +0.306 ns
   * - hold, fast
     - +0.047 ns
     - +0.046 ns
     - +0.046 ns
   * - largest load, slow
     - 75.9% of its limit
     - 82.0%
     - 81.3%
   * - largest slew, slow
     - 73.5% of its limit
     - 79.9%
     - 79.6%

Release 1.0.1's engine lost 0.119 ns of setup to its grounded fill and this
one loses 0.076 ns. No pin is over a load or slew limit with either fill.

The ``tool:`` row of ``signoff/pending`` was tried again on this layout
(signoff-engine-28): with ``decks.density = true`` in a copy of the
engine's configuration outside the repository, ``signoff --only drc``
failed on TM2.c alone, as before::

   FAIL  drc          3 of 4 items passed, 3597 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1069.92, 890.40) in abf_engine

Engine release run
------------------

The engine's ``--release`` run on engine-route-20 at commit 094d7a3
(signoff-engine-29, ``-j 6`` on cores 9 to 14, beside the top's ECO
rounds) ended in SIGNOFF PASS with 30 checks, and the record's 17 figures
matched those that signoff-engine-27 wrote. It took 6,430 s, the mutants
last.

Top layout
----------

The top's flow on this engine (top-route-25, cores 0 to 5) was ended by a
stop in its first ECO round. It went on as top-route-26 in the same clone
and folder at commit 094d7a3, whose flow files equal e4ef1b5's: the first
ECO round ran again from the routed database, then the second and third
rounds, the final stage and the stream with fill. Setup at slow on the
flow's extraction read -0.69 ns after the first round (the reset tree from
``rst_core_n`` to the merge unit's buffers, under its 8.68 ns
``set_max_delay``), -1.47 ns after the second round, whose load repair
gave that tree ``sg13g2_buf_1`` stages driving up to 0.32 pF once routed,
and +0.11 ns after the third round, which sizes on the routed extraction.
The final stage read +0.50 ns, with no antenna net and no router
violation left. The ECO rounds took 74, 59 and 98 minutes, against 41, 27
and 24 for release 1.0.1's top.

Top clock leaves round
----------------------

The top's first sign-off of this layout (signoff-top-33, ``--record -j 8``
on cores 0 to 7 at commit 5c36bc1) failed its clocks check on the typical
corner's clock slew, in both modes::

   FAIL  clocks       20 of 22 items passed, 1721 s
           fail slew/func/typ_1p20V_25C: 185.18 ps (at most 150), u_merge.g_buffer[0].u_buffer.g_entry[10].stored[53]$_DFF_P_/CLK; 24 of 8728 pins over

All 24 pins, and all 68 over 100 ps, are registers of the merge unit's
first detection buffer. Each of its 16 entries has a clock gate and a
tree of eight ``sg13g2_buf_16`` leaves, whose sinks the tree builder
gathers by place, but an entry's 56 registers lie spread over about
640 x 400 um, so some leaf nets spanned 420 um. The worst pin's leaf net carried
0.198 pF, and 95 ps of its slew was in the wire (read on signoff-top-33's
typical extraction). The project's clock slew script judges the Liberty
limits at slow and fast only, and the flow judges no clock slew at the
typical corner, so neither saw it.

A fourth round at the top (``flow/tcl/clock_leaves.tcl``, commit fedcef8,
top-route-27) works on the third round's routed database and extraction at
the typical and fast corners. On each leaf net with a register over
120 ps it moves the sinks beyond half the farthest one's distance to a new
``sg13g2_buf_16`` at their centroid, routes only the changed nets, and
stops if any register is still over 135 ps. It read the same 185.2 ps as
sign-off on the worst pin, split 10 leaf nets (50 pins over 120 ps), and
left the largest register clock slew at 122.1 ps on its own extraction.
Two nets over the antenna ratio after its route, one new leaf net and one
snapshot store net that the incremental route drew again (205 against
200), got three diodes. No router violation was left, and the round took
2,049 s on six threads. The final stage then read +0.49 ns of setup at slow
(+0.50 before). Hold at fast on the final extraction with ``func.sdc`` is
+0.011 ns, at ``u_merge.g_buffer[0].u_buffer.g_entry[4].stored[51]``, a
register that the round clocks later, then +0.013 ns at the snapshot
store SRAM's ``A_DIN[2]``, which signoff-top-33 read at +0.020 ns.

The final stage reads the round's database at the top and the third
round's at the engine, as before. The engine's final stage, run again with
the changed ``final.tcl`` in a scratch folder on engine-route-20's
third-round database, wrote ``final.odb``, ``final.def``, both netlists
and the three SPEFs equal to engine-route-20's, so the engine's layout and
sign-off stand.

signoff-top-33 was stopped after its lvs check, because top-route-27's
final stage and stream rewrote ``final.odb`` (17:58) and ``final.gds``
(18:16) under it; it wrote no record.

Top sign-off
------------

The top's sign-off on top-route-27 (signoff-top-34, ``--record -j 8`` on
cores 0 to 7 at commit fedcef8, with the project's scripts of
flat-timing-16 on cores 8 to 14 beside it) ended in SIGNOFF PASS with 30
checks, DRC and LVS on the filled GDS included, and renewed the top's rows
of ``runs/signoff.csv``. It took 13,286 s, which is
the routing check's own time: its strips of router DRC ran three times
longer than in release 1.0.1's run, with the project's scripts and the
hand-off beside it.

.. list-table:: signoff-top-34 against release 1.0.1's top (signoff-top-31)
   :header-rows: 1

   * - Figure
     - signoff-top-31
     - signoff-top-34
   * - setup, slow
     - +0.481 ns
     - +0.492 ns
   * - hold, fast
     - +0.051 ns
     - +0.011 ns
   * - largest register clock slew, typical
     - not read
     - 122 ps against 150
   * - largest load, slow
     - 285.8 fF against 300
     - 296.7 fF against 300 (``wire15035``)
   * - IR drop, ``VDD``
     - 9.56 mV
     - 9.53 mV (estimate)
   * - mutants
     - 27 of 30, 20 of 20
     - 29 of 30, 20 of 20

Flat over both levels (flat-timing-16) setup is +0.380 ns at slow and hold
+0.011 ns at fast, the clock reaches its sinks from 3.964 to 4.566 ns at
slow (skew 0.602 ns), and the top's outline, scan flush (22 chains, 47,208
flops, the longest 2,405) and rules report pass, with every density minimum
but TopMetal2's met (Activ 42.25%, Metal5 38.52%). ``make handoff`` wrote
the 34 views of both layouts (handoff-11).

What failed or was not checked
------------------------------

* The top's sign-off ran with ``--record``, so its record was written
  rather than compared, and no release run from an empty build holds the
  repaired RTL. No twin build was made, so the repeat record covers release
  1.0.1 only. top-route-27 went on from top-route-26's database in the
  flow's folder, from a checkout at fedcef8.
* The top's floorplan and scan check ran on the placed database
  (check-top-1), which the later rounds do not change; it was not run on
  the final database.
* The clock leaves round times hold only on its own estimate before it
  routes and repairs none. Flat hold at fast is +0.011 ns at a register
  that it clocks later (flat-timing-16), and the flat clock's skew rose to
  0.602 ns (0.420 ns on release 1.0.1's top).
* The top's timing with its fill was not measured.
* The engine-alone runs sample three landings and four stalls. The rest of
  each failing window was covered only by a sweep outside ``signoff``. The
  landing at 1,500 cycles is 210 cycles inside the old RTL's failing window
  on engine 2.
* No run can test ``start_denominators``' new wait for ``results_busy``,
  because the wait never binds. The beams unit starts a round only with
  ``words_ready``, which needs the denominators unit idle, and nothing but
  ``start_denominators`` can start that unit while the sequencer is in
  ``BEAMS``. A sweep outside ``signoff`` of 748 records-bench runs at two
  and at three lanes (every case on every engine, ``det_stall`` and
  ``det_slow``, ``NORM_START`` landings every 24 cycles) found no cycle in
  which it bound, and the same runs passed with the term removed. A mutant
  that removes it would survive.
* Nothing rejects a ``LANES`` value other than 2 or 3 at elaboration. With
  four lanes the engine compiles and every record word of that sweep was
  wrong, since the beams unit counts a round's beams in two bits.
* On the RTL before the mends, ``STATUS`` read idle after the norm pass for
  some landings (900, and 1,660 to 1,700 cycles) while the next ping was
  never processed, so only the records wait catches a hang there.
