Timing and rules checks
=======================

Five of the project's own checks read the final layouts of both levels:
flat timing over the hierarchy, the core clock's insertion and skew, the slew
at every clock-tree pin, the outline of each level and the manufacturability
rules report. They are run from ``scripts/sta.mk``. Each prints its progress,
ends with a ``PASS`` or ``FAIL`` line and exits non-zero when it fails or
cannot run (a missing tool, file or report section, a line it cannot parse, a
crash or a time-out).

.. list-table::
   :header-rows: 1

   * - Command
     - What it runs
   * - ``make flat-timing``
     - one ``sta`` session for each mode (``func``, ``shift``) and corner
       (slow, fast) on ``build/abf/final.v`` with ``build/abf_engine/final.v``
       as the four engines, then the table of setup and hold WNS and TNS
   * - ``make clock-tree``
     - earliest and latest ``clk_core`` arrival from the same sessions,
       against 5.1 ns insertion and 0.8 ns skew
   * - ``make clock-slew``
     - slew against its limit at every clock-tree pin, from the same sessions
   * - ``make outline``
     - outline, utilization, channels and the 2.1 um grid of each level's
       ``final.odb``
   * - ``make rules-report``
     - trunk layers, padding and reserved tracks of each level's
       ``final.odb``, and the kit's density deck on ``build/abf_engine/final.gds``
   * - ``make -k sta-checks``
     - all of them

``CHECK_THREADS`` (3 unless given) sets the number of sessions run at once and
the cores they are pinned to. ``CHECK_TIMEOUT`` (3,600 s) bounds each tool run.

Flat timing
-----------

A session reads the engine's cells and SRAMs as the flow's stage setup does,
adds the SRAM views named in the top's netlist, links ``abf`` from both
netlists and reads the top's SPEF, then the engine's SPEF once for each of
``u_engine0`` to ``u_engine3`` with ``read_spef -path``. A warning from the
SPEF reader stops the session, because it means a name in the SPEF is not in
the netlist. The mode's SDC is read with ``clock_tree_built`` set, so every
clock is propagated, and a name in it that matches nothing stops the session.
A driver with loads but without parasitics, or with only part of its net
annotated, fails the check.

The clock-tree part takes every ``clk_core`` register clock pin and every
SRAM clock pin (``A_CLK``), and reads the late arrival of the rising edge at
each. Insertion is the latest arrival, and skew is the latest less the
earliest. Both carry the late derate, so the skew reads about 5% high.

No SDC of either level sets ``set_max_transition -clock_path``, so the slew
part says so and holds every pin to its Liberty ``max_transition``. It walks
the clock network from each clock source and reads the timer's slew check on
every net of the network. The tightest clock-pin limit is the SRAM clock pin,
0.595 ns at the slow corner and 0.380 ns at the fast corner.

