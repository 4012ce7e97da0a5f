Second release run from an empty build
======================================

The second release run was made from a clean clone of the repository at
commit 15650ef, the head of the fifth closure pass (the clock trunk drawn on
Metal4 and Metal5, the engine's tree balanced on Metal4's figures, the ECO
rounds keeping the trunk), with ``build/`` a link to an empty folder, on
2026-12-26 from 06:38 UTC. It ran ``make all`` on six flow threads pinned to
six cores, the engine's ``signoff run signoff/abf_engine.toml --release``
beside the top's flow once the engine's views were written, then the top's
``signoff run signoff/abf.toml --release`` beside ``make sim-checks
sta-checks``, and ``make handoff``.

The engine's third ECO round stopped or left faults four times, and was
corrected each time. Each correction changed ``flow/tcl/eco3.tcl`` alone; the
clone was brought to the new commit and make, on the same build, redid the
engine's third round and every stage after it, the whole top included, since
the engine's views changed. Every stage before it is the empty build's, and
its inputs are equal at every commit of the run. One more commit, 4d54010,
changed only the fill script and its record, which no flow stage reads, and
came in before the own checks ran.

.. list-table:: The engine's third round in this run
   :header-rows: 1

   * - Commit
     - Result
   * - 15650ef
     - not run: 32a6cb4 came in first, after eco3-test-1 stopped
   * - 32a6cb4
     - stopped in the first antenna round with ``RSZ-0074`` on ``net9516``,
       in the repair that followed the sizing in a second incremental route
   * - 2fb43ab
     - stopped on ``net9516`` again, with a whole global route ahead of that
       repair
   * - fde1ed4
     - stopped on ``net9516`` in the load round, the antenna rounds now
       sizing only
   * - 88a7cd7
     - ran to its end with the load round's stop logged. Its ``--release``
       run (signoff-engine-16) failed the parasitics check (6 clock nets of
       the ``clock_trunk`` rule open or partial, from the port-only take-up
       of extended wires) and setup by 0.00056 ns at one endpoint below a
       balance buffer that the round had sized for its antenna ratio; the top
       had reached detailed route when the run was stopped
   * - 44093be
     - every extended wire taken up again, clock-net gates left to diodes:
       0 antenna nets after the round's first route, so no antenna or load
       round ran; setup +0.06 ns and hold +0.04 ns on its extraction

The last attempt's layouts are engine-route-11 and top-route-17. After
``make all`` ended, the engine's ``--release`` run had been started by hand
on the engine's views (the run's script waited for the top's synthesis,
which its stamp kept, and so did not start it). The top's ``--release`` run
(signoff-top-20) then ran beside ``make sim-checks sta-checks``
(flat-timing-11), and ``make handoff`` (handoff-6) ran last. Logs were kept
outside the repository.

Stages
------

.. list-table:: Stage times (s), six flow threads
   :header-rows: 1

   * - Stage
     - Engine
     - Top
   * - synthesis
     - 72
     - 24
   * - floorplan and power grid
     - 15
     - 20
   * - placement
     - 154
     - 452
   * - clock tree
     - 173
     - 145
   * - global route
     - 71
     - 33
   * - trunk
     - 4
     - 18
   * - detailed route
     - 1,465
     - 633
   * - extraction of the routed database
     - 49
     - 36
   * - first ECO round
     - 1,754
     - 932
   * - second ECO round
     - 1,096
     - 732
   * - third ECO round (the last attempt)
     - 600
     - 1,339
   * - final stage and stream
     - 56
     - 50
   * - views
     - 89
     -

The engine's ``--release`` run took 43 minutes, the top's 34 minutes beside the
own checks.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - signoff-engine-17
     - **SIGNOFF PASS**, 30 checks passed, the record's 17 figures matched:
       setup +0.055 ns, hold +0.039 ns, 75.0 mW, IR 0.95 mV, clock-pin slew
       76 ps at typical
   * - signoff-top-20
     - SIGNOFF FAIL: setup -0.160 ns at 4 endpoints (slow, ``func``), one
       load at 300.8 fF against 300 (``wire14829``), three Via4 cut shorts
       on trunk nets (two on ``clock_port`` at y 3659.25 um by the north
       edge, one on ``clock_trunk_center_7``), and the record (excepted
       endpoints 3,652 against 3,762, and the setup slack). 27 checks
       passed, DRC, LVS, antennas and IR drop among them; hold +0.026 ns,
       368.1 mW
   * - flat-timing-11
     - flat timing fails on the same setup path (-0.160 ns, TNS -0.564 ns,
       slow ``func``); hold +0.026 ns (fast) and +0.081 ns (slow). The core
       clock reaches its 46,532 sinks from 3.939 to 4.350 ns at slow, a skew
       of 0.410 ns (0.206 ns at fast); clock slew, outlines, scan flush,
       four-state and the loop check pass. The rules report passes all three
       rules at both levels: the engine's 3 trunk nets and the top's 30 have
       no wire off Metal4 and Metal5. The engine's filled copy meets every
       minimum (Activ 35.20%)
   * - handoff-6
     - 34 views; 146 and 788 pins match the GDS; not published

The top's setup miss is the merge unit's read select, the path that
top-route-16 missed by 0.67 ns: ``u_merge.u_filing.engine[1]`` decodes
``pop`` for the buffer beside engine 0, whose 112 ``read_select`` registers
take it as their enable across the die, through a chain of fanout buffers
that the ECO rounds rebuild. On top-route-17 the third round left
``fanout14926`` (``sg13g2_buf_1``) driving 0.18 pF with 1.11 ns of slew,
read at -0.16 ns by the round's own extraction. The load over its limit is
``wire14829`` at 300.8 fF against 300, a buffer of the same rounds. The ECO
rounds time the nets that they rebuild on estimates, and this path missed by
0.16 to 0.70 ns in four of the pass's top layouts (top-route-16, eco3-test-2,
eco3-test-3, top-route-17) and met in three (eco3-test-4 to eco3-test-6). The
fix belongs where the path is, so that the select's fanout no longer crosses
the die in one cycle.

Each of the three Via4 cut shorts is a via that the trunk stage wrote twice,
since both legs of a net with two loads start at the driver's landing and
wrote the shared stretch. The trunk stage of commit 1694f7a writes such a
stretch once (trunk-top-3, on top-route-17's global route: 247 vias on the
trunk nets instead of 250, none twice); it has not been through routing and
``signoff``.

The engine's own skew on engine-route-11's final extraction at slow, read by
the project's clock tree script over its 9,623 register and 3 SRAM clock
pins (run skew-engine-2), is 0.311 ns, with an insertion of 2.258 ns.

Release 1.0 stays on the layouts of closure pass 4 and the views of
handoff-4. What keeps the block from a full sign-off from its own commit is
the top of a release run: its setup on the read select, one load, and the
trunk stage's three Via4 cut shorts, which no earlier run had shown since no
top with the trunk stage had been through ``signoff`` before.
