Release runs of 1.0.1
=====================

Release 1.0.1 had two release runs, each from a clean clone of one commit
with ``build/`` a link to an empty folder, six flow threads and nothing pulled
during the run. The first, at commit bf863b3, failed at the top; the flow's
fixes of its faults went into later commits (*Fixes after the first release
run of 1.0.1*). The second, at commit 8d2ffd1, is the release run of 1.0.1:
it signed off the engine, and the top's ``--release`` run failed on its
record alone, which still held the top's figures of 1.0.

Second release run, commit 8d2ffd1
----------------------------------

The run started on 2026-12-27 at 11:12 UTC on cores 0 to 5. It built the
engine (``make engine-final engine-views``), then the top with ``make all``
beside the engine's ``signoff run signoff/abf_engine.toml --release`` on
cores 12 to 14, then the top's ``--release`` run beside the rules report and
``make sim-checks flat-timing clock-tree clock-slew outline``, and last
``make handoff``. Its twin, a second clone of 8d2ffd1 in another folder,
built both levels on cores 6 to 11 from 20 seconds later (*Repeat builds*).

Changes since the first run
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The placement and clock tree stages mirror cells in a session of their
  own (f527a93).
* The three ECO rounds read the slow corner with 15% more wire capacitance
  than the extraction gives, a band for the fill (42536ac).
* Before it routes, the third round puts a ``sg13g2_buf_16`` beside every
  gate with less gate area that an engine's output drives, and sizes or
  buffers every gate within 15% of an antenna limit to 1.6 times the gate
  area that it needs; the antenna rounds use the same margin (42536ac).
* The ECO rounds put decaps in the rows after each route (42536ac).
* The third round's new buffers of its load repair are ``sg13g2_buf_4``
  (29dcc58).
* The GDS step keeps the fill 1.5 um from every net under 0.8 ns of setup
  slack at slow, and 0.5 um beyond them on the adjacent layers; Metal5 keeps
  no extra margin (acd5e3b).
* ``signoff``'s record holds the engine's figures of the banded layout
  (af864b3); the top's record is that of the first run's layout.

Stages
~~~~~~

.. list-table:: Stage times (s), six flow threads
   :header-rows: 1

   * - Stage
     - Engine
     - Top
   * - synthesis
     - about 105
     - 28
   * - floorplan and power grid
     - 23
     - 28
   * - placement
     - 244
     - 623
   * - clock tree
     - 258
     - 212
   * - global route and trunk
     - 106
     - 49
   * - detailed route
     - 1,723
     - 979
   * - extraction of the routed database
     - 63
     - 49
   * - first, second and third ECO rounds
     - 1,639, 899 and 939
     - 2,460, 1,616 and 1,429
   * - final stage
     - 110
     - 62
   * - stream, keep-out and fill
     - about 310 (fill 260)
     - about 490 (fill 417)
   * - timing views (three sessions)
     - 131
     -

The engine took 1 h 51 min and the top 2 h 15 min, each beside the twin's
same stage. The top's stages shared the machine with the engine's
``--release`` run and the engine's fill measurement below.

The ECO rounds at the top: the second round ended with one antenna net
left, ``u_link1.engine_det_data[9]``, after jumpers in its fourth antenna
round. The third round's first route left one net over the ratio, the input
of ``fanout12303`` at 1.04 times the limit, and its second one, the input of
``fanout12446`` at 2.35 times; the round sized each to ``sg13g2_buf_16``,
and its load round's route left none::

   eco3: round 1 (1 antenna nets) took up the wires of 0 nets
   eco3: round 2 (1 antenna nets) took up the wires of 0 nets
   eco3: round 3 (loads) took up the wires of 0 nets
   eco3: 0 antenna nets left

The final stage read setup +0.27 ns at the engine and +0.48 ns at the top at
slow, on the extraction without the band.

The fill's effect on the engine's timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release engine was timed with its fill the same way as the engines
before it (``flow/fill_timing.py`` and ``flow/fill_float.py`` on the
twin's engine, whose every file equals the release run's; runs
fill-timing-7 and fill-timing-8, three threads, 590 s and 806 s). The
extraction without fill repeats the final stage's line for line.

