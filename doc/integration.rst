vela-ABF integration notes
==========================

vela-ABF is handed to chip integration as one hardened block, ``abf``, which
holds four placed copies of the hardened partition ``abf_engine``. You place
``abf`` in the chip, route to its pins on Metal1 to Metal5, join its
TopMetal1 supply straps from TopMetal2, and leave every reserved Metal5 track
over it to the chip's own routing. This guide gives what you need for that,
and the same facts for ``abf_engine`` where the top uses them.

Figures are taken from the final layouts of commit a6ed556 (engine run
engine-eco-4, top run top-route-2) and from the checks run on them, and each
names its run. The views were written from those layouts by ``make handoff``
in run handoff-1. A figure that names a run changes when its layout is
rebuilt.

Note that the current flow builds a larger engine, 2139.84 x 1782.90 um at
49.7% utilization (run signoff-engine-7), and a top of 7435.92 x 3685.50 um
(run top-groute-8) that is not routed yet. The views and figures in this guide
stay those of a6ed556 until both levels of the current flow are routed and
``make handoff`` is run on them.

The design is not signed off. The misses that you will see at the block's
boundary are listed under Known limits.

Views
-----

``make handoff`` writes every view of both levels into
``build/handoff/LEVEL/`` from the level's final database
(``build/LEVEL/final.odb``, ``final.gds``, ``final_*.spef``), and lists them
in ``build/handoff/manifest.csv`` with their size, SHA-256, commit and run.
``make handoff-publish`` copies the small views (abstracts, constraints,
clock, pin and rules reports, manifest) into ``handoff/`` of the checkout.
Each view names the commit and the run in its first line, except the GDS,
which is the final stream unchanged and is named in the manifest only.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - Layout
     - ``LEVEL.gds``
     - the final stream, with the SRAMs and, for ``abf``, the engine
   * - Abstract
     - ``LEVEL.lef``
     - outline, signal pins, the TopMetal1 straps as ``VDD`` and ``VSS``
       pins, and obstructions on Metal1 to Metal5 with every reserved
       Metal5 track left free
   * - Timing
     - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - one view for each corner, each written in an OpenROAD session of its
       own from the extracted layout
   * - Netlist
     - ``LEVEL.v``, ``LEVEL_pg.v``
     - gate-level Verilog, without and with supply pins
   * - Parasitics
     - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - the extracted routed layout
   * - Constraints
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the constraints of each mode as OpenSTA reads them, flattened into one
       file
   * - Reports
     - ``LEVEL_clocks_CORNER.rpt``, ``LEVEL_pins.rpt``, ``LEVEL_rules.rpt``
     - clock latency at each corner, the abstract read back against the GDS,
       and the rules report

The timing views are written from the function constraints with the input
driving cells left out, because ``write_timing_model`` counts an input's
driving cell into every arc, which would hide hold misses at the level above.
The kit's extraction rules hold one corner, so the three SPEF files are the
same extraction, and the typical and fast views rest on it.

The constraint files are the project's mode files (``constraints/LEVEL/``)
after OpenSTA has read them on the routed layout. Each port budget is given
against a register clock pin near the level's mean clock arrival
(``-reference_pin``), so the budgets below are counted from the clock edge as
the block's registers see it, not from the clock pin.

``scripts/check_lef_pins.py`` reads each abstract back against its GDS and
fails when a pin, a pin shape or a label differs, or when an abstract shape
lies within the kit's spacing of a reserved Metal5 track. In run handoff-1
the engine's 146 pins and the top's 788 pins matched. The same check failed
on three copies of the engine's abstract: with ``cfg_in_data[0]`` moved up
by 1 um, with one ``VDD`` strap moved 5 um east, and with a Metal5
obstruction drawn over the reserved track at 2.31 um.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Placement
   * - ``abf``
     - 6982.32 x 3483.9
     - R0 or MY, origin at a multiple of 2.1 um in y
   * - ``abf_engine``
     - 1988.64 x 1682.1
     - in ``abf``: ``u_engine0`` at (39.84, 1761.9) and ``u_engine1`` at
       (39.84, 39.9), both MY; ``u_engine2`` at (4953.84, 1761.9) and
       ``u_engine3`` at (4953.84, 39.9), both R0

The outlines and places are those of top-route-2 and engine-eco-4. The top
is about 2:1, with the engines two by two around a north-south spine. The
channels are 39.84 um wide at the west and east edges, and 39.9 um at the
north and south edges and between the north and south engines. Every pin
sits at the die edge. The top's pins by edge are:

.. list-table::
   :header-rows: 1

   * - Edge
     - Interface
     - Pins
     - Layer
     - Span (um)
   * - west
     - snapshots
     - ``snap_data[127:0]``, each beside its port register
     - Metal3
     - y 1370.26 to 2111.12
   * - west
     - snapshot control
     - ``snap_valid``, ``snap_first``, ``snap_ping_first``,
       ``snap_ping_last``, ``snap_ready``
     - Metal3
     - y 1740.80 to 1742.68
   * - east
     - soundings
     - ``snd_data[63:0]``, ``snd_valid``, ``snd_last``, ``snd_ready``
     - Metal3
     - y 1642.10 to 1754.44
   * - south
     - bus in
     - ``wc_in_data[255:0]``, ``wc_in_valid``
     - Metal2 and Metal4
     - x 3411.26 to 3506.98
   * - north
     - bus out
     - ``wc_out_data[255:0]``, ``wc_out_valid``
     - Metal2 and Metal4
     - x 3475.10 to 3570.82
   * - north
     - clocks
     - ``clk_core``, ``clk_ring``, ``clk_wc``
     - Metal4
     - x 2068.32, 2088.48 and 2108.64 (pin centres)
   * - north
     - ring, resets, test
     - ``ring_in_*``, ``ring_out_*``, ``rst_core_n``, ``rst_ring_n``,
       ``rst_wc_n``, ``test_mode``, ``scan_en``
     - Metal2
     - x 3372.38 to 3390.86
   * - north
     - scan
     - ``scan_in[21:0]``, ``scan_out[21:0]``
     - Metal2
     - x 2048.54 to 3390.34

The spans are read from ``abf.lef`` of run handoff-1.

In R0 every engine pin is on the west edge, so in the top every engine's pins
face the spine. From south to north, as ``abf_engine.lef`` of run handoff-1
gives them:

.. list-table::
   :header-rows: 1

   * - Interface
     - Pins
     - Layer
     - Span in y (um)
   * - detections
     - ``det_data[63:0]``, ``det_valid``, ``det_last``, ``det_ready``
     - Metal3
     - 66.26 to 492.34
   * - samples
     - ``sample_*``, ``sector_id[1:0]``
     - Metal3
     - 750.02 to 787.18
   * - clock
     - ``clk_core``
     - Metal5
     - 840.85 to 841.25
   * - reset and test
     - ``rst_core_n``, ``test_mode``, ``scan_en``, ``scan_in[3:0]``,
       ``scan_out[3:0]``
     - Metal3
     - 886.94 to 1017.34
   * - ring hop
     - ``cfg_in_*``, ``cfg_out_*``
     - Metal3
     - 1149.02 to 1165.18

Clocks
------

The three clocks are asynchronous to each other. Every clock pin of ``abf`` is
on Metal4 at the north edge of the spine, and the engine's ``clk_core`` pin is
on Metal5 at the middle of its pin edge, on a free band between two reserved
tracks.

.. list-table::
   :header-rows: 1

   * - Clock
     - Function
     - Scan shift
     - Reaches
   * - ``clk_core``
     - 115.2 MHz (8.68 ns)
     - 25 MHz
     - snapshot store, engines, merge, soundings, both ring nodes
   * - ``clk_ring``
     - 20 MHz (50 ns)
     - 25 MHz
     - ring ports and the ring side of the two ring FIFOs
   * - ``clk_wc``
     - 100 MHz (10 ns)
     - 25 MHz
     - pass-through bus only

The clock trunks, from a clock pin to the engines' clock pins and to each
engine's first branch points, must run on Metal4 and Metal5 only. A chip
trunk that drives ``abf`` should reach its clock pins on Metal4 as well.

Publish the insertion delay of each level as its timing view gives it
(``min_clock_tree_path`` and ``max_clock_tree_path`` on the clock pin, rising
edge, without derating). For ``abf``, ``make handoff`` writes the engines' own
latency into these figures, because ``write_timing_model`` stops the clock
tree path at an engine's clock pin and gave the top a longest path shorter
than its shortest.

.. list-table:: Insertion delay of ``clk_core`` from the level's clock pin
   (run handoff-1)
   :header-rows: 1

   * - Level
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - ``abf_engine``
     - 1.747 to 2.573
     - 1.172 to 1.812
     - 0.847 to 1.384
   * - ``abf``
     - 2.621 to 4.219
     - 1.823 to 2.963
     - 1.363 to 2.254

