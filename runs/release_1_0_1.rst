Release run of 1.0.1
====================

The release run of 1.0.1 was made from a clean clone of commit bf863b3 with
``build/`` a link to an empty folder, on 2026-12-27 from 00:12 UTC, on six
flow threads pinned to cores 0 to 5. Nothing was pulled during the run. It
built the engine (``make engine-final engine-views``), then the top with
``make all`` beside the engine's ``signoff run signoff/abf_engine.toml
--release``, then the top's ``--release`` run beside the rules report,
``make sim-checks`` with the flat timing, clock and outline checks, and last
``make handoff``. Its twin, a second clone of the same commit built in
another folder on cores 6 to 11, is compared with it in *Repeat builds*.

A first start at commit 8ac5049 was stopped in synthesis after 2 minutes,
when the rules report's fill checks were added (981f442), so that the run
holds every script of the release.

Changes since 1.0
-----------------

* Each level's GDS is streamed to ``final_unfilled.gds`` and filled into
  ``final.gds`` by ``flow/fill.py`` (6e118f2). ``signoff`` reads the filled
  GDS, and at the top the engines bring their own fill.
* The repairs keep guard bands: setup +0.10 ns and hold +0.05 ns in the
  clock tree stage and the three ECO rounds, loads and slews at 90% of their
  limits, and the third round sizes every driver above 90% of its load limit
  (98cc83e).
* The final stage stops on a trunk cut written twice or closer than its
  layer's spacing to another net's cut (b19fe42).
* The bench checks every reset between clock edges (8ac5049).
* The rules report checks the level's Metal5 fill against the reserved
  tracks and TopMetal2, and runs the kit's density deck on both levels
  (981f442, bf863b3).

Before the run, the guard bands were tried on the third release run's
routed top (run band-trial-1, in a worktree with four threads): the first
and second ECO rounds ran to their end, and the third round's setup repair
read +0.12 ns for setup and +0.05 ns for hold on its own estimates before
the trial was stopped to free its cores. On the third release run's filled
engine, ``signoff``'s DRC and LVS passed (signoff-engine-21).

Stages
------

.. list-table:: Stage times (s), six flow threads
   :header-rows: 1

   * - Stage
     - Engine
     - Top
   * - synthesis
     - 100
     - 28
   * - floorplan and power grid
     - 24
     - 24
   * - placement
     - 211
     - 484
   * - clock tree
     - 220
     - 178
   * - global route and trunk
     - 80
     - 54
   * - detailed route
     - 1,356
     - 723
   * - extraction of the routed database
     - 49
     - 40
   * - first, second and third ECO rounds
     - 1,502, 766 and 680
     - 1,194, 1,109 and 2,334
   * - final stage
     - 81
     - 64
   * - stream and fill
     - about 240
     - about 540 (fill 434)
   * - timing views (three sessions)
     - 100
     -