.. list-table:: The engine's timing at slow with its fill, before and after the band and the keep-out
   :header-rows: 1

   * - Figure
     - First run: without fill
     - First run: grounded fill (fill-timing-3)
     - First run: floating fill (fill-timing-4)
     - Second run: without fill
     - Second run: grounded fill (fill-timing-7)
     - Second run: floating fill (fill-timing-8)
   * - Setup WNS (ns)
     - +0.103
     - -0.547
     - -0.438
     - +0.271
     - +0.152
     - +0.158
   * - Setup TNS (ns)
     - 0
     - -33.21
     - -18.79
     - 0
     - 0
     - 0
   * - Hold WNS at fast (ns)
     - +0.051
     - +0.046
     - +0.046
     - +0.050
     - +0.042
     - +0.044
   * - Largest load against its limit
     - 88.2%
     - 103.3%
     -
     - 79.9%
     - 88.1%
     - 85.8%

The floating figures are estimates from a plate model of the fill, scaled
against the extractor's grounded figures; grounded fill is the upper bound.
The fill adds 11.5% to the signal nets' nominal wire capacitance (619.6 to
691.0 pF grounded, 679.4 pF floating). The worst path with fill is the
worst without it, ``g_lane[0].u_lane.m0_low[34]``, which loses 0.119 ns.
The largest loss, 0.89 ns at the capture gate's clock gate, leaves it
+0.377 ns. No pin is over its load or slew limit with the fill, and the core
clock's skew at slow moves from 0.315 to 0.322 ns. The keep-out took the fill
off 14,108 nets near 88,667 wire shapes.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Figures
   * - signoff-engine-26 (``--release``)
     - **SIGNOFF PASS**, 30 checks, the record's 17 figures matched
     - setup +0.271 ns (slow), hold +0.050 ns (fast), 75.16 mW, IR 1.24 mV,
       clock skew 0.300 ns, clock-pin slew 72 ps, mutants 27 of 30 and 15 of
       20; DRC 0 (2,949 s) and LVS pass on the filled GDS with decaps;
       5,567 s to its IR check and 6,041 s to its mutants, beside the top's
       flow
   * - signoff-top-31 (``--release``)
     - **SIGNOFF FAIL** on the record alone; 30 checks passed
     - setup +0.481 ns (slow), hold +0.051 ns (fast), 368.8 mW with each
       engine at its own run's power (estimate), IR 9.56 mV, clock-pin slew
       62 ps, port skew 0.172 ns, mutants 27 of 30 and 20 of 20, coverage
       98.8% and 97.6%; antenna 0 nets; DRC 0 (3,268 s) and LVS (2,430 s)
       pass on the filled GDS with decaps; routing 4,426 s. The record failed
       on ``setup_slack_ns`` 0.48066 against 0.079065 (within 0.174) and
       ``excepted_endpoints`` 3,772 against 3,710
   * - flat-timing-14 (project's scripts)
     - all pass
     - flat setup +0.271 ns (slow, inside the engine), hold +0.050 ns (fast)
       and +0.147 ns (slow); core clock 3.973 to 4.393 ns at slow, skew
       0.420 ns; clock-pin slew within the Liberty limits; outlines, scan
       flush (4 and 22 chains), four-state and covariance loop pass; the
       rules report passes its three rules, the Metal5 fill (236,977 and
       998,776 boxes clear of the reserved tracks) and TopMetal2 at both
       levels, and the engine's density (Activ 41.33%, Metal5 35.37%) and the top's (Activ 41.79%, Metal5 37.86%)
   * - handoff-9
     - 34 views, the top's rules report cut short
     - written by the release script after the killed rules report; the engine's 146 and the top's 788 pins match the GDS, no abstract shape on a reserved track; replaced by handoff-10, which copied the two complete rules reports and wrote the manifest again

Worst paths before and after
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst paths of each level in the two release runs of 1.0.1, as
``signoff``'s slack and electrical checks give them:

.. list-table::
   :header-rows: 1

   * - Check
     - First run (signoff-engine-22, signoff-top-25)
     - Second run (signoff-engine-26, signoff-top-31)
   * - Engine setup, slow
     - +0.103 ns, ``u_scaler.shifted3[2]`` to ``u_scaler.y_a_real[13]``
     - +0.271 ns, ``g_lane[0].u_lane.x_real0[6]`` to
       ``g_lane[0].u_lane.m0_low[34]``
   * - Engine hold, fast
     - +0.051 ns, ``u_detect.u_cross.operand_snapshot[11]`` to
       ``u_detect.u_tracker.snapshot[4]`` (scan data input)
     - +0.050 ns, ``g_lane[0].u_lane.m0_low[6]`` to
       ``u_gain_bank.bank_b[0][223]`` (scan data input)
   * - Top setup, slow
     - +0.147 ns, ``u_merge.u_quotient.g_divider[0].u_stage.second_select[0]``
       to ``out_rem[5]`` of the same stage
     - +0.481 ns, the same path
   * - Top hold, fast
     - +0.043 ns, ``u_link0.det_data[29]`` to
       ``u_merge.g_buffer[0].u_buffer.g_entry[0].stored[29]``
     - +0.051 ns, ``u_merge.u_quotient.g_divider[2].u_stage.out_rem[6]`` to
       ``out_rem[5]`` of the same stage (scan data input)
   * - Largest load against its limit, slow
     - engine 46.1 fF against 64 (SRAM output); top ``fanout14854`` 280.7 fF
       against 300
     - engine 51.2 fF against 64 (SRAM output); top ``wire14977`` 285.8 fF
       against 300

The capacitance band raised the engine's setup slack without fill from
+0.103 to +0.271 ns and the top's from +0.147 to +0.481 ns; hold stayed at
the +0.05 ns band. The largest top load moved from 93.6% to 95.3% of its
limit, above the 90% band, which the third round holds on its own
extraction before its last routes.

The memory of the top's sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release script ran the top's ``--release`` run on cores 0 to 6 beside
the rules report, as in the first run. At 15:51 the kernel ran out of
memory during the sign-off's DRC and LVS and stopped first the kit's
density deck of the rules report (3.6 GB, marked to be stopped first) and
a minute later the ``signoff`` process
itself (23.5 GB), while two of its DRC processes held about 10 GB each
(signoff-top-28). The machine has 47 GB and had no swap. Its DRC processes
kept running after their parent had gone and were stopped by hand. The
release script then ran ``make handoff`` on the cut rules report
(handoff-9), which is why ``make handoff`` now requires a report that ends
in PASS (c267cac).

16 GB of swap were added and the top's sign-off started again on the same
build, with the rules report beside it (signoff-top-29). By its DRC it had
put 14 GB into swap. A second swap file, meant to widen that margin, filled
the disk, the shell that runs this project's commands failed, and its
restart stopped both runs. The disk was cleared of old scratch folders and
the sign-off started once more on 14 cores, with only the engine's part of
the rules report beside it for its first 11 minutes (signoff-top-30). With
14 cores it ran its DRC, LVS, IR and routing checks at once, and the kernel
stopped it at 17:04: two DRC processes held 13.8 and 9.2 GB, Magic 4.2 GB
and two OpenROAD sessions about 4 GB each, beside the ``signoff`` process
and 16 GB of swap. The fourth run had 28 GB of swap, eight cores
(``-j 8``) and nothing beside it (signoff-top-31). It passed 30 checks and failed the record, in 4,426 s, with 24.5 GB in swap at its peak. The build
itself was not touched: every stage's file is the one that the release run
wrote, and its twin's equal.

What failed or was not checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* **The top failed ``signoff``'s record check** (signoff-top-31):
  ``setup_slack_ns`` read 0.48066 against the 0.079065 of 1.0's layout
  (within 0.174) and ``excepted_endpoints`` 3,772 against 3,710. The band
  raised the top's setup slack, and the top's record could not be renewed
  before this run, since no layout with the band had reached the top's
  sign-off. The engine's record had been renewed on the trial build of
  42536ac (signoff-engine-24), whose engine this run gave again. The top's
  record was renewed on this layout afterwards with ``signoff --record
  --only slack,exceptions`` (signoff-top-32). The release is therefore not
  signed off at the top on its first build. Two empty builds of 8d2ffd1 gave
  equal files, so a release run at the renewed record's commit should give
  this layout again; that run was not made.
* The top's ``--release`` verdict comes from the fourth sign-off run on the
  release run's build, for the memory faults above. The first three stopped
  without a verdict, after 22, 25 and 25 checks had passed.
* The top's timing with its fill was not measured. The engine's was, on the
  twin's engine, whose files equal the release run's.
* ``doc/integration.rst`` keeps 1.0's figures for clocks, port budgets and
  pins; only its fill, density, antenna and known-limit sections hold
  1.0.1's.
* The rules report's new verdict line (c267cac) came after the release
  commit, so the release run's reports have none, and ``make handoff`` at
  8d2ffd1 does not check them; handoff-10 was made after a complete rules
  report.
* The project's CI was not run during the release run. It had passed on
  8d2ffd1, the release commit, in a clean checkout with an empty HOME
  (1,326 s).

First release run, commit bf863b3
----------------------------------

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
~~~~~~~~~~~~~~~~~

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
~~~~~~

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
~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
