vela-ABF release note, version 1.0.1
====================================

Release 1.0.1 brings the fill that the block owns into both GDS, guard
bands into the flow's repairs, decaps into the rows, a bench run that
asserts every reset between clock edges, unit proofs of surviving mutants
and a record that a build repeats. The RTL is that of 1.0. Its release run, from a clean clone of
commit 8d2ffd1 with an empty build (``runs/release_1_0_1.rst``), signed off
the engine; the top's ``--release`` run passed every check but the record,
which still held the top's figures of 1.0. Release 1.0, on its layouts
without fill, stays signed off at both levels.

Both releases carry four RTL faults that later commits mend: a ping-first
snapshot cut short opens the ping, ``STATUS.SNAP_ERRORS`` misses some framing
errors, ``NORM_START`` written while an engine processes a snapshot can leave
the engine busy until a core reset, and ``det_ready`` held low near the end of
a ping's records can deadlock an engine that is driven alone
(``runs/rtl_repairs.rst``). Later commits mend them, and both levels of the
mended RTL are laid out and signed off (signoff-engine-29, a ``--release``
run, and signoff-top-34, a ``--record`` run), but no release run from an
empty build has been made, so no release holds the mended RTL yet.

Release 1.0.1
-------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Version
     - 1.0.1
   * - Release commit
     - 8d2ffd1, the commit of the second release run's clone; later commits
       change no RTL, constraint or flow stage (see the README)
   * - Engine layout
     - engine-route-17, with its fill and decaps
   * - Top layout
     - top-route-23, with its fill, decaps and the engines'
   * - Engine ``--release`` run
     - signoff-engine-26: **SIGNOFF PASS**, 30 checks passed, the record's
       17 figures matched
   * - Top ``--release`` run
     - signoff-top-31: **SIGNOFF FAIL** on the record alone, 30 checks passed:
       ``setup_slack_ns`` 0.481 against 0.079 recorded and
       ``excepted_endpoints`` 3,772 against 3,710; the record was renewed on
       this layout afterwards (signoff-top-32)
   * - Project's own checks
     - flat-timing-14: flat timing, clock tree, clock slew, outlines, scan
       flush, four-state and covariance loop pass; the rules report passes its three rules, the fill's checks and the kit's density deck at both levels (Activ 41.33% and 41.79%, Metal5 35.37% and 37.86%; TopMetal2's minimum is the chip's)
   * - Timing with the fill
     - the engine keeps +0.152 ns of setup at slow with its fill grounded
       and +0.158 ns floating (estimate), hold +0.042 ns grounded (fill-timing-7,
       fill-timing-8); the top's was not measured
   * - Hand-off views
     - handoff-10 at commit 8d2ffd1; ``handoff/`` keeps release 1.0's small
       views until the top is signed off
   * - Repeat
     - the twin build of 8d2ffd1 gave equal files at every stage of both
       levels, both GDS included (*Repeat builds*)

Changes since 1.0
-----------------

* Fill in the hand-off GDS (commit 6e118f2). ``flow/gds.sh`` streams each
  level to ``final_unfilled.gds`` and adds the fill of ``flow/fill.py``
  (Activ, GatPoly, Metal1 to Metal5 and TopMetal1, Metal5 off the reserved
  tracks, nothing on TopMetal2) into ``final.gds``, which ``signoff`` and
  ``make handoff`` read. At the top the engines bring their own fill.
  The fill keeps 1.5 um off the nets under 0.8 ns of setup slack
  (commit acd5e3b).
* Guard bands in the repairs (commits 98cc83e and 42536ac): setup
  +0.10 ns, hold +0.05 ns, loads and slews at 90% of their limits, and 15%
  more wire capacitance at slow in the ECO rounds for the fill, set once in
  ``flow/tcl/repair.tcl``.
* Antenna margins in the third ECO round: a ``sg13g2_buf_16`` beside every
  small gate that an engine drives, and every gate within 15% of a limit
  sized or buffered to 1.6 times the gate area that it needs (42536ac); its
  load round's new buffers are ``sg13g2_buf_4`` (29dcc58).
