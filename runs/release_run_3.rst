Third release run from an empty build
=====================================

The third release run was made from a clean clone of the repository with
``build/`` a link to an empty folder, on 2026-12-26 from 12:14 UTC, on six
flow threads pinned to six cores. It built the engine first (``make
engine-final engine-views``), then the top with ``make all`` beside the
engine's ``signoff run signoff/abf_engine.toml --release``, then the top's
``--record`` run beside ``make sim-checks sta-checks`` and ``make handoff``,
and last the top's ``--release`` run, which took 31 minutes. Both levels'
``--release`` runs ended in SIGNOFF PASS, so release 1.0 rests on this
run's layouts (engine-route-12 and top-route-19) and views (handoff-7).

The clone started at commit 1fe06b7, whose engine inputs equal those of
every later commit of the run: the engine's stages read ``rtl/common``,
``rtl/engine`` and the flow scripts, and no stage had reached the third ECO
round when the clone was brought to commit 19ec750 (12:38 UTC, with the
engine in detailed route). That commit brought the merge buffer's new read
select (3d2ffe7) and the third round's load check (19ec750), and make built
the whole top and the engine's third round and every later stage from them.
Commit bbd2553, pulled before the top's ``--release`` run, changed only the
top's crossing list, the record and documents; no flow stage reads them.

Changes since the second run
----------------------------

* The merge buffer rotates each byte's one-hot read select under a clock
  gate of its own, so the filing's ``pop`` reaches seven gate enables per
  buffer instead of 112 register enables across the die (commit 3d2ffe7).
  At global route, on placement estimates, the worst path from the filing to
  the select moved from +0.448 ns (top-route-17) to +1.360 ns.
* The third ECO round sizes up every driver above 95% of its load limit on
  its routed extraction. Its check had asked the report for violators
  without a count, and the report then names one pin only (commit 19ec750).
* The trunk stage writes a stretch that two legs of a net share once
  (commit 1694f7a, from the fifth closure pass).
* The inbound ring FIFO's read wrap bit joins the crossing list as a
  synchroniser (commit bbd2553): synthesis keeps either the Gray pointer's
  top bit or the equal binary wrap bit, and on the new netlist it kept the
  binary one, as it already did for the other three pointers.

Before the run, the top was built once on the second run's engine views
(top-route-18, in a worktree whose engine stages were held with ``make
-o``), and ``signoff`` passed its routing, antenna, parasitics, slack,
clocks, electrical and exceptions checks there (signoff-top-21, setup
+0.082 ns).

Stages
------

.. list-table:: Stage times (s), six flow threads
   :header-rows: 1

   * - Stage
     - Engine
     - Top
   * - synthesis
     - 77
     - 30
   * - floorplan and power grid
     - 14
     - 31
   * - placement
     - 176
     - 494
   * - clock tree
     - 170
     - 166
   * - global route
     - 62
     - 39
   * - trunk
     - 5
     - 16
   * - detailed route
     - 1,211
     - 808
   * - extraction of the routed database
     - 52
     - 39
   * - first ECO round
     - 1,450
     - 1,053
   * - second ECO round
     - 1,057
     - 758
   * - third ECO round
     - 1,459
     - 1,160
   * - final stage and stream
     - 56
     - 55
   * - views
     - 101
     -

The engine took 1 h 38 min and the top 1 h 17 min. The engine's ``--release``
run took 39 minutes beside the top's flow, the top's ``--record`` run 34
minutes beside the own checks (28 minutes) and ``make handoff`` (5 minutes).

The third rounds sized two drivers at the top (``wire14693`` at 300.4 fF and
``wire14692`` at 300.3 fF against 300) and one at the engine
(``u_covariance.read_data[11]`` at 295.3 fF), and left no net over the
antenna ratio. The top's second round ended at -0.42 ns by its own count, on
the reset bypass from ``rst_core_n`` to the sounding registers, which the
flow times with test mode free and sign-off's ``func`` mode holds off; the
third round's sizing brought it to +0.08 ns.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - signoff-engine-18
     - **SIGNOFF PASS**, 30 checks passed, the record's 17 figures matched:
       setup +0.040 ns, hold +0.037 ns, 74.9 mW, IR 0.95 mV, clock-pin slew
       76 ps at typical, clock skew 0.296 ns
   * - signoff-top-22
     - ``--record``: SIGNOFF FAIL on one check, crossings (the inbound ring
       FIFO's read wrap bit had no entry); 29 checks passed, DRC, LVS,
       antennas and IR drop among them; setup +0.079 ns, hold +0.031 ns,
       367.2 mW. Its 16 figures were written to ``runs/signoff.csv``
   * - signoff-top-23
     - **SIGNOFF PASS**, 31 checks passed, the record's 18 figures matched:
       setup +0.079 ns (slow), hold +0.031 ns (fast), 367.2 mW, IR 9.53 mV,
       clock-pin slew 55 ps at typical; mutants 27 of 30 and 20 of 20 in
       control logic
   * - flat-timing-12
     - flat timing passes with every driver annotated: setup +0.040 ns (slow,
       ``func``, inside the engine), hold +0.031 ns (fast) and +0.077 ns
       (slow). The core clock reaches its 46,532 sinks from 3.980 to
       4.350 ns at slow, a skew of 0.370 ns (0.214 ns at fast); clock slew,
       outlines, scan flush, four-state and the loop check pass. The rules
       report passes all three rules at both levels: the engine's 3 trunk
       nets and the top's 30 have no wire off Metal4 and Metal5. The
       engine's filled copy meets every minimum (Activ 35.20%)
   * - skew-engine-3
     - the engine's own skew at slow on engine-route-12's final extraction,
       by the project's clock tree script: 0.311 ns over 9,623 register and
       3 SRAM clock pins, insertion 2.260 ns
   * - handoff-7
     - 34 views; 146 and 788 pins match the GDS, no abstract shape on a
       reserved Metal5 track

Logs were kept outside the repository.

The layout pictures ``runs/top_layout.png`` and ``runs/engine_route.png``
were drawn from this run's final databases by ``scripts/layout_image.py``
(``openroad -no_init -python scripts/layout_image.py build/abf/final.odb
runs/top_layout.png --width 900``, and the same for the engine).
