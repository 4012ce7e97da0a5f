Antenna repair at both levels
=============================

The top's global route left antennas to sign-off, because its diode step
had not ended in runs top-groute-5 and top-groute-6. The top's detailed route
of commit a6ed556 then had 644 nets over the ratio. The engine repaired its
antennas at global route, but kept 13 after detailed route and 5 after the
ECO's one round (``cfg_in_data[6]`` at 1,066 against 200 on Metal3). The runs
below are scratch builds from the clock-tree databases of commit a6ed556, on
two threads.

Cause
-----

The stock step was run again on the top's global route with a time limit
(run antenna-1). Its checks and jumpers ended in 75 s, and its first diode
round in a second:

.. code-block:: text

   [INFO GRT-0012] Found 668 antenna violations.
   [INFO GRT-0302] Inserted 436 jumpers for 344 nets.
   [INFO GRT-0012] Found 350 antenna violations.
   [INFO GRT-0015] Inserted 557 diodes.
   [INFO GRT-0009] rerouting 14064 nets.

The reroute of the changed nets never came back. Stacks taken one and six
minutes into it stood in ``GlobalRouter::updateDirtyRoutes``, under
``FastRouteCore::mazeRouteMSMD`` and ``FastRouteCore::getCongestionNets``. The top's global route is run with
``-allow_congestion`` and keeps 229 overflows, but ``repair_antennas`` takes
that switch on its own, and without it the incremental router tries to clear
every overflow that the reroute leaves. In each round it rips up and
reroutes every net that crosses an overflowed gcell, nets of degree up to
198 among them, and each round took 25 to 37 s. It ran 13 rounds in six
minutes without clearing the overflow and was stopped. The engine
has no overflow, so it never entered this loop.

The same step with ``-allow_congestion`` ended in 154 s on the same
database (antenna-2), with 637 diodes and one net left.

The nets over the ratio on the top's global route were mostly long inputs.
Of 663 nets, 175 were the bus inputs ``wc_in_data``, which run from the
south edge to the spine's first flop stage with ratios up to 2,843. Another
137 were engine outputs (``u_link*.engine_det_data``), driven by an engine
and ending at a flop of the top. The gates behind the engines' inputs are
not counted at all, since the engine's abstract gives its pins no gate
area.

Fix
---

Two changes went into the flow. Every ``repair_antennas`` of the ECO stage
runs with ``-allow_congestion``, so that its reroutes keep the overflow that
the global route accepted. After the ECO's detailed route, up to two more
rounds put diodes on the nets still over the ratio and route them again. The
top now goes through the ECO stage too, so its antennas are repaired on the
routed database.

The trials below also placed diodes by script before global routing (at the
top, just outside every engine input pin and beside every cell input that an
engine output drives, and at both levels beside every cell input behind an
input port, 943 and 96 diodes) and repaired at global route with
``-allow_congestion``. That part was not taken into the flow in this pass,
because it changes the global-route stage, and the engine had already been
routed through it. The engine's abstract has no antenna values, so nets across
its edge are not judged by OpenROAD's check, and the scripted diodes at the
engines' pins remain the planned fix for those.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Change
     - Nets over at global route
     - Repair time
     - Diodes
     - Overflow
   * - antenna-1
     - top
     - stock repair
     - 668 before
     - stopped after 8 min
     - 557 in the first round
     - 229
   * - antenna-2
     - top
     - ``-allow_congestion``
     - 1
     - 154 s
     - 637
     - 237
   * - antenna-3
     - top
     - scripted diodes, then as antenna-2
     - 301 before, 0 after
     - 6 s and 188 s
     - 943 and 246
     - 285
   * - engine-groute (a6ed556)
     - engine
     - stock repair
     - 129 before, 0 after
     - 31 s
     - 301
     - 0
   * - antenna-4
     - engine
     - scripted diodes, then as antenna-2
     - 107 before, 0 after
     - 6 s and 322 s
     - 96 and 96
     - 0

The repair times of antenna-3 and antenna-4 were taken on two shared cores,
while the flow's own runs had seven. The scripted diodes cost the top 56
overflows more at global route.

The top's detailed route of antenna-3 (run antenna-5, ``flow/tcl/droute.tcl``
unchanged, 3,257 s on two threads) ended with no router violation and with
24 nets over the ratio, against 644 in the detailed route of commit a6ed556:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 14338.
   droute: routed after 3257 s
   [INFO ANT-0002] Found 24 net violations.
   droute: 0 violations left

The detailed router takes other layers than the global route, and a gate's
own Metal2 stub can then collect more area than the margin allows
(``wc_out_data[241]`` at 1,469, ``wc_in_data[9]`` at 1,060, both on
Metal2). One more round on the routed database, as the ECO stage does it,
gives the leftover nets diodes and routes them again (run antenna-6):

.. code-block:: text

   [INFO ANT-0002] Found 24 net violations.
   [INFO GRT-0015] Inserted 42 diodes.
   [INFO DRT-0199]   Number of violations = 186.
   [INFO DRT-0199]   Number of violations = 0.
   eco: antenna round 1 routed after 776 s
   [INFO ANT-0002] Found 2 net violations.

No cell of the routed database moved, since ``repair_antennas`` places its
diodes in free sites and takes up the wires of the nets it changes. The
round left no router violation. Of the two nets left,
``u_wc_bus.south_valid`` was over before, and the clock net ``clock_port``
(4,857 on Metal5) is new, because the router had rerouted it to clear its
own violations. A second round is allowed for this reason.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Nets over the ratio
     - Router violations
     - Diodes
   * - top-route (a6ed556)
     - detailed route, no repair
     - 644
     - 0
     - 0
   * - antenna-5
     - detailed route of antenna-3
     - 24
     - 0
     - 1,189
   * - antenna-6
     - one round on antenna-5
     - 2
     - 0
     - 1,231
   * - engine-eco (a6ed556)
     - engine, after the ECO's one round
     - 5
     - 0
     - (not counted)
   * - antenna-7
     - one round on the engine's ECO database
     - 0
     - 0
     - 6 more

The engine's round (antenna-7) gave its 5 nets 6 diodes and routed them
again with no router violation. It ran at low priority beside antenna-6, so
its time (74 minutes) says little.

Unchecked
---------

Timing with the new diodes was not measured. The strict antenna deck that
sees the engines' edges was not run on a GDS, so the scripted diodes at
the engines' edges are not judged by any check yet.
No level has been built end to end with these changes. The engine's round
ran on the ECO database of commit a6ed556, which has no scripted diodes,
and the engine was not routed in detail after antenna-4.
