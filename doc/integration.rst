vela-ABF integration notes
==========================

vela-ABF is handed to chip integration as one hardened block, ``abf``, which
holds four placed copies of the hardened partition ``abf_engine``. You place
``abf`` in the chip, route to its pins on Metal1 to Metal5, join its
TopMetal1 supply straps from TopMetal2, and leave every reserved Metal5 track
over it to the chip's own routing. This guide gives what you need for that,
and the same facts for ``abf_engine`` where the top uses them.

Figures are taken from the layouts of the current RTL and from the checks
run on them: the engine of run engine-route-20, built from an empty build by
the flow of commit e4ef1b5, and the top of run top-route-27 (commit
fedcef8), whose clock leaves round went on from the routed database of
top-route-26. Each figure names its run. The views were written from those
layouts by ``make handoff`` in run handoff-11. A figure that names a run
changes when its layout is rebuilt.

The engine's ``--release`` run on its layout (signoff-engine-29) and the
top's sign-off run on its layout (signoff-top-34, with ``--record``) ended
in SIGNOFF PASS, and the top's figures of timing, clocks, IR drop, power,
antennas, DRC and LVS come from that run. The project's own open items are listed
under Known limits.

A few figures were not measured again on these layouts, and the text names
the earlier layout that each comes from, such as release 1.0 (engine-route-12
and top-route-19, flow of commit 19ec750, views of handoff-7). The
floorplan, the order of the pins and their layers are those of releases 1.0
and 1.0.1. The outlines are shorter in y than theirs, by 2.1 um at the engine
and 4.2 um at the top, and the pins on the west and east edges lie up to
4.2 um lower.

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
same extraction with its capacitance scaled through the file's unit, as
sign-off reads it: 1.12 pF at the slow corner, 1 pF at the typical corner and
0.88 pF at the fast corner. Resistance is not scaled. Each timing view is
written from the SPEF of its own corner.

The constraint files are the project's mode files (``constraints/LEVEL/``)
after OpenSTA has read them on the routed layout. Each port budget is given
against a register clock pin near the level's mean clock arrival
(``-reference_pin``), so the budgets below are counted from the clock edge as
the block's registers see it, not from the clock pin.

``scripts/check_lef_pins.py`` reads each abstract back against its GDS and
fails when a pin, a pin shape or a label differs, or when an abstract shape
lies within the kit's spacing of a reserved Metal5 track. In run handoff-11
the engine's 146 pins and the top's 788 pins matched, and no abstract shape
lay on any of the engine's 849 or the top's 1,754 reserved tracks. The check
was shown to fail on the engine abstract of a6ed556 (run handoff-1) with
``cfg_in_data[0]`` moved up by 1 um, with one ``VDD`` strap moved 5 um east,
and with a Metal5 obstruction drawn over the reserved track at 2.31 um. It
was not tried on bad copies of the current abstracts.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Placement
   * - ``abf``
     - 7435.92 x 3681.3
     - R0 or MY, origin at a multiple of 2.1 um in y
   * - ``abf_engine``
     - 2139.84 x 1780.8
     - in ``abf``: ``u_engine0`` at (39.84, 1860.6) and ``u_engine1`` at
       (39.84, 39.9), both MY; ``u_engine2`` at (5256.24, 1860.6) and
       ``u_engine3`` at (5256.24, 39.9), both R0

The outlines and places are those of top-route-27 and engine-route-20. The top
is 2.02:1, with the engines two by two around a north-south spine 3076.56 um
wide. The channels are 39.84 um wide at the west and east edges, and 39.9 um
at the north and south edges and between the north and south engines
(flat-timing-16). Every pin sits at the die edge. The sounding pins lie in the
mouth of the east channel between the engines. The top's pins by edge are:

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
     - y 1098.10 to 2580.26
   * - west
     - snapshot control
     - ``snap_valid``, ``snap_first``, ``snap_ping_first``,
       ``snap_ping_last``, ``snap_ready``
     - Metal3
     - y 1829.42 to 1841.38
   * - east
     - soundings
     - ``snd_data[63:0]``, ``snd_valid``, ``snd_last``, ``snd_ready``
     - Metal3
     - y 1822.70 to 1853.14
   * - south
     - bus in
     - ``wc_in_data[255:0]``, ``wc_in_valid``
     - Metal4
     - x 3517.72 to 3886.76
   * - north
     - bus out
     - ``wc_out_data[255:0]``, ``wc_out_valid``
     - Metal4
     - x 3637.72 to 4006.76
   * - north
     - clocks
     - ``clk_core``, ``clk_ring``, ``clk_wc``
     - Metal4
     - x 2219.52, 2239.68 and 2259.84 (pin centres)
   * - north
     - ring, resets, test
     - ``ring_in_*``, ``ring_out_*``, ``rst_core_n``, ``rst_ring_n``,
       ``rst_wc_n``, ``test_mode``, ``scan_en``
     - Metal2
     - x 3599.42 to 3617.86
   * - north
     - scan
     - ``scan_in[21:0]``, ``scan_out[21:0]``
     - Metal2
     - x 2199.74 to 3617.38

