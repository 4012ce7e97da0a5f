Fifth closure pass: the clock trunk on Metal4 and Metal5, and the engine's skew
===============================================================================

Release 1.0 (``runs/release_1_0.rst``) left two of the project's own clock
rules open: the trunk left
Metal4 and Metal5 beside its pins at both levels (rules report of
engine-route-7 and top-route-11), and the engine's own skew was 0.41 ns
against the plan's 0.4 ns (signoff-engine-12). This pass finds the causes in
the routed layouts, draws the trunk by script ahead of the detailed router,
and balances the engine's tree on the wire figures on which its clocks are
routed. Every flow run was made in a clean worktree. The runs were made
before these commits were put on top of the release commit; the commits
named here are the moved ones, and their flows differ from those that ran
only by the release's corrections to the third ECO round, which the top of
top-route-16 did not have.

Where the trunk left Metal4 and Metal5
--------------------------------------

The rules report lists the off-layer wires of each trunk net. Their wires
were read from the routed databases (``dbWirePathItr``), with the power grid
and the obstructions in a window round each, on top-route-11 and
engine-route-7. Three causes account for the wires read (all four at the engine, and every
net's at the top):

* **The input pin beyond the output pin.** ``sg13g2_buf_16`` has its input
  at one end of the cell, past its output pin. In a line of buffers running
  east, the incoming Metal5 reaches the buffer on the same track on which the
  outgoing net leaves it, so the router drops the incoming net to Metal4 short
  of the output's via and runs the last 7 to 16 um on Metal3. Every line
  buffer of the top's centre, east and west lines had one such wire.
* **The power grid's via pads.** At each Metal4 strap (every 75.6 um for each
  supply) the grid's via stack has a Metal5 pad beside each rail. A trunk
  laid on a Metal5 track that meets those pads jumps each one on Metal3
  (``clock_trunk_east_3``: four jumpers of 4 um).
* **Buffers about 10 um apart.** The clock ports' buffers at the north edge
  of the top stand 10 um apart, and the engine's root buffer and first branch
  buffer stand beside each other at its west edge; the router joins them on
  Metal2 and Metal3, the cheapest layers for so short a net.

The detailed router has no layer range per net, and its global router keeps
clock nets on Metal4 and Metal5 only between the pins' global cells.

The trunk drawn by script
-------------------------

``flow/trunk_route.py`` runs as a stage of its own between global and
detailed route (``trunk.odb``). It takes the trunk as the rules report does
(``flow/tcl/trunk.tcl``, one definition for the clock tree stage, this stage
and the report) and:

* reserves a landing at every trunk pin before any net is routed: a stacked
  via from Metal1 to Metal4 inside the pin on the Metal2 and Metal4 columns,
  with Metal2 and Metal3 pads of the kit's minimum area, or the port's or the
  engine's own pin on Metal4 or Metal5;
* draws each net from its driver's landing to each load's on Metal4
  (vertical) and Metal5 (horizontal) in the trunk's rule (0.4 um, 0.42 um
  spacing), keeping clear of the power grid, the reserved Metal5 tracks, the
  macros' obstructions and pins and every other trunk net's shapes; a run of
  at most 10 um between a stack and its Metal5 track may take the layer's
  own width, as the router tapers the rule at pins;
* writes the wires as fixed, one path to each wire, via and pad, as the
  router writes its own.

A pin without a free landing, or a net without a route, stops the stage with
the pin and the last blocking shape named. The first version stopped on the
top's old tree: three trunk buffers stood under Metal4 straps, where a pin
has no room for a stack. The clock tree stage now moves each trunk buffer
that comes within 1.2 um of a Metal4 strap to the nearest place in its row
that clears every strap, snapped to the row's sites and held there while its
neighbours are legalized (the engine's root buffer went back under its strap
four times while it was left movable).

Drawn as routed, the trunk's wires were partly taken up by the detailed
router beside one buffer's input, which then left ``clk_wc`` open
(``DRT-0206``, run trunk-top-1). Written as fixed they stay as drawn.

.. list-table:: Trunk experiments
   :header-rows: 1

   * - Run
     - Commit
     - What
     - Result
   * - trunk-top-1
     - bb5150e
     - top from its placement (top-route-5's) on the old engine views: clock
       tree with the strap clearance, global route, trunk, detailed route
     - 14 trunk buffers moved off straps; all 30 trunk nets drawn; detailed
       route stopped on ``DRT-0206`` at ``clk_wc``
   * - trunk-top-2
     - 084216e
     - as trunk-top-1 with the wires fixed, detailed route on three threads
     - 0 router violations in 1,134 s; rules report on the routed database:
       trunk_layers PASS, 30 nets, 0 wires off Metal4 and Metal5 (Metal4
       7,019.8 um, Metal5 5,672.7 um); padding and reserved tracks pass

The engine's skew
-----------------

The engine's tree, like the top's before closure pass 4, was balanced on the
platform's clock wire estimate (2.49 ohm/um), four times Metal4's. With
``set_wire_rc -clock -layer Metal4`` ahead of its tree (run skew-engine-1,
a worktree of commit 72280a6 with that one line added, as commit bb5150e
adds it), the engine's skew on its routed extraction
at the slow corner, read by the project's clock tree script (late arrivals,
9,623 register and 3 SRAM clock pins), is 0.309 ns against 0.439 ns on
engine-route-7's routed extraction by the same script (engine-route-7's
signoff figure is 0.41 ns).

