vela-ABF release note, version 1.0
==================================

This note records release 1.0 of vela-ABF: the commits, what the release
holds, the verdict of each level's ``--release`` run and what is still open.
The release rests on the third release run, made from a clean clone with an
empty build, in which both levels' ``--release`` runs ended in SIGNOFF PASS.

Release
-------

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

How the release run was made
----------------------------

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
----------------------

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
---------------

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