The spans are read from ``abf.lef`` of run handoff-11.

In R0 every engine pin is on the west edge, so in the top every engine's pins
face the spine. From south to north, as ``abf_engine.lef`` of run handoff-11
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
     - 69.62 to 520.90
   * - samples
     - ``sample_*``, ``sector_id[1:0]``
     - Metal3
     - 796.22 to 833.38
   * - clock
     - ``clk_core``
     - Metal5
     - 891.25 to 891.65
   * - reset and test
     - ``rst_core_n``, ``test_mode``, ``scan_en``, ``scan_in[3:0]``,
       ``scan_out[3:0]``
     - Metal3
     - 939.02 to 1076.98
   * - ring hop
     - ``cfg_in_*``, ``cfg_out_*``
     - Metal3
     - 1217.06 to 1233.22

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
   (run handoff-11)
   :header-rows: 1

   * - Level
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - ``abf_engine``
     - 1.764 to 2.095
     - 1.133 to 1.345
     - 0.794 to 0.942
   * - ``abf``
     - 3.706 to 4.295
     - 2.394 to 2.771
     - 1.661 to 1.938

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
     - 1.676
     - 2.199
     - handoff-11
   * - ``abf_engine``
     - typical
     - 1.076
     - 1.412
     - handoff-11
   * - ``abf_engine``
     - fast
     - 0.754
     - 0.989
     - handoff-11
   * - ``abf``, flat over both levels
     - slow
     - 3.964
     - 4.566
     - flat-timing-16
   * - ``abf``, flat over both levels
     - fast
     - 1.764
     - 2.054
     - flat-timing-16
   * - ``abf``, engines from their views
     - typical
     - 2.274
     - 2.909
     - handoff-11

Flat timing over both levels is the figure to trust at the top, and the
typical corner was not run flat. Flat at slow the earliest pin is a register
of ``u_engine3`` and the latest a register of the merge unit's first
detection buffer, a skew of 0.602 ns. ``clk_ring`` reaches the top's
registers at 1.380 to 1.567 ns and ``clk_wc`` at 1.786 to 2.251 ns at the
slow corner (handoff-11). Flat at the slow and fast corners,
the slew at each of the 77,198 clock-tree pins is
within its Liberty limit. The pin nearest its limit is a snapshot SRAM's
clock pin, at 55 ps against 595 ps at the slow corner (flat-timing-16). At
the typical corner, every register and SRAM clock pin's slew is within
150 ps: 91 ps at most in the engine (signoff-engine-29) and 122 ps at the top
(signoff-top-34).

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
     - 31 ``VDD``, 29 ``VSS`` pieces (handoff-11)
     - 2.0% of the supply
     - 1.44 mV, 0.12% (``VDD``, signoff-engine-29)
     - 75.0 mW (signoff-engine-29)
   * - ``abf``
     - 324 ``VDD``, 334 ``VSS`` pieces (handoff-11)
     - 1.0% of the supply
     - 9.53 mV, 0.79% (``VDD``, signoff-top-34)
     - 367.4 mW (an estimate), each engine counted at the 75.0 mW of its own run
       (signoff-top-34)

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
(0.21 um). The rules report counted 53,364 Metal5 shapes in the engine
(flat-timing-15) and 130,344 in the top (flat-timing-16), none within that
spacing.

The abstracts leave 0.31 um free on each side of every reserved track's
centre, so that your router can use every one of these tracks across the
block. The rest of Metal1 to Metal5 is obstructed over the whole outline.

Place ``abf`` with its origin at a multiple of 2.1 um in y from your track
origin, in R0 or MY. Both outlines are a whole number of 2.1 um steps high,
so a flip about the horizontal axis would move every reserved track 0.42 um
off your grid. An engine must sit on the same 2.1 um grid in y, as all four
do in ``abf`` (39.9 um and 1860.6 um).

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