* Decaps in the rows after each ECO route (42536ac).
* A check of the trunk's cuts before the stream (commit b19fe42).
* The placement and clock tree stages mirror cells in a session of their
  own, so that they repeat (f527a93).
* The rules report checks the fill against the reserved tracks and
  TopMetal2 and runs the kit's density deck on both levels (commits 981f442
  and bf863b3).
* The bench checks the ports 0.5 ns after each reset is asserted, and run
  ``reset_edge`` asserts each reset between two clock edges (commit 8ac5049).

How the release run was made
----------------------------

The second release run (``runs/release_1_0_1.rst``) started on 2026-12-27
at 11:12 UTC from a clean clone of 8d2ffd1 with ``build/`` an empty folder,
on six flow threads, and nothing was pulled during it:

* ``make engine-final engine-views`` built the engine in 1 h 51 min.
* ``make all`` built the top in 2 h 15 min beside the engine's ``signoff
  run signoff/abf_engine.toml --release`` (signoff-engine-26, SIGNOFF
  PASS).
* The top's ``signoff run signoff/abf.toml --release`` ran beside the rules
  report and the project's other scripts (flat-timing-14). The kernel
  stopped the top's run (signoff-top-28) and the rules report for want of
  memory during the top's DRC. A first repeat on the same build with 16 GB
  of swap (signoff-top-29) was stopped with the rules report beside it when
  the shell that had started them was restarted, since a second swap file
  had filled the disk. A second repeat on 14 cores (signoff-top-30) was
  stopped by the kernel again, since it ran its DRC, LVS, IR and routing
  checks at once. The third repeat had 28 GB of swap, eight cores and
  nothing beside it (signoff-top-31): it passed 30 checks and failed
  the record, in 4,426 s.
* ``make handoff`` (handoff-10) followed the second rules report.

A twin clone of the same commit was built beside it in another folder for
the repeat record (*Repeat builds*).

The first release run of 1.0.1, at commit bf863b3, signed off the engine
and failed at the top on one antenna net and the record; its faults were
fixed in 42536ac, 29dcc58 and acd5e3b (*Fixes after the first release run
of 1.0.1*).

Open at release 1.0.1
---------------------

The top's record is the one open ``signoff`` check. Open are:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - Top record
     - ``setup_slack_ns`` 0.481 against 0.079 and ``excepted_endpoints``
       3,772 against 3,710 in the release run; renewed afterwards, and no
       release run has been made at the renewed record's commit
     - signoff-top-31, signoff-top-32
   * - Top timing with its fill
     - not measured; the engine's was (+0.152 ns grounded at slow)
     - fill-timing-7
   * - Memory of the top's sign-off
     - over 38 GB at its peak; two runs were stopped by the kernel, and the
       verdict comes from the fourth run on the release build
     - signoff-top-28, signoff-top-30, signoff-top-31
   * - Surviving mutants
     - at a release the engine's reset synchronizer mutant survives; six
       survivors have unit proofs, four have reasons only
     - signoff-engine-26, signoff-top-31, proofs-1
   * - Integration notes
     - they now give the figures of the mended RTL's layouts; release
       1.0.1's own figures are in its run record
     - ``doc/integration.rst``, ``runs/release_1_0_1.rst``
   * - Design review M1 (stale denominators)
     - a new echo suppressed by up to 38.3 dB for up to eight snapshots; the
       refresh every eight snapshots is the requirements'
     - ``make precision``

Release 1.0
-----------

This note records release 1.0 of vela-ABF: the commits, what the release
holds, the verdict of each level's ``--release`` run and what is still open.
The release rests on the third release run, made from a clean clone with an
empty build, in which both levels' ``--release`` runs ended in SIGNOFF PASS.

