vela-ABF release note, version 1.0
==================================

This note records release 1.0 of vela-ABF as its release runs left it: the
commits, what the release holds, the verdict of each level's ``--release``
run and what is still open. Both levels' layouts are signed off: each
level's ``--release`` run ended in SIGNOFF PASS. Two release runs from an
empty build, made since, passed at the engine and do not yet pass at the
top (below); with the project's own rules that ``signoff`` does not judge,
they are listed under what is open.

Release
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Version
     - 1.0
   * - Commit of the layouts' flow
     - 656dfbe (the top's third ECO round); the engine's as listed below
   * - Engine layout
     - engine-route-7
   * - Top layout
     - top-route-11
   * - Engine ``--release`` run
     - signoff-engine-12 at commit e867b5e: **SIGNOFF PASS**, 30 checks
       passed, the record's 17 figures matched
   * - Top ``--release`` run
     - signoff-top-15 at commit fe84bf6: **SIGNOFF PASS**, 31 checks passed,
       the record's 18 figures matched
   * - Hand-off views
     - handoff-4 at commit 656dfbe: 34 views, listed in ``handoff/manifest.csv``

What the release holds
----------------------

* RTL of both levels (``rtl/``), frozen but for the changes that quote their
  report paths in the README's status.
* The reference model and its cases (``model/``, ``tests/cases/``), and the
  bench, its mutant draws and coverage (``tb/``).
* Constraints of each level for the ``func`` and ``shift`` modes, and the
  flow's own repair constraints (``constraints/``).
* The flow's stages from synthesis to the third ECO round and the final
  stream (``flow/``), built by ``make``, and the project's own checks
  (``scripts/``).
* The sign-off configurations and the pending list (``signoff/``).
* The hand-off views, built by ``make handoff`` and identified by
  ``handoff/manifest.csv``; the small views are committed in ``handoff/``.
* The specification, interface, design review, integration notes and this
  note (``doc/``), and the run records (``runs/``).

How the release runs were made
------------------------------

The release runs were made on the layouts of the fourth closure pass, each
built in a clean worktree of the repository on six threads, with the build
cache of earlier runs where make found a stage's inputs unchanged by
content:

* The engine (engine-route-7) was built by the flow of commit badf8a3 up to
  its first ECO round, and its second round by the flow of 3db4822. Later
  flows ran those rounds again and wrote databases identical byte for byte;
  their stamps were otherwise rewritten by hand where a script changed only
  in steps that the engine does not take. Its GDS was streamed again with
  fixed dates by the flow of e867b5e.
* The top (top-route-11) was built from the placement of top-route-5 (flow
  of f40d39d): its tree stage, routing and first two ECO rounds by the flow
  of 3511e77, and its third round, final stage and stream by the flow of
  656dfbe.
* Each level's sign-off ran first with ``--record`` and its figures were
  committed to ``runs/signoff.csv``: the engine's from signoff-engine-10, the
  top's from signoff-top-14 on top-route-10, which differs from top-route-11
  only by the third round's repair of one load (one buffer). Each
  ``--release`` run then judged its layout against that record.
* The project's own checks ran on the same layouts: flat timing, clock tree,
  clock slew, outlines, scan flush, four-state and the covariance loop
  (flat-timing-9), and the rules report and ``make handoff`` (handoff-4).

Release run from an empty build
-------------------------------

A release run was made later from a clean clone of commit 72280a6 with
``build/`` an empty folder, on six flow threads (``runs/release_1_0.rst``):

* ``make all`` built both levels to GDS with the engine's views in 2.5 hours.
* ``make signoff SIGNOFF_FLAGS=--release`` gave the engine's verdict,
  signoff-engine-13: **SIGNOFF PASS**, 30 checks passed, the record's 17
  figures matched (setup +0.052 ns, hold +0.031 ns, skew 0.41 ns). The top's,
  signoff-top-16, was SIGNOFF FAIL: one net over the antenna ratio (300.5
  against 200 on Metal2, at a flop's scan input) and two loads over 300 fF,
  left by the top's third ECO round; every other check passed.
* The third round was corrected on the same build, where make redid the
  top's third round, final stage and stream, since only that round's script
  had changed: 6fba6d2 (a buffer beside a pin that no larger cell serves),
  aa09019 (the driver of each net that the antenna rounds load sized up),
  1fa82d9 (each driver over its load limit on the routed extraction sized up
  first), 6194487 (these changes within an incremental global route, and a
  stop on any net left without a wire). The first and third left a fault
  (two loads; one unrouted net), and their runs were stopped.
* On the last version (top-route-15) the flow's own count leaves one net
  over the antenna ratio (``hop_data[24]`` at the data input of
  ``u_link3.cfg_data[0]``, 574 against 200 on Metal2, rerouted by the round's
  last load repair), and every load meets its limit. Its ``--release`` run is
  signoff-top-19: SIGNOFF FAIL on the antenna check alone, 30 checks passed, the record's 18 figures matched: one net over the antenna ratio, hop_data[24] at 574 against 200 on Metal2.

The run's layouts differ from the signed-off ones: the engine's placement is
equal byte for byte, but the clock tree stage's mirroring is not repeatable
on equal inputs, so every later stage differs a little and the top's last
faults move. Release 1.0 therefore still rests on the layouts above.

Second release run from an empty build
--------------------------------------

A second release run was made from a clean clone with an empty build on the
flow of the fifth closure pass, which draws the clock trunk on Metal4 and
Metal5, balances the engine's tree on Metal4's figures and keeps the trunk
through the ECO rounds (``runs/release_run_2.rst``, ``runs/closure_pass_5.rst``).
The engine's third ECO round stopped or left faults four times and was
corrected each time on the same build, where make redid that round and
every stage after it, the whole top included. On the last version (commit
44093be):

* The engine's ``--release`` run, signoff-engine-17, ended in **SIGNOFF
  PASS**: 30 checks passed, the record's 17 figures matched (setup
  +0.055 ns, hold +0.039 ns).
* The top's, signoff-top-20, was SIGNOFF FAIL on setup (-0.160 ns at 4
  endpoints, the merge unit's read select) and on one load (300.8 fF against
  300), with three Via4 cut shorts on trunk nets; 27 checks passed, DRC,
  LVS and antennas among them.