The arrival window is the spread of ``clk_core`` over every register and
SRAM clock pin, with the sign-off's 5% derating. At the slow corner it must
lie within 5.1 ns of insertion and 0.8 ns of skew.

.. list-table:: Arrival window of ``clk_core``
   :header-rows: 1

   * - Level
     - Corner
     - Earliest (ns)
     - Latest (ns)
     - Run
   * - ``abf_engine``
     - slow
     - 1.660
     - 2.702
     - handoff-1
   * - ``abf_engine``
     - typical
     - 1.113
     - 1.903
     - handoff-1
   * - ``abf_engine``
     - fast
     - 0.805
     - 1.454
     - handoff-1
   * - ``abf``, flat over both levels
     - slow
     - 2.807
     - 4.506
     - flat-timing-1
   * - ``abf``, flat over both levels
     - fast
     - 1.451
     - 2.393
     - flat-timing-1
   * - ``abf``, engines from their views
     - typical
     - 1.732
     - 3.021
     - handoff-1

Flat timing over both levels is the figure to trust at the top, and the
typical corner was not run flat. ``clk_ring`` reaches the top's registers at
0.624 to 0.855 ns and ``clk_wc`` at 0.895 to 1.217 ns at the slow corner
(handoff-1).

Resets
------

Each clock has its own active-low reset: ``rst_core_n``, ``rst_ring_n`` and
``rst_wc_n``. Each is asserted asynchronously and released through a
two-stage synchronizer in its own clock, and each engine has its own
synchronizer on ``rst_core_n``.

* Hold every reset low for at least 500 ns, with every clock running.
* The resets can be released in any order and at any time relative to each
  other.
* Each reset pin has a budget of one period of the fastest clock it reaches
  (8.68 ns for ``rst_core_n`` and ``rst_ring_n``, 10 ns for ``rst_wc_n``),
  counted without clock latency. Removal is met by the synchronizers.

While a domain is in reset its ports accept nothing. ``snap_ready`` and
``snd_valid`` are low while ``rst_core_n`` is low, ring bytes are dropped
while either ring domain is in reset, and ``wc_out_valid`` is low while
``rst_wc_n`` is low. After ``rst_core_n`` rises, the snapshot store discards
beats until one with both ``snap_first`` and ``snap_ping_first``, and the
ring master must load every register again. The ring port takes bytes again
from the third ``clk_ring`` edge after ``rst_ring_n`` rises, and from the
first ``clk_ring`` edge after the second ``clk_core`` edge after
``rst_core_n`` rises.

In test mode every reset synchronizer is bypassed, so the reset pins drive
the flops directly. Hold all three resets high while you shift.

Power
-----

``abf`` has one supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal. Its supply
pins are TopMetal1 straps, 2.2 um wide and 75.6 um apart, with ``VSS`` halfway
between two ``VDD`` straps. The engines' straps lie on the same lattice, and
the top's straps run over them. Nothing of either level is drawn on
TopMetal2, which belongs to the chip. Join every strap from your TopMetal2
grid with TopVia2.

.. list-table::
   :header-rows: 1

   * - Level
     - TopMetal1 straps in the abstract
     - Static IR drop, limit
     - Static IR drop, measured
     - Power
   * - ``abf_engine``
     - 29 ``VDD``, 27 ``VSS``
     - 2.0% of the supply
     - 1.69 mV, 0.14% (``VSS``, signoff-engine-4)
     - 79.6 mW (signoff-engine-4)
   * - ``abf``
     - 302 ``VDD``, 312 ``VSS`` pieces (handoff-1)
     - 1.0% of the supply
     - 3.30 mV, 0.27% (signoff-top-4)
     - 53.0 mW, an estimate with the engines taken from their timing views
       (signoff-top-4)

The static drop limit is 3% per rail over both levels, and the two levels'
shares add, so the chip's own drop to the straps is outside these figures.
Both measurements feed the grid at every TopMetal1 strap, so they hold only
when your grid reaches every strap.

Reserved Metal5 tracks
----------------------

Metal5 runs horizontally on a 0.42 um pitch, with its first track 0.21 um
above the block's origin. Every fifth track, at y = 0.21 + 2.1 k um, is
reserved for the chip's own routing, for a wire of the minimum width
(0.20 um). No block shape lies on it or within the kit's spacing of it
(0.21 um). The rules report counted 53,437 Metal5 shapes in the engine and
117,802 in the top, none within that spacing (flat-timing-1).