The final databases do not exist yet. The sessions were run on a test top
written only for this run: a netlist ``abf`` with the engine's ports and four
``abf_engine`` instances, chained through the ring and the scan chains, with a
small SPEF of its own nets. The engine is the placed database in the build
folder (commit 5be5235 with the work tree's placement scripts), globally
routed, with the SPEF that ``estimate_parasitics -global_routing`` wrote, used
for both corners. The engine's own SDC stands in for the top's. There is no
clock tree, so every figure below is far off and only shows that the checks
read the layout.

.. list-table:: Flat timing on the test top (ns, no clock tree, estimate)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
   * - func
     - slow
     - -108.081
     - -1359993.048
     - -288.457
     - -1042541.961
   * - func
     - fast
     - -105.122
     - -391955.237
     - -171.253
     - -760759.423
   * - shift
     - slow
     - -77.700
     - -171421.726
     - -288.457
     - -950274.841
   * - shift
     - fast
     - -74.742
     - -73840.975
     - -171.253
     - -637085.603

.. list-table:: Core clock and clock-tree slew on the test top (no clock tree)
   :header-rows: 1

   * - Corner
     - Sinks
     - Earliest (ns)
     - Latest (ns)
     - Skew (ns)
     - Pins over the slew limit
     - Worst slew (ns)
   * - slow
     - 37,924 registers, 12 SRAMs
     - 100.381
     - 215.709
     - 115.328
     - 37,656 of 38,124
     - 285.5 against 0.595
   * - fast
     - 37,924 registers, 12 SRAMs
     - 26.013
     - 144.976
     - 118.964
     - 34,796 of 38,124
     - 189.8 against 0.380

Each session took 100 to 230 s with three running at once, and about 2 GB.

The sessions report two partly annotated drivers, the flop of ``det_data[53]``
in ``u_engine0`` and ``u_engine3``. In the engine's netlist ``scan_out[0]`` is
assigned from ``det_data[53]``, so one engine net reaches two ports, and at
the top it joins two top nets that the SPEF reader cannot stitch across the
engine. The flat check fails on this until each engine output port has a
driver of its own (a buffer on every output port), which the sign-off
electrical check asks for too.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - Result
   * - placed engine
     - 1988.64 x 1682.10 um, 1.18:1, 52.1% (45 to 55%), height a multiple of
       2.1 um, PASS
   * - test top placed by the first part of the top floorplan script
     - 6982.32 x 3483.90 um, 2.00:1, channels 39.84 and 39.90 um, every engine
       at a multiple of 2.1 um in y, PASS
   * - the same with ``u_engine1`` moved up 1 um
     - south-west channel 40.90 um and ``u_engine1`` at y 40.900 um, FAIL

The limits are those of the floorplan check (aspect within 0.1, 45 to 55%
utilization, channels at most 40 um). The top's outline item holds its aspect
within 0.1 of 2:1 and its die area to the specification's 25.0 to 29.5 mm2,
since the top floorplan derives the width from the engine.

Rules report
------------

The trunk nets are found as the clock tree stage finds them, from each clock
port through single-load buffers to the first net that branches, and at the
top also every net from a clock port to an engine's ``clk_core``. A trunk wire
off Metal4 and Metal5 is allowed only inside 0.5 um of a pin of its net, where
the router leaves the via stack. Padding is checked between each padded cell
and its neighbours in the row, fillers and decaps left out. Every Metal5 wire,
via pad, special wire and pin is held 0.21 um (0.24 um above 0.39 um wide) from
a minimum-width wire on the reserved tracks of ``flow/tcl/rules.tcl``.

.. list-table::
   :header-rows: 1

   * - Layout
     - Trunk layers
     - Padding
     - Reserved tracks
   * - placed engine
     - FAIL, ``clk_core`` not routed
     - PASS, 11,281 padded cells
     - PASS, 36,258 Metal5 shapes
   * - the same with a Metal5 wire on ``clk_core``
     - PASS, Metal5 199.8 um
     - PASS
     - PASS, 36,259 shapes
   * - the same with a Metal3 trunk wire, a Metal5 strap on the track at
       y 210.21 um and a scan flop against its neighbour
     - FAIL, Metal3 50.2 um
     - FAIL, 1 pair
     - FAIL, 1 shape

On a test top with a clock root buffer driving ``u_engine2``, ``u_engine3``
and a second buffer for ``u_engine0`` and ``u_engine1``, the trunk was found
as ``clk_core``, ``root`` and ``west``, all reported as not routed.

The density deck (``run_drc.py --density_only``) ran on a GDS streamed from the
placed engine's DEF with the kit's cell and SRAM layouts, in 1,100 s with three
threads. The placed engine has no signal routing and no fill, so every minimum
fails. TopMetal2 belongs to the chip, which fills it, so a block is held only
to its maximum there.

.. list-table:: Density of the placed engine
   :header-rows: 1

   * - Layer
     - Density
     - Limits
     - Result
   * - Activ
     - 19.32%
     - 35 to 55%
     - FAIL
   * - GatPoly
     - 7.68%
     - at least 15%
     - FAIL
   * - Metal1
     - 24.21%
     - 35 to 60%
     - FAIL
   * - Metal2
     - 3.63%
     - 35 to 60%
     - FAIL
   * - Metal3
     - 3.92%
     - 35 to 60%
     - FAIL
   * - Metal4
     - 8.26%
     - 35 to 60%
     - FAIL
   * - Metal5
     - 3.93%
     - 35 to 60%
     - FAIL
   * - TopMetal1
     - 5.83%
     - 25 to 70%
     - FAIL
   * - TopMetal2
     - 0.00%
     - at most 70% (the chip's minimum)
     - PASS
   * - LBE
     - 0.00%
     - at most 20%
     - PASS

The deck also marked 20 of the 800 um windows below 25% on each of Activ and
Metal2 to Metal5, and 5 on Metal1. The routed engine will need metal and
active fill to pass.

Failures on bad inputs
----------------------

.. list-table::
   :header-rows: 1

   * - Input
     - What the check printed
   * - ``func.sdc`` with ``set_false_path -setup -to [get_ports no_such_port]``
     - ``flat: 2 warnings of names that match nothing``, both ``func``
       sessions failed, exit 1
   * - top netlist missing
     - ``flat: .../abf/final.v is missing`` in every session, exit 1
   * - sessions given 15 s
     - ``flat: func slow failed, timed out after 15 s``, exit 1
   * - results of one session missing
     - ``flat: .../clock_tree_func_fast.txt is missing``, exit 1
   * - the test top without a clock tree
     - ``clock tree: FAIL insertion 215.709 ns``, ``clock slew: FAIL 37656
       clock-tree pins over their slew limit``, exit 1
   * - an engine 1 um off the grid, a layout with rule faults
     - outline and rules FAIL lines above, exit 1
   * - a top layout whose engines have no clock net
     - ``rules: u_engine0/clk_core does not reach a clock port``,
       ``rules: abf FAIL could not run``, exit 1

Not checked
-----------

Nothing here has run on a final database, a clock tree or detailed routing.
The flat sessions have not read the real top's netlist and SPEF, so the
stitching of the top's nets to the engines' ports is tested only on the test
top. The top's rules report and the density deck on a routed and filled engine
have not run. Every SPEF of the final stage is the one typical extraction
written under each corner's name, so flat slow and fast figures will be
estimates.