* Flat over both levels (flat-timing-11) the core clock's skew is 0.410 ns
  and its sinks lie from 3.939 to 4.350 ns at slow; setup misses on the same
  path. The rules report passes all three rules at both levels, the trunk
  included, and the engine's own skew is 0.311 ns (skew-engine-2).

Release 1.0 therefore still rests on the layouts above.

Open at release
---------------

Nothing is open in ``signoff``'s checks on the release's layouts at either
level. Open are the release run from an empty build and the project's own
items:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - Engine clock skew
     - 0.41 ns inside the engine at slow against the plan's 0.4 ns; flat
       over both levels the core clock's skew is 0.518 ns against 0.8 ns and
       its sinks lie from 3.815 to 4.332 ns, within the window. The flow of
       closure pass 5 gives 0.311 ns (engine-route-11)
     - signoff-engine-12, flat-timing-9, skew-engine-2
   * - Trunk layers
     - the engine's trunk has 30.6 um of Metal2 and Metal3 beside its clock
       pin; the top's 30 trunk nets have 346.3 um in 52 wires, beside the
       clock ports at the north edge. The flow of closure pass 5 draws the trunk on Metal4 and Metal5
       only, and the second release run passes the rule at both levels, but
       its top has three Via4 cut shorts on trunk nets
     - rules report on engine-route-7 and top-route-11 (handoff-4);
       flat-timing-11, signoff-top-20
   * - Metal fill
     - none in either hand-off GDS; the engine's filled copy meets every
       minimum that the block owns (Activ 35.21%, with the fill of commit
       4d54010); the top's density is not measured
     - ``runs/metal_fill.rst``
   * - Release run from an empty build
     - both runs' engines pass (signoff-engine-13, signoff-engine-17). The
       first run's top fails on one net over the antenna ratio
       (``hop_data[24]`` at 574 against 200 on Metal2), the second's on
       setup (-0.160 ns on the merge unit's read select), one load
       (300.8 fF against 300) and three Via4 cut shorts on trunk nets
     - signoff-top-19, signoff-top-20
   * - Surviving mutants
     - two engine and three top mutants that no port can reach with two
       lanes, and three engine control mutants, each traced in the coverage
       record
     - signoff-engine-12, signoff-top-15
   * - Design review M1 (stale denominators)
     - a new echo suppressed by up to 38.3 dB for up to eight snapshots; the
       refresh every eight snapshots is the requirements'
     - ``make precision``

No item keeps the release's layouts from ``signoff``'s sign-off. What keeps
the block from a full sign-off from its own commit is the release run from
an empty build, whose top is not signed off; the other items are the
project's own rules.
