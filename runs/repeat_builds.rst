Repeat builds
=============

Two empty builds of commit bf863b3 were made on the same machine at six flow
threads, each from a clean clone in a folder of its own: the release run of
1.0.1 (``rel4``, engine-route-13 and top-route-20) and its twin (``rel4b``,
engine-route-14 and top-route-21), started 24 minutes apart and run side by
side on cores 0 to 5 and 6 to 11. ``scripts/compare_builds.py`` compares the
two build folders stage by stage, in the order that the flow writes them, and
names the first database that differs at each level:

.. code-block:: console

   $ $PYTHON_EXE scripts/compare_builds.py BUILD_A BUILD_B

Result
------

.. list-table:: Twin builds of bf863b3 (``scripts/compare_builds.py``, exit 1)
   :header-rows: 1

   * - Level
     - Equal
     - First difference
     - GDS SHA-256, release run
     - GDS SHA-256, twin
   * - ``abf_engine``
     - netlist (source attributes left out), floorplan, power grid, LEF
       abstract
     - ``place.odb``
     - ``071fc763782d89b0...``
     - ``d87059fd89875da7...``
   * - ``abf``
     - netlist (source attributes left out), floorplan, power grid
     - ``place.odb``
     - ``d462742da5b89bcc...``
     - ``cda923c3d9810432...``

Every database after the first difference differs too, at both levels, and
so do the engine's three timing views; the engine's LEF abstract is equal.
The top's placement differs because it reads the engine's timing views: its
first repair put 5,486 buffers in the release run and 5,484 in the twin.

The synthesis netlists differ only in the source paths that Yosys writes into
its attributes (the clone's folder); the floorplan stage reads the netlist
without them, and its database and the power grid's are equal byte for byte.
The first database that differs is the engine's placement. Every step of the
placement stage printed the same figures in both builds up to its last one,
``optimize_mirroring``:

::

   rel4   [INFO DPL-0020] Mirrored 37385 instances
          [INFO DPL-0022] HPWL after           3489066.0 u
   rel4b  [INFO DPL-0020] Mirrored 37386 instances
          [INFO DPL-0022] HPWL after           3489069.4 u

Three cells near the engine's detection outputs (``det_data[7]``'s register,
``output9510`` and ``fanout15409``) stand at the same places in both, flipped
the other way. Every later stage starts from a different placement, so the
GDS of both levels differ. The release run of 1.0 had met the same fault in
the clock tree stage (39,483 cells mirrored against 39,484, *Release run of
1.0 from an empty build*).

Cause
-----

``optimize_mirroring`` keeps the nets' boxes in a map keyed by the nets'
addresses in memory, and settles flips of equal gain in that order. Within
the placement stage, the order of the objects in memory follows the stage's
own repairs, and it is not the same from session to session. On a database
read from disk the result repeats: the engine's legal placement of this
commit, written just before the mirroring (rerun of the placement stage, the
same 37,385 cells as ``rel4``), was mirrored six times in six sessions that
read it, and each mirrored 37,386 cells with the same orientation for every
cell. The cause in the tool's code was read from its source, not traced in a
debugger.

Fix
---

Commit f527a93 moves the mirroring of the placement and clock tree
stages into a session of its own (``flow/tcl/mirror.tcl``), which reads the
stage's legal placement from disk, mirrors it and writes the stage's
database. The stages before it are unchanged, and their databases repeat.

Run repeat-stages-1 checked the fix on the engine. From the power grid of
the release run (``pdn.odb`` of ``rel4``), the placement and clock tree
stages of commit f527a93 ran twice, in two folders, at six threads on the
same three cores, each mirroring in its own session. Both pairs of databases
are equal:

.. list-table::
   :header-rows: 1

   * - Database
     - First folder
     - Second folder
     - Cells mirrored
   * - ``place.odb``
     - f298b69e29348110
     - f298b69e29348110
     - 37,386 in both
   * - ``cts.odb``
     - 2a00d0c8b3cc273c
     - 2a00d0c8b3cc273c
     - 39,347 in both

The placement equals the twin's (``rel4b``), whose in-session mirroring
happened to give the same flips.

The fix changes the layouts, so it is not part of release 1.0.1, whose
layouts were built by bf863b3. Two empty builds at the fix's commit, compared
the same way, are left for the next release run.

Twin builds of 42536ac
----------------------

Two clean clones of commit 42536ac, which carries the mirroring fix, were
built from empty build folders at six threads: the trial build (``rel5``,
cores 0 to 5, engine-route-15) and its twin (``rel5b``, cores 6 to 11,
started 87 minutes later, engine-route-16). ``scripts/compare_builds.py``
compared the engine's every stage, from the synthesized netlist to the
filled GDS and the three timing views, and found them all equal. The script
now leaves the date in each SPEF's header out of the digest, since the first
comparison flagged ``route.spef`` on that line alone.

.. list-table:: The engine's last stages in both builds
   :header-rows: 1

   * - File
     - Digest in both
   * - ``eco3.odb``
     - e77c9de87509f2e3
   * - ``final_slow.spef``
     - 3b23cdb3bea2c3a2
   * - ``final_unfilled.gds``
     - e2c683fb3532bd6d
   * - ``final.gds``
     - fe16e35a8a9b3600 (SHA-256 fe16e35a...20de63c4c)

The top of both builds had not reached its GDS when the runs were stopped,
so the top's repeat is not shown. Commit acd5e3b, after 42536ac, adds the
fill's keep-out to the GDS step, so the GDS of a later commit differs from
these by design.

Twin builds of 8d2ffd1
----------------------

The second release run of 1.0.1 (``rel6``, engine-route-17 and
top-route-23) and its twin (``rel6b``, engine-route-18 and top-route-24)
were built from two clean clones of commit 8d2ffd1 with empty build folders,
at six flow threads, started 20 seconds apart on 2026-12-27 from 11:12 UTC
and run side by side on cores 0 to 5 and 6 to 11. ``scripts/compare_builds.py``
compared every stage of both levels, from the synthesized netlist to the
filled GDS, and the engine's LEF abstract and three timing views, and ended
in ``compare: PASS`` (exit 0): every file is equal at both levels.

.. list-table:: GDS of both builds of 8d2ffd1
   :header-rows: 1

   * - Level
     - ``final.gds`` SHA-256, in both
   * - ``abf_engine``
     - ``6d13ed2a46d2c1fdd26d7c92dd6c26ad7ad75186cab49ec210c4f05315f22749``
   * - ``abf``
     - ``fbd0b26e11e94a6672c45b956d3c948ea9e747b87d6d3fcee278c678f7ff1b36``

The engine's databases up to ``final.odb`` and its unfilled GDS have the
digests of the builds of 42536ac above (``eco3.odb`` e77c9de87509f2e3,
``final_unfilled.gds`` e2c683fb3532bd6d). Commit 29dcc58 added nothing to
the engine's third round, and acd5e3b changes only the fill, so
``final.gds`` differs from 42536ac's by the keep-out alone.

The builds repeat at a fixed thread count on this machine. Another count of
``FLOW_THREADS``, or another build of the tools, was not tried and may give
other layouts.