The abstracts leave 0.31 um free on each side of every reserved track's
centre, so that your router can use every one of these tracks across the
block. The rest of Metal1 to Metal5 is obstructed over the whole outline.

Place ``abf`` with its origin at a multiple of 2.1 um in y from your track
origin, in R0 or MY. Both outlines are a whole number of 2.1 um steps high,
so a flip about the horizontal axis would move every reserved track 0.42 um
off your grid. An engine must sit on the same 2.1 um grid in y, as all four
do in ``abf`` (39.9 um and 1761.9 um).

Port budgets
------------

Each budget is the external delay that the block allows at its pin, the
larger figure for setup and the smaller for hold, against the clock named.
Inputs are driven by ``sg13g2_buf_4`` and outputs load 10 fF in the
constraints. Replace both with your own drivers and loads.

.. list-table:: ``abf``, function mode
   :header-rows: 1

   * - Ports
     - Clock
     - Input (ns)
     - Output (ns)
   * - ``snap_*``
     - ``clk_core``
     - 0.0 to 3.9
     - 0.0 to 3.9 (``snap_ready``)
   * - ``snd_*``
     - ``clk_core``
     - 0.0 to 3.5 (``snd_ready``)
     - 0.0 to 3.5
   * - ``wc_*``
     - ``clk_wc``
     - 0.0 to 5.0
     - 0.0 to 5.0
   * - ``ring_*``
     - ``clk_ring``
     - 0.0 to 20.0
     - 0.0 to 20.0
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - ``clk_core``
     - hold only (0.0)
     - hold only (0.0)
   * - ``scan_in[20]``, ``scan_out[20]``
     - ``clk_ring``
     - hold only (0.0)
     - hold only (0.0)
   * - ``scan_in[21]``, ``scan_out[21]``
     - ``clk_wc``
     - hold only (0.0)
     - hold only (0.0)

In function mode ``test_mode`` and ``scan_en`` are held low, and must stay
low.

.. list-table:: ``abf``, scan shift (every clock at 40 ns)
   :header-rows: 1

   * - Ports
     - Input (ns)
     - Output (ns)
   * - every functional port, against its own clock
     - 0.0 to 20.0
     - 0.0 to 20.0
   * - ``scan_in``, ``scan_out``, against each chain's clock
     - 0.0 to 20.0
     - 0.0 to 20.0

Every ``abf_engine`` port is registered inside the engine, and the top
drives and samples it from its own registers. Each engine port gets half of
the ``clk_core`` period on each side, 4.34 ns in function and 20 ns in shift,
and ``rst_core_n`` gets one period without clock latency.

Pass-through bus
----------------

``wc_in_data[255:0]`` and ``wc_in_valid`` enter at the south edge and leave as
``wc_out_data[255:0]`` and ``wc_out_valid`` at the north edge exactly two
``clk_wc`` cycles later. There is one flop stage at the south end of the
spine and one at the north end, in a lane of the spine that holds nothing
else. Bit i leaves at position i, every word leaves in the order it entered,
and the bus has no other connection to the design. Valid travels with its
data, so a word taken with ``wc_in_valid`` high leaves with ``wc_out_valid``
high. The bus has no ready.

Scan
----

``abf`` has 22 scan chains, each in one clock domain, so no chain crosses
between clocks. In shift, every clock input carries the scan clock at
25 MHz, and ``test_mode`` and ``scan_en`` are high. Every clock gate takes
``test_mode`` as its test enable, so gated clocks run in shift. Hold
``test_mode`` high and ``scan_en`` low to capture, and both low in function.

.. list-table:: Scan chains (flat-timing-1, scan flush on the final netlists)
   :header-rows: 1

   * - Ports
     - Clock
     - Flops on each chain
   * - ``scan_in[4k+3:4k]``, ``scan_out[4k+3:4k]``, engine k
     - ``clk_core``
     - 2,369, 2,370, 2,369, 2,370
   * - ``scan_in[19:16]``, ``scan_out[19:16]``
     - ``clk_core``
     - 1,913, 1,913, 1,913, 1,914
   * - ``scan_in[20]``, ``scan_out[20]``
     - ``clk_ring``
     - 175
   * - ``scan_in[21]``, ``scan_out[21]``
     - ``clk_wc``
     - 516

The chains hold 46,256 flops, and the longest chain sets the shift length at
2,370 cycles.