With the full flow (run engine-route-9, commit 67af330: the strap clearance
moved the root buffer from x 12.00 to 13.92 um, and the trunk stage drew the
3 trunk nets) the routed engine reads 0.303 ns by the same script. Its record
run (signoff-engine-14, ``--record``) passed DRC and LVS but missed setup at
one endpoint by 0.010 ns at the slow corner (``u_update.load_u_real`` to
``u_update.narrow_high0[11]``), as the flow's own count after its second ECO
round had read it (-0.01 ns); the run was stopped before its last checks.
The engine now takes the third ECO round as the top does (commit 183bf9f):
on engine-route-9's second-round database it sized the path to +0.06 ns by
the flow's count (engine-route-10). On engine-route-10's final database the
rules report passes all three rules (trunk: 3 nets, 0 wires off Metal4 and
Metal5; padding; reserved tracks) and the clock tree script reads an
insertion of 2.259 ns and a skew of 0.308 ns at slow.

.. list-table:: Runs of this pass
   :header-rows: 1

   * - Run
     - Commit
     - What
     - Result
   * - engine-route-9
     - 67af330
     - engine from its placement (engine-route-7's): tree on Metal4's
       figures with the strap clearance, trunk stage, routing, two ECO
       rounds, views
     - 0 router violations; on the routed database trunk layers and
       reserved tracks pass and padding fails (156 cells), as it does before
       the ECO rounds (184 on engine-route-7's routed database); skew
       0.303 ns (own script, routed extraction)
   * - signoff-engine-14
     - 67af330
     - ``signoff run signoff/abf_engine.toml --record`` on engine-route-9
     - stopped after DRC and LVS had passed; setup missed by 0.010 ns at one
       endpoint
   * - engine-route-10
     - 183bf9f
     - engine-route-9's second round with the third round
     - setup +0.06 ns by the flow's count; rules report passes all three
       rules; skew 0.308 ns (own script, final extraction)
   * - signoff-engine-15
     - 183bf9f
     - ``signoff run signoff/abf_engine.toml --record`` on engine-route-10
     - **SIGNOFF PASS**, 29 checks passed, figures recorded in
       ``runs/signoff.csv``: setup +0.055 ns, hold +0.035 ns, insertion
       2.07 ns, skew 0.293 ns, clock slew 76 ps, 74.9 mW, IR 0.95 mV
   * - top-route-16
     - 67af330
     - top from its synthesis on engine-route-9's views, with the third
       round of the release flow before commit 6fba6d2
     - all 30 trunk nets drawn, 14 buffers moved off straps; after the ECO
       rounds the rules report fails trunk layers again, 15 wires on 9 nets
       (Metal3 79.1 um, Metal2 12.7 um), where the rounds took up trunk
       wires and the router drew them afresh; padding and reserved tracks
       pass; setup -0.67 ns by the flow's count at the final stage, on the
       merge unit's read select (``u_merge.u_filing.engine[1]`` to
       ``u_merge.g_buffer[0].u_buffer.read_select[46]``, a chain of
       ``sg13g2_buf_1`` fanout buffers with slews up to 1.33 ns)

The ECO rounds and the trunk
----------------------------

On top-route-16 the first ECO round changed the wires of 11 trunk nets whose
pins it had not changed (the net's cells, places and orientations were
equal before and after the round, and the count of wire points on some layer
was not), read net by net from the trunk stage's and the round's databases. The round's legalizer frees every cell
for its second pass, and a cell that it takes up and puts back marks its
nets for the incremental global route, which takes up their wires. The
router then drew them its own way.

Each round (``flow/tcl/eco_steps.tcl``) now holds the cells on the trunk's
nets FIRM, keeps a copy of each trunk net's wire, and before each detailed
route puts the copy back on a net whose pins are as they were. A net whose
pins a round changes anyway (a diode, a sizing) is named in the log and left
to the router.

The third round was rebuilt at the same time, because the release run's top
(signoff-top-19) had kept one net over the antenna ratio after its last
load repair, and top-route-16 had missed setup by 0.67 ns. Each version was
run on top-route-16's second round redone with the trunk kept, in a clean
worktree on five threads (runs eco-trunk-1 and eco3-test-1 to
eco3-test-5). The causes found:

* A buffer that ``repair_design`` adds is timed in the same incremental route
  on a net that reads short. The round's first repair put a ``sg13g2_buf_1``
  on 8 loads of the merge unit's read select (0.21 pF, 1.32 ns of slew once
  routed): the round read +0.08 ns and its extraction -0.65 ns. Setup is now
  repaired in an incremental route of its own, opened on a whole global route
  after the repair of slew and load.
