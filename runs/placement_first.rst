First placement of both levels
==============================

The engine was placed by ``make flow-ci FLOW_THREADS=4`` at commit 4a5abc3 in
4 minutes 21 seconds: synthesis 2 minutes, floorplan 15 s, power grid 9 s,
placement 120 s, floorplan check 16 s. The top was placed and globally routed
with the engine's abstract from the same RTL. Timing is at the slow corner with
OCV, uncertainty, scan flops and clock gates in. Only ``repair_design`` ran.

Outline
-------

The engine netlist needs about 1.5 mm2 of cells and macros, so at 1.2:1 and
about 50% utilization its outline is 1988.6 x 1656.9 um instead of the planned
1232.6 x 1024.8 um, where it would be about 120% full. The bands between the
SRAMs share the height left over in the plan's 3:2 ratio (686 um for the lanes,
460 um for the tracker). The top follows from the engine at 6906.7 x 3433.5 um,
still 2:1 with 39.9 um channels. The floorplan check passes all 21 items on the
engine.

::

   check: PASS outline                      1988.6 x 1656.9 um, 1.20:1 (1.2:1 wanted)
   check: PASS utilization                  51.2% (45 to 55%)
   check: PASS chain scan_in[0]             2161 flops to scan_out[0], 0 outside clk_core, does not end on a first stage
   check: PASS reserved_tracks              789 of 789 reserved Metal5 tracks blocked
   check: PASS grid_spacing                 0 Metal5 grid shapes within the kit's spacing of a reserved track

``check_power_grid`` found every shape of VDD and VSS connected on the first
engine floorplan and after placement at both levels (design review R4).

Timing
------

.. list-table::
   :header-rows: 1

   * - Level
     - WNS (ns)
     - TNS (ns)
     - Worst path
   * - ``abf_engine``
     - -7.98
     - -2538.5
     - ``u_beams.state[1]`` to ``g_lane[1].u_lane.x_sum0[28]``
   * - ``abf``
     - -16.6
     - -3487
     - ``u_merge.g_buffer[0].u_buffer.count[0]`` to ``u_merge.u_filing.word[10]``

::

   g_lane[1].u_lane.x_sum0[28]$_DFF_P_/D (sg13g2_sdfrbpq_1)    7.92   15.90   -7.98 (VIOLATED)
   g_lane[1].u_lane.x_sum0[30]$_DFF_P_/D (sg13g2_sdfrbpq_1)    7.91   15.82   -7.91 (VIOLATED)

In the engine a state decode with a very large fanout feeds the lane adder in
the same cycle, so about 6.5 ns go to fanout buffers before the adder. The next
paths are the pass-2 update (-5.5 ns), the detection cross product into the
CORDIC (-3.8 ns) and the ring node's read mux (-2.9 ns). At the top the filing
unit's select logic from the buffer counts is the worst, followed by recovery
paths from the one core reset synchronizer that drives about 7,000 top flops
and all four engines across the die (-7.1 to -2.8 ns). Flat synthesis also
merged equal link registers, so that one register drove engines 2 and 3. These
causes go back to the RTL.

Global route
------------

The engine routed globally with no overflow in 150 s, including the tracker
band between the covariance and tracking SRAMs (design review R10). The top
routed globally in 775 s with 27 overflows: 10 in the bus lane, where 257 pins
in 160 um at each edge are too dense, 7 in the north channels, 3 in the south
channels and 1 at the snapshot entry in the west edge channel. The west and east
middle channels had none (design review R2).