The engine was built in 1 h 30 min. The top's stages shared the machine
with the engine's ``--release`` run, the twin build and two measurements,
so its times are longer than on a quiet machine. The top's third ECO round
needed all five of its rounds (see below).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Figures
   * - signoff-engine-22 (``--release``)
     - **SIGNOFF PASS**, 30 checks, the record's 17 figures matched
     - setup +0.103 ns (slow), hold +0.051 ns (fast), 74.95 mW, IR 0.95 mV,
       clock skew 0.292 ns, clock-pin slew 76 ps, mutants 27 of 30 and 15 of
       20; DRC 0 and LVS pass on the filled GDS (4,475 s and beside it)
   * - signoff-top-25 (``--release``)
     - **SIGNOFF FAIL**: antenna and record; 29 checks passed
     - setup +0.147 ns (slow), hold +0.043 ns (fast), 367.2 mW with each
       engine at its own run's power (estimate), IR 9.53 mV, clock-pin slew
       70 ps, mutants 28 of 30 and 20 of 20; DRC 0 (2,996 s) and LVS pass on
       the filled GDS
   * - flat-timing-13 (project's scripts)
     - all pass but the top's Activ density
     - flat setup +0.103 ns (slow, inside the engine), hold +0.043 ns (fast);
       core clock 3.975 to 4.359 ns at slow, skew 0.385 ns; clock-pin slew
       within the Liberty limits; outlines, scan flush (4 and 22 chains),
       four-state and covariance loop pass; the rules report passes its three
       rules, the Metal5 fill (242,531 and 994,598 boxes clear of the reserved
       tracks) and TopMetal2 at both levels, and the engine's density, and
       fails the top's Activ at 33.23%
   * - handoff-8
     - 34 views
     - the engine's 146 and the top's 788 pins match the GDS, no abstract
       shape on a reserved track

The record's failing figure, ``excepted_endpoints``, counts the endpoints
that the top's exceptions reach: 3,710 here, 3,730 in the record of the third
release run. The layout changed with the bands, and the record was renewed
with ``--record --only exceptions`` on this layout after the run
(signoff-top-26).

Worst paths before and after
----------------------------

The worst paths of each level in the release runs of 1.0 and 1.0.1, as
``signoff``'s slack check gives them:

.. list-table::
   :header-rows: 1

   * - Check
     - Release run of 1.0 (signoff-engine-18, signoff-top-23)
     - Release run of 1.0.1 (signoff-engine-22, signoff-top-25)
   * - Engine setup, slow
     - +0.040 ns, ``u_scaler.reciprocal0[4]`` to ``u_scaler.low1[31]``
     - +0.103 ns, ``u_scaler.shifted3[2]`` to ``u_scaler.y_a_real[13]``
   * - Engine hold, fast
     - +0.037 ns, ``u_covariance.port_write_data[47]`` to the covariance
       SRAM's ``A_DIN[47]``
     - +0.051 ns, ``u_detect.u_cross.operand_snapshot[11]`` to
       ``u_detect.u_tracker.snapshot[4]`` (scan data input)
   * - Top setup, slow
     - +0.079 ns, ``u_merge.u_filing.factor[7]`` to
       ``u_merge.u_filing.sum_row[11]``
     - +0.147 ns, ``u_merge.u_quotient.g_divider[0].u_stage.second_select[0]``
       to ``out_rem[5]`` of the same stage
   * - Top hold, fast
     - +0.031 ns, ``u_snap_store.sram_write_data[24]`` to the snapshot SRAM's
       ``A_DIN[24]``
     - +0.043 ns, ``u_link0.det_data[29]`` to
       ``u_merge.g_buffer[0].u_buffer.g_entry[0].stored[29]``
   * - Largest load against its limit, slow
     - engine 46.1 fF against 64 (SRAM output); top ``wire14681`` 292.8 fF
       against 300
     - engine 46.1 fF against 64; top ``fanout14854`` 280.7 fF against 300

The bands met their targets on the routed layouts: the flow's final stage
read +0.10 ns at the engine, and ``signoff`` +0.103 and +0.147 ns for setup
and +0.051 and +0.043 ns for hold. The largest top load went from 97.6% to
93.6% of its limit, above the 90% band, which the third round holds on its
own extraction before its last reroutes.

The fill
--------

Both GDS carry their fill, and ``signoff``'s DRC and LVS ran on the filled
GDS. The fill's effect on the release engine's timing was measured the same
way as on the engine of 1.0 (``make fill-timing`` and ``make fill-float`` on
engine-route-13, runs fill-timing-3 and fill-timing-4, two threads):

.. list-table:: The engine's timing at slow with its fill
   :header-rows: 1

   * - Figure
     - 1.0 without fill
     - 1.0 grounded fill (fill-timing-1)
     - 1.0 floating fill (fill-timing-2)
     - 1.0.1 without fill
     - 1.0.1 grounded fill (fill-timing-3)
     - 1.0.1 floating fill (fill-timing-4)
   * - Setup WNS (ns)
     - +0.040
     - -0.542
     - -0.433
     - +0.103
     - -0.547
     - -0.438
   * - Setup TNS (ns)
     - 0
     - -41.14
     - -24.94
     - 0
     - -33.21
     - -18.79
   * - Hold WNS at fast (ns)
     - +0.037
     - +0.042
     - +0.043
     - +0.051
     - +0.046
     - +0.046

The guard bands raised the engine's setup slack without fill from +0.040 to
+0.103 ns and cut the grounded fill's TNS by a fifth, but the worst path with
fill is no better: the fill's loss of up to 0.65 ns on weak cells driving
long wires is far beyond the 0.10 ns band. One load, ``_147748_/Y``, stands at
88.2% of its limit without fill, under the 90% band, and at 103.3% with the
grounded fill.

What failed or was not checked
------------------------------

* **The top failed ``signoff``'s antenna check on one net**
  (signoff-top-25): ``u_link0.engine_det_data[30]`` reaches a ratio of 247.71
  against 200 on Metal2 at the D pin of ``u_link0.det_data[30]``
  (``sg13g2_sdfrbpq_1``). The third ECO round needed all five of its rounds
  and ended with this net over the ratio::

     eco3: round 1 (2 antenna nets) took up the wires of 2 nets
     eco3: round 2 (1 antenna nets) took up the wires of 0 nets
     eco3: round 3 (1 antenna nets) took up the wires of 0 nets
     eco3: round 4 (loads) took up the wires of 0 nets
     eco3: round 5 (1 antenna nets) took up the wires of 0 nets
     eco3: 1 antenna nets left

  Each round buffered the one link input over the ratio (``u_link2.det_data[22]``
  at 2.29 times the limit, ``u_link0.det_data[29]`` at 1.21,
  ``u_link0.det_data[20]`` at 2.27), and each round's detailed route drew
  again the 2,221 wires with extended points that every round takes up, so
  another engine output's net to its link register came out over the ratio.
  Every net of the run's violations runs from an engine's output pin, where
  the engine's abstract gives the router no diode and the round no cell to
  size, to a link register's D pin. In the third release run the same round
  met two such nets in its first round and none after it. The fix is left
  for the next release: buffer or diode every link register input that an
  engine output drives before the antenna rounds, or let the last round route
  only its own nets. It was not written or tried in this run.
* **The release is therefore not signed off on its first build** at the top.
  The engine's ``--release`` run passed (signoff-engine-22), and every other
  check of the top passed but the record, where ``excepted_endpoints`` read 3,710 against the 3,730 recorded in ``runs/signoff.csv``.
* The fill's effect on timing exceeds the setup band (see above).
* The top's Activ density misses the kit's minimum: 33.23% against 35% (AFil.g, flat-timing-13), while every metal layer meets its minimum at both levels and the engine meets Activ at 35.20%.
* The twin build differs from the release run from the engine's placement on
  (*Repeat builds*).
* The project's CI was run on commit 593cde0 in a clean clone with an empty
  HOME while the release ran. Its lock, engine function, engine placement and
  both early checks passed; its top function check and covariance loop check
  were stopped by hand to free cores for the release, and their content ran
  in the release run instead (signoff-top-25's bench, mutants and coverage,
  and ``make loop-check`` in flat-timing-13).