* A repair in a second incremental route after a detailed route in the same
  session can stop on a stale global route (``RSZ-0074``). At the top this
  came and went with the order of the steps; at the engine of the second
  release run it stopped every form tried on ``net9516``. Each antenna round
  now opens one incremental route on a whole global route and sizes and
  buffers only. Once no net is over the ratio one round repairs load and
  slew, and antenna rounds follow it while any net is over the ratio, up to
  five rounds. Where the resizer stops in that round the round logs it and
  goes on, and the sign-off's load check judges the loads.
* Every extended wire is taken up before each of the round's routes, about
  2,170 unchanged nets each time at the top, and the router draws them
  afresh. Taking up only the ports' extended wires (eco3-test-3) left 6 clock
  nets of the ``clock_trunk`` rule at the engine of the second release run
  with open or partial parasitics (signoff-engine-16), so every extended wire
  is taken up again.
* A gate on a clock net keeps its size and gets diodes: the engine's round
  sized a balance buffer from ``sg13g2_buf_4`` to ``sg13g2_buf_16`` for its
  antenna ratio, and one setup endpoint below it missed by 0.00056 ns
  (signoff-engine-16).

.. list-table:: ECO tests on top-route-16
   :header-rows: 1

   * - Run
     - Commit
     - What
     - Result
   * - eco-trunk-1
     - 15650ef
     - the first and second ECO rounds on top-route-16's routed database,
       and the first on engine-route-9's, trunk kept
     - 30 and 3 trunk nets kept; no wire needed putting back; after the
       rounds (and after eco3-test-5's third round at the top) each trunk
       net has the routed database's count of wire points on each layer;
       0 router violations
   * - eco3-test-1
     - e53d651
     - third round with each antenna round repairing load, slew and setup
       in its incremental route
     - stopped in the second antenna round, ``RSZ-0074`` on ``_04066_``
   * - eco3-test-2
     - 32a6cb4, without its port-only take-up
     - a whole global route at each round's start, the repairs in an
       incremental route of their own
     - four rounds, 1 antenna net left, setup -0.70 ns on the read select
   * - eco3-test-3
     - 32a6cb4
     - as eco3-test-2, extended wires taken up on port nets only
     - two rounds, 0 antenna nets, setup -0.65 ns on the read select
   * - eco3-test-4
     - 2fb43ab
     - setup repaired in an incremental route of its own after the repair of
       slew and load
     - one round, 0 antenna nets, setup +0.06 ns, hold +0.01 ns on the
       round's extraction
   * - eco3-test-5
     - fde1ed4
     - one incremental route per antenna round, the load round after them
     - three rounds (two antenna, one load), 0 antenna nets, setup +0.07 ns,
       hold +0.01 ns on the round's extraction
   * - eco3-test-6
     - 44093be
     - every extended wire taken up again, clock-net gates left to diodes
     - four antenna rounds and the load round, 0 antenna nets, setup
       +0.07 ns, hold +0.03 ns on the round's extraction


Weaknesses of the third round:

* It has five rounds. eco3-test-6 took four antenna rounds and then the load
  round, which was the last; an antenna net that the load round's reroutes
  had left would have stayed, for the sign-off's antenna check to find.
* Where the resizer stops in the load round (``RSZ-0074``), the loads that
  the antenna sizing raised are not repaired; only the sizing's own
  repair of each net's driver stands. The cause of the stale global route
  was not found.

What is left
------------

The pass's flow was built from an empty build in the second release run
(``runs/release_run_2.rst``). Its engine signs off (signoff-engine-17) with
all three of the rules report's rules met and an own skew of 0.311 ns. Its
top does not (signoff-top-20):

* Setup misses by 0.160 ns on the merge unit's read select, the path that
  top-route-16 missed. The decoded ``pop`` of ``u_merge.u_filing`` enables
  the 112 ``read_select`` registers of the buffer beside each engine, across
  the die, through fanout buffers that every ECO round rebuilds and times on
  estimates. The fix belongs in the RTL or the placement of that fanout.
* Three Via4 cut shorts on trunk nets (two on ``clock_port`` at y 3659.25 um
  by the north edge, one on ``clock_trunk_center_7``), found by the router's
  checker in ``signoff``'s routing check; the flow's detailed router reported
  none, since the trunk's wires are fixed. Each is a via that the trunk stage
  wrote twice: every leg of a net with two loads starts at the driver's
  landing, and both legs wrote the shared stretch. The stage now writes a
  shared stretch once. Run again on top-route-17's global route (run
  trunk-top-3), it writes 247 vias on the trunk nets where the release run's
  stage wrote 250, and no via twice; the stage's output has not been
  through routing and ``signoff`` yet.
* One load 0.8 fF over its limit (``wire14829``), and the record's count of
  excepted endpoints (3,652 against 3,762), which the new top's netlist
  changes.