.. list-table:: Scan chains (flat-timing-16, scan flush on the final netlists)
   :header-rows: 1

   * - Ports
     - Clock
     - Flops on each chain
   * - ``scan_in[4k+3:4k]``, ``scan_out[4k+3:4k]``, engine k
     - ``clk_core``
     - 2,405 on each
   * - ``scan_in[19:16]``, ``scan_out[19:16]``
     - ``clk_core``
     - 2,010, 2,009, 2,034, 1,984
   * - ``scan_in[20]``, ``scan_out[20]``
     - ``clk_ring``
     - 175
   * - ``scan_in[21]``, ``scan_out[21]``
     - ``clk_wc``
     - 516

The chains hold 47,208 flops, and the longest chain sets the shift length at
2,405 cycles.

Metal fill and density
----------------------

Both levels' GDS carry the fill that the block owns, as they have since
release 1.0.1. The GDS of release 1.0 holds none. ``flow/fill.py`` adds the
fill after the stream, as plain boxes on the kit's fill
datatype (22) in the level's top cell: Activ and GatPoly outside every
instance outline, and Metal1 to Metal5 and TopMetal1 outside the macros and
their halos. Metal5 fill keeps 0.42 um from every reserved track, so your
routing on those tracks needs no fill removed. Nothing is drawn on
TopMetal2. At the top each engine brings its own fill in the engine cell.

The fill keeps 1.5 um from every signal wire of a net with under 0.8 ns of
setup slack at slow, and 0.5 um beyond that on the layers above and below
(``flow/tcl/fill_keepout.tcl``); Metal5 gets no wider margin, since its
density has the least headroom. The rows hold decaps wherever they fit
after each ECO route, which brings Activ over its minimum at the top, whose
rows were mostly filler in the first release run of 1.0.1 (33.23%). The
rules report checks the Metal5 fill against the reserved tracks and
TopMetal2, and runs the kit's density deck on both levels.

.. list-table:: Global density with the fill, engine-route-20 (flat-timing-15) and top-route-27 (flat-timing-16)
   :header-rows: 1

   * - Layer
     - Minimum
     - Engine
     - Top
   * - Activ
     - 35%
     - 42.14%
     - 42.25%
   * - GatPoly
     - 15%
     - 25.89%
     - 30.58%
   * - Metal1
     - 35%
     - 41.86%
     - 42.96%
   * - Metal2
     - 35%
     - 38.63%
     - 45.34%
   * - Metal3
     - 35%
     - 40.53%
     - 47.25%
   * - Metal4
     - 35%
     - 50.32%
     - 53.83%
   * - Metal5
     - 35%
     - 36.59%
     - 38.52%
   * - TopMetal1
     - 25%
     - 38.51%
     - 39.95%
   * - TopMetal2
     - the chip's
     - 0%
     - 0%

TopMetal2's minimum is yours.

Timing with the fill
~~~~~~~~~~~~~~~~~~~~

The timing views, the SPEF files and every timing figure of ``signoff``
come from the routed database, which holds no fill, so none of them counts
the fill's capacitance. The flow accounts for it in two ways instead:

* Its three ECO rounds repair setup, loads and slews at slow on their own
  extraction with 15% more wire capacitance than the extractor gives
  (``flow/tcl/repair.tcl``). With the fill extracted as grounded metal,
  the engine's signal nets of release 1.0 gained 15.3% (fill-timing-1), and
  those of engine-route-20, with the keep-out, gain 13.9% (fill-timing-9).
* The fill keeps off the nets with little setup slack, as above.

The effect was measured on the engine of engine-route-20 with its fill added
to the extraction (runs fill-timing-9 and fill-timing-10):

.. list-table:: The engine's timing at slow with its fill, engine-route-20
   :header-rows: 1

   * - Figure
     - Without fill
     - Fill as grounded metal
     - Fill floating (estimate)
   * - Setup WNS
     - +0.380 ns
     - +0.303 ns
     - +0.306 ns
   * - Setup TNS
     - 0
     - 0
     - 0
   * - Hold WNS at fast
     - +0.047 ns
     - +0.046 ns
     - +0.046 ns
   * - Largest load
     - 75.9% of its limit
     - 82.0%
     - 81.3%