Summary
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Version
     - 1.0
   * - Release commit
     - bbd2553 (the top's ``--release`` run); the layouts were built by the
       flow of 19ec750, and bbd2553 differs from it only in the top's
       crossing list, its record and documents
   * - Engine layout
     - engine-route-12
   * - Top layout
     - top-route-19
   * - Engine ``--release`` run
     - signoff-engine-18 at commit 19ec750: **SIGNOFF PASS**, 30 checks
       passed, the record's 17 figures matched
   * - Top ``--release`` run
     - signoff-top-23 at commit bbd2553: **SIGNOFF PASS**, 31 checks passed,
       the record's 18 figures matched
   * - Project's own checks
     - flat-timing-12: flat timing, clock tree, clock slew, outlines, scan
       flush, four-state, covariance loop and the rules report (all three
       rules) pass
   * - Hand-off views
     - handoff-7 at commit 19ec750: 34 views, listed in
       ``handoff/manifest.csv``

What the release holds
~~~~~~~~~~~~~~~~~~~~~~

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

How the release run was made
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release run (``runs/release_run_3.rst``) started on 2026-12-26 from a
clean clone with ``build/`` an empty folder, on six flow threads:

* ``make engine-final engine-views`` built the engine in 1 h 38 min. The
  clone was brought from commit 1fe06b7 to 19ec750 while the engine was in
  detailed route; the engine's inputs are equal at both commits apart from
  its third ECO round, which had not started.
* ``make all`` built the top in 1 h 17 min, beside the engine's
  ``signoff run signoff/abf_engine.toml --release`` (signoff-engine-18,
  SIGNOFF PASS).
* The top's ``signoff run signoff/abf.toml --record`` (signoff-top-22)
  passed every check but crossings, where the inbound ring FIFO's read wrap
  bit had no entry. The entry was added and the record committed (bbd2553).
* ``make sim-checks sta-checks`` (flat-timing-12) and ``make handoff``
  (handoff-7) ran beside it, and the top's ``--release`` run
  (signoff-top-23) ended in SIGNOFF PASS.

Earlier records of 1.0
~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 was first recorded on the layouts of the fourth closure pass
(engine-route-7 and top-route-11), built stage by stage in worktrees with
the build cache of earlier runs, and signed off by signoff-engine-12 and
signoff-top-15 with the views of handoff-4. Two release runs from an empty
build followed, and each passed at the engine and failed at the top:

.. list-table::
   :header-rows: 1

   * - Run
     - Top's failures
     - Record
   * - First (commit 6194487)
     - one net over the antenna ratio (``hop_data[24]`` at 574 against 200
       on Metal2), signoff-top-19
     - ``runs/release_1_0.rst``
   * - Second (commit 44093be)
     - setup -0.160 ns on the merge unit's read select, one load at
       300.8 fF against 300, three Via4 cut shorts on trunk nets,
       signoff-top-20
     - ``runs/release_run_2.rst``

The third run differs from the second by the merge buffer's read select
under clock gates, the third ECO round's load check with a margin, and the
trunk stage's shared stretches written once.

Open at release
~~~~~~~~~~~~~~~

Nothing is open in ``signoff``'s checks at either level. Open are the
project's own items:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - Metal fill
     - none in either hand-off GDS; the engine's filled copy meets every
       minimum that the block owns (Activ 35.20%); the top's density is not
       measured
     - flat-timing-12, ``runs/metal_fill.rst``
   * - Surviving mutants
     - three engine mutants over all modules and five in control logic, and
       three top mutants, each traced in the coverage record; those that no
       port can reach with two lanes have no better test
     - signoff-engine-18, signoff-top-23
   * - Repeatability
     - layouts differ from build to build (the clock tree stage's
       mirroring), so each empty build brings its own last faults
     - ``runs/release_1_0.rst``
   * - Design review M1 (stale denominators)
     - a new echo suppressed by up to 38.3 dB for up to eight snapshots; the
       refresh every eight snapshots is the requirements'
     - ``make precision``

No item keeps the release from a full sign-off: both levels pass their
``--release`` runs from an empty build at the release commit.
