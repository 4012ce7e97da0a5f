Engine and top clock trees
==========================

Run flat-timing-1 measured 4.51 ns of core clock insertion and 1.70 ns of
skew over both levels at the slow corner. The engine alone had 0.86 ns of
skew at a mean insertion of 2.34 ns, one gated root in the engine drove 16
loads against the kit's fanout limit of 8, and at the top a clone of the root
drove the 197 snapshot port registers with no tree below it. The top's clock
pins reached 528 ps of slew at the typical corner against 150 ps.

Every figure below was read at the tree stage from placement parasitics,
one corner loaded per session, as the late arrival of the rising edge at
every register and SRAM clock pin of ``clk_core``. ``report_clock_skew``
is not used, because it counts the clock gates' own clock pins as sinks.
Top figures rest on engine views written from the new engine tree with
placement parasitics, so they are estimates.

Cause in the engine
-------------------

The tree builder puts the 25 clock gates and the 3 SRAM clock pins on one
tree of four levels and the 5,445 ungated registers on another of 17 to 18
levels, and matches the two only coarsely. Below each gate it builds a
separate tree of 2 to 8 levels, from 64 registers on a coefficient pair to
1,536 on the gain bank. On the placed engine of commit a6ed556 the gates'
clock pins saw the clock between 1.33 and 1.91 ns, so the gated groups'
means ranged from 2.43 ns (the record gate) to 2.72 ns, while the ungated
registers alone spread from 2.61 to 2.95 ns::

   GROUP root                       n  5445 min 2.614 mean 2.760 max 2.949 depth 17 18
   GROUP u_gain_bank.u_gate.u_cell  n  1536 min 2.479 mean 2.620 max 2.675 depth 7 8
   GROUP u_detect.u_det_port.u_record_gate.u_cell  n 139 min 2.427 mean 2.433 max 2.446
   FANOUT clknet_0_u_detect.u_det_port.data_clk 16

At the top the tree builder cloned the root for the far snapshot port
registers, and six roots drove 16 loads each (``clk_ring`` and the five
output entry gates of the merge unit).

Fix
---

``cts.tcl`` now sources the level's clock script, ``flow/abf_engine/clock.tcl``
or ``flow/abf/clock.tcl``, which builds the upper levels itself and runs the
tree builder only on the nets below them. Both scripts find every object by
query, so they follow a new floorplan.

In the engine the ungated registers are split into groups of at most 350
pins and 700 um (18 groups here), each with a tap buffer at its centre. The
taps, the clock gates and the SRAM clock pins are the endpoints of a branch
from the clock pin that reaches each of them through the same number of
splits, with each buffer at the point of its endpoints' bounding box nearest
to its parent and a repeater on every wire over 500 um. The tree builder then
builds only below the taps and the gates, and a clock net left with more
than eight loads is split by place. Finally each endpoint's mean sink arrival
is measured. An endpoint more than 0.25 ns later than the middle one is moved
up its branch, and the others get buffers ahead of them until they reach the
latest.

At the top the four partition pins keep their H trunk, now with a repeater
every 500 um or less. The top's own registers are grouped the same way, and
a gap of more than 200 um splits a group first, so the snapshot port
registers at the west edge get two taps and trees of their own (99 and 98
registers). The gates, SRAMs and taps are balanced to the engines' register
arrival, which is the pins' arrival plus the middle of the insertion that the
engine's view gives. The ring and bus clock ports each get a buffer beside
the port and a line of buffers to the centre of their loads.

Every net of the built trunks and branches gets the ``clock_trunk`` rule,
205 nets at the top and 51 in the engine.

Results
-------

.. list-table:: Engine, tree stage after repair
   :header-rows: 1

   * - Figure
     - Before (a6ed556)
     - After
   * - Insertion at slow, min, mean and max (ns)
     - 2.43, 2.69, 2.95
     - 2.15, 2.34, 2.48
   * - Skew at slow (ns)
     - 0.52
     - 0.33
   * - Insertion at fast, min, mean and max (ns)
     - 1.25, 1.40, 1.59
     - 0.98, 1.12, 1.28
   * - Skew at fast (ns)
     - 0.35
     - 0.30
   * - Clock nets over eight loads
     - 1
     - 0
   * - Clock pins over 150 ps at typical
     - not measured
     - 27 (worst 284 ps, a balance buffer)
   * - Setup and hold after the stage's repair (ns)
     - +0.01, +0.04
     - -0.31, +0.03
   * - Stage time on three threads (s)
     - 120
     - 225

.. list-table:: Top, tree stage after repair
   :header-rows: 1

   * - Figure
     - Before (a6ed556)
     - After
   * - Partition pins at slow (ns)
     - 2.743 to 2.748
     - 2.672 to 2.677
   * - Top's own sinks at slow, min, mean and max (ns)
     - 5.73, 6.51, 7.59
     - 4.88, 4.97, 5.09
   * - Top's own sinks at fast, min and max (ns)
     - 4.01, 5.38
     - 2.21, 2.62
   * - Clock nets over eight loads
     - 7 (worst 197)
     - 0
   * - Clock pins over 150 ps at typical
     - 550 (worst 5.25 ns)
     - 30 (worst 365 ps)
   * - Setup and hold after the stage's repair (ns)
     - -0.42, -0.95
     - +0.08, -0.03
   * - Stage time on three threads (s)
     - 178
     - 156

Adding the engine's register spread to each partition pin gives a flat
window of 4.82 to 5.16 ns at slow (skew 0.34 ns) and 2.21 to 2.87 ns at fast
(skew 0.66 ns).

Open
----

- Neither level was routed with the new trees, so the trunk layers and the
  rules report were not checked, and every figure above rests on placement
  parasitics. The routed trunks of the last pass were faster than estimated
  (4.51 ns flat against 5.5 ns at the tree stage).
- The flat insertion at slow reads 0.06 ns over the specification's 5.1 ns,
  because the H trunk to the partition pins takes 2.67 ns against the plan's
  1.5 to 2.0 ns.
- At the fast corner the top's own sinks spread over 0.41 ns. Far branches
  are mostly wire and near ones mostly balance buffers, and the two scale
  differently between corners.
- Clock pins over 150 ps at typical remain at both levels: balance buffers
  moved apart by legalization, the lines to the far top endpoints, and the
  ring's input registers.
- Balancing took 805 buffers of ``sg13g2_buf_4`` and one delay cell at the
  top, and 150 buffers in the engine.
- The engine's setup after the stage reads -0.31 ns on one lane product path
  (``x_imag0[9]`` to ``m1_low[34]``), whose capture register sees the clock
  0.28 ns before its launch register. The engine's later stages repair setup
  again.
- The third round of moving late endpoints up once made an endpoint later
  (2.28 to 2.40 ns), since the upper net's wire to it is longer. That round
  then set the engine's aim.

Commands
--------

Each stage was run in a scratch folder holding the placed databases of
commit a6ed556, with three threads::

   LEVEL=abf_engine CORNER=slow taskset -c 10-12 openroad -no_init -threads 3 -exit flow/tcl/cts.tcl
   LEVEL=abf CORNER=slow taskset -c 10-12 openroad -no_init -threads 3 -exit flow/tcl/cts.tcl

The stage logs each endpoint's arrival (``cts: clock_balance endpoint``),
each tap and each balance pass.