Grounded fill is the upper bound. The floating figures rest on a plate model
of the fill, scaled against the extractor's grounded figures. No pin is over
its load or slew limit with the fill. The top's timing with its fill was not
measured. Its setup slack at slow without fill is +0.492 ns (signoff-top-34),
and its nets carry the same band and keep-out. Before the band and the
keep-out, the first release run's engine read -0.547 ns grounded and
-0.438 ns floating
(fill-timing-3, fill-timing-4). If your sign-off extracts the fill, expect
about 0.08 ns less setup slack on the engine's worst paths at slow.

Antennas
--------

Neither level has a net over the antenna ratio (signoff-engine-29,
signoff-top-34). The abstracts carry no antenna figures, so
your router cannot count the block's gate area on a net that enters a pin.
For the same reason, the antenna check of the top's sign-off skipped the
engines' inputs.
Check antennas on the merged layout, or put a diode beside each of
``abf``'s input pins.

Known limits
------------

The following misses and partial checks stand on these layouts. Each row
names its run.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - DRC
     - no marker from the kit's decks at either level, with the extra rules
       left out as for a release and density not checked. The top reads the
       engines and SRAMs as black boxes.
     - signoff-engine-29, signoff-top-34
   * - LVS
     - both levels pass. The top reads the engines as black boxes, which
       pass at their own level.
     - signoff-engine-29, signoff-top-34
   * - RTL faults of releases 1.0 and 1.0.1
     - a ping-first snapshot cut short opens the ping, so the next complete
       snapshot is processed on the last ping's state. ``SNAP_ERRORS``
       misses a second error at one ``snap_first`` and the beats after a
       discarded snapshot's 24th. ``NORM_START`` written while an engine
       processes a snapshot can leave it busy until a core reset. An engine
       driven alone can deadlock when ``det_ready`` stays low near the end of
       a ping's records (inside ``abf`` the merge never stalls it so).
       The RTL of these layouts mends all four, which stand only in the GDS
       of the two releases.
     - bench runs ``framing_norm`` and ``norm_start``, records bench runs
       ``norm_start``, ``det_stall`` and ``det_slow``
   * - Stale denominators (design review M1)
     - a beam's denominator can be up to eight snapshots old, which
       suppresses a new echo by up to 38.3 dB at its peak (9.4 dB over a
       three-snapshot echo); the refresh every eight snapshots is the
       requirements'
     - ``make precision``, echo-onset section
   * - Metal fill
     - none in the GDS of release 1.0. The GDS of release 1.0.1 and of these
       layouts carry the fill, and every density minimum but TopMetal2's,
       which is the chip's, is met at both levels: Activ 42.14% at the
       engine and 42.25% at the top, Metal5 36.59% and 38.52%
     - handoff-7, flat-timing-15, flat-timing-16
   * - Hold margin at the top
     - +0.011 ns at the fast corner, flat over both levels, at registers
       of the merge unit's first detection buffer whose clock the top's
       clock leaves round delays, then +0.013 ns at the snapshot store
       SRAM's ``A_DIN[2]``. Leave no hold pessimism out of your own
       sign-off there.
     - flat-timing-16
   * - Setup with the fill
     - no timing view counts the fill. With it the engine of engine-route-20
       reads +0.303 ns at slow (grounded) and +0.306 ns (floating,
       estimate). The top's timing with its fill was not measured.
     - fill-timing-9, fill-timing-10

The engine's clock skew, the trunk layers and the rebuild from an empty
build are no longer limits on these layouts. The engine's own skew at slow is
0.331 ns over its 9,620 register clock pins, within the 0.4 ns that
*vela-ABF specification*, section Clocking, sets for an engine
(signoff-engine-29). Flat over both levels the skew is 0.602 ns against
0.8 ns, and the sinks lie from 3.964 to 4.566 ns, within the 5.1 ns of
insertion (flat-timing-16). The latest sinks, registers of the merge unit's
first detection buffer, lie up to 0.17 ns past the window of about 3.6 to
4.4 ns that the same section plans. The rules reports of flat-timing-15 and
flat-timing-16 find no trunk wire off Metal4 and Metal5 in the engine's
3 trunk nets or in the top's 30. The engine's layout was built from an empty
build, and its ``--release`` run ended in SIGNOFF PASS (signoff-engine-29).

Setup and hold are met at both levels, at every corner and in both modes,
and flat over both levels (signoff-engine-29, signoff-top-34,
flat-timing-16).