Metal fill and density
----------------------

Neither level has metal fill. The kit's density deck on the engine
(flat-timing-1) passes Activ (35.3%) and GatPoly, and fails the minimum on
every metal up to TopMetal1.

.. list-table:: Engine density
   :header-rows: 1

   * - Layer
     - Density
     - Minimum
   * - Metal1
     - 27.6%
     - 35%
   * - Metal2
     - 11.4%
     - 35%
   * - Metal3
     - 14.4%
     - 35%
   * - Metal4
     - 12.8%
     - 35%
   * - Metal5
     - 7.5%
     - 35%
   * - TopMetal1
     - 5.9%
     - 25%

The top's density has not been measured. Fill both levels with the chip.
Keep Metal5 fill off the reserved tracks until your routing on them is done.

Antennas
--------

The engine has 5 nets over the antenna ratio, the worst ``cfg_in_data[6]`` at
1,066 against 200 (signoff-engine-4). The top has 644 such nets, because its
global route has no antenna repair (signoff-top-4). The abstracts carry no
antenna figures, so your router cannot count the block's gate area on a net
that enters a pin. Check antennas on the merged layout, or put a diode
beside each of ``abf``'s input pins.

Known limits
------------

The following misses stand on the final layouts. Each row names its run.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - Engine setup
     - -1.15 ns at the slow corner over 108 endpoints (the update's wide
       product), recovery -0.51 ns over 16 endpoints
     - signoff-engine-4
   * - Engine output hold
     - -0.015 ns at the fast corner on six detection outputs
     - signoff-engine-4
   * - Top setup
     - -1.00 ns at the slow corner over 4 endpoints (a merge buffer's read
       select to its read data)
     - signoff-top-4
   * - Top hold
     - -0.44 ns on the engines' scan inputs in both modes, read through the
       engine's timing view; met flat
     - signoff-top-4
   * - Flat timing over both levels
     - setup -0.653 ns at slow, hold -0.037 ns at fast
     - flat-timing-1
   * - Clock skew and window
     - 1.70 ns of skew flat against 0.8 ns, window 2.81 to 4.51 ns against the
       plan's 2.4 to 3.2 ns
     - flat-timing-1
   * - Clock-pin slew at the top
     - 528 ps at typical against 150 ps on 226 of 8,344 pins
     - signoff-top-4
   * - Engine slew, load and fanout
     - 27 slew misses at slow (2.86 ns against 2.51 ns), the steering SRAM's
       output load 86.6 fF against 64 fF, one gated clock root with fanout 16
     - signoff-engine-4
   * - Top slew, load and fanout
     - 16 slew misses at slow (3.16 ns), output loads up to 721 fF against
       600 fF on the sounding and bus output registers, nine pins over a
       fanout of 8, the worst the cloned clock root that drives the 197
       snapshot port registers
     - signoff-top-4
   * - Trunk layers
     - 6.3 um of Metal2 and 1.6 um of Metal3 in the engine's trunk, 20.8 um of
       Metal2 and 97.5 um of Metal3 in the top's 19 trunk nets
     - flat-timing-1
   * - Antennas
     - 5 nets in the engine, 644 at the top
     - signoff-engine-4, signoff-top-4
   * - DRC
     - engine: the kit's front-end, back-end and well decks show no marker,
       the maximal deck did not finish; top: not measured
     - signoff-engine-5, signoff-top-5
   * - LVS
     - the engine passes; the top passes but for the engine's own sign-off
     - signoff-engine-4, signoff-top-5
   * - Top global route
     - 207 overflows, 105 congested cells in the west edge channel beside the
       snapshot port registers
     - top-groute-7
   * - Size and outline
     - 85,193 engine cells against at most 51,000, and 56.9% utilization
       against about 50%; top 6982.3 x 3483.9 um against about 4,340 x
       2,170 um
     - signoff-engine-1, flat-timing-1, top-route-2
   * - Stale denominators (design review M1)
     - a beam's denominator can be up to eight snapshots old, which
       suppresses a new echo by up to 38.3 dB at its peak (9.4 dB over a
       three-snapshot echo); the refresh every eight snapshots is the
       requirements'
     - ``make precision``, echo-onset section
   * - Metal fill
     - none, the engine under the density minimum on Metal1 to TopMetal1
     - flat-timing-1

The three SPEF files of a level are one extraction, so the typical and fast
timing views carry the slow corner's parasitics.
