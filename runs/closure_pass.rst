Closure pass: corrected outline, clock trees and repairs
=========================================================

The specification's size estimates were corrected to the first synthesis
(85,000 cells for an engine and 37,000 for the top's own logic), with new goals
on the die area of each level. This pass rebuilt both levels on outlines sized
for 50% utilization, with the upper clock levels built by script, the port and
SRAM read registers fixed beside their pins, four RTL fixes for setup, and the
antenna repair made to end. Every run below was made from a clean worktree of
the commit named, pinned to six threads.

Engine outline
--------------

The floorplan sizes the core from the netlist's cell and macro area for 41%
before repair. Repair, the clock tree and hold buffers had added 22% on the
last routed engine, so the routed engine lands near 50%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (signoff-engine-4, a6ed556)
     - After (signoff-engine-7)
   * - Die
     - 1988.64 x 1682.10 um, 3.35 mm2
     - 2139.84 x 1782.90 um, 3.82 mm2
   * - Aspect and utilization
     - 1.18:1, 56.9%
     - 1.20:1, 49.7%
   * - Cells after synthesis
     - 174,302 (85,549 ``sg13g2_buf_1``)
     - 84,517
   * - Setup at slow (endpoints)
     - -1.15 ns (108)
     - -0.69 ns (66)
   * - Hold, worst corner
     - -0.015 ns (output, fast)
     - +0.023 ns
   * - Recovery at slow
     - -0.51 ns (16)
     - met
   * - Clock insertion, mean, and skew
     - 2.34 ns, 0.86 ns
     - 2.08 ns, 0.42 ns
   * - Antenna nets
     - 5
     - 0
   * - DRC
     - not finished
     - no marker
   * - Power, IR drop
     - 79.6 mW, 1.69 mV
     - 74.8 mW, 1.05 mV

Synthesis without ABC's buffering
---------------------------------

ABC's area script ends in ``buffer -c``, which gave the engine 85,549
``sg13g2_buf_1`` that the floorplan stage removed again. The flow now maps with
the project's copy of the area script's mapping steps without that command
(``flow/synth``). Run synth-2: 85,211 cells in 95 s, against 174,302 cells in
106 s.

Repairs that built the misses
-----------------------------

Three flow faults made setup and recovery worse than the logic:

- ``repair_design`` buffered the synchronized reset with ``sg13g2_buf_1``
  alone, ten levels deep, with slews over 1 ns (recovery -0.51 ns). The
  placement stage now sizes up every buffer and bypass mux between a
  synchronizer and the reset pins (152 cells in the engine).
- Setup repair after the tree strung 74 single-load ``rebuffer`` cells in
  series, 40 of them on one lane multiplier's path::

     rebuffer17097/X (sg13g2_buf_1) ... rebuffer17066/X (sg13g2_buf_1)
     -1.55 ns at global route on g_lane[0].u_lane.x_imag0[12] -> m1_low[21]

  Every chained ``rebuffer`` cell is removed after each setup repair. On that
  database the worst slack with placement parasitics went from -0.70 to
  -0.35 ns.
- The antenna diodes of the ECO loaded one buffer to 436 fF against 300
  (run signoff-engine-6). The ECO repairs slew and capacitance again after the
  diodes.

RTL fixes
---------

Each RTL change after the freeze quotes its path in the commit message:
the update's multiply in two cycles, the ring node's register read from the
port register, the q rounding term seeded into the accumulator, and a copy of
the merge buffer's read select for each byte. The bench, the records bench and
the covariance loop check pass on all of them, and the loop stays at 7
cycles.

What is left in the engine
--------------------------

Setup misses by 0.69 ns over 66 endpoints (TNS -5.79 ns), the worst on the
update's partial products and on the ring node's ``port_first``. The ECO reads
-0.15 ns on its own extraction, because it repairs without the 5% derates and
the 1.12 capacitance scaling of sign-off's slow corner. Eleven pins miss the
slew limit by up to 0.14 ns, and the covariance SRAM's ``A_DOUT[46]`` carries
79.8 fF against 64, since its read registers are not yet fixed beside the pins
as the steering SRAM's are.

The engine's scan flush passes on the final netlist: 4 chains, 9,620 flops,
the longest 2,405. With the fill of ``flow/fill.py`` in a copy of the GDS, the
density deck is run by the rules report.

Top on the new engine
---------------------

The top was built on engine-route-4's views at commit cc1f7e3, to global route
(top-groute-8). Its outline is 7435.92 x 3685.50 um (27.4 mm2, 2.02:1), within
the goal, with every channel at 40 um or less. The 594 port registers stand
beside their pins, and the tree builder's clone for the bus's 257 north flops
is gone.

The global route left 6,533 overflows, against 207 on the layouts of a6ed556,
so the detailed route did not converge and was stopped at its third pass
(top-route-3, 14,118 violations). Of the overflow, 4,047 lie in global-route
cells with no capacity, over the west engines beside the snapshot port, where
the router pushed nets out of the full west edge channel:

.. list-table::
   :header-rows: 1

   * - Region (250 um squares)
     - Overflow
   * - west edge, y 1,250 to 2,250 um (snapshot port)
     - 5,511
   * - east edge, y 1,500 to 2,000 um (soundings)
     - 577
   * - bus lane, south and north ends
     - 382

The cause is hold repair after the new tree, which inserted 2,874 hold
buffers for 2,014 endpoints. By location:

.. list-table::
   :header-rows: 1

   * - Where (500 um squares)
     - Hold buffers
   * - south end of the bus lane
     - 1,015
   * - the spine beside the west engines' pins
     - about 1,190
   * - the west edge channel, beside the snapshot port
     - 126
   * - elsewhere
     - about 540

By the cell that each chain of hold buffers ends on, 1,204 chains end on the
merge buffers' registers (``u_merge.g_buffer``), 256 on the bus's south stage,
and about 190 on engine inputs (``sample_data``, ``sample_index``,
``cfg_in_data`` and the SRAM inputs of the spine). Of the 1,204 on the merge
buffers, 1,200 end on a scan input (``SCD``) of a read-select register, and
their chains start at the buffers' entry registers (``g_entry[k].stored``).
These are shift paths: the chains are stitched by location, so they hop
between the entries' gated clock branches and the ungated read-select
registers, whose arrivals the new tree leaves apart. Stitching the chains by
clock branch, or balancing the gated branches to the same arrival, removes
them.

The bus's south flop stage now stands at the south edge, beside its input
pins, but its clock comes from the ``clk_wc`` pin at the north end, 3.5 mm
away, so the input ports' hold needs about 2 ns of delay on each of the 257
bits. The top's own registers are delayed into the engines' arrival window
(5.32 ns at the tree stage, against about 3 ns before), while the port budgets
count from the clock pin. Together with the 777 port buffers these cells crowd
the 40 um channels and the lane's ends. The next run gives the port registers
an early branch of the tree, or the port budgets the registers' latency as
``signoff help timing`` describes, moves the ``clk_wc`` pin to the bus's
south end, and is judged again at global route.

The snapshot port was then spread over every second row of the west edge
channel (commit 5bc7cb9), so that its buffers and select logic sit beside
the registers. At global route (top-groute-9) that took the overflow from
6,533 to 1,255 and the west edge channel's congested cells from 465 to 1,
with the route's own time from 638 s to 170 s. The rest lies at the mouth of
the east middle channel beside the sounding registers (554) and at the two
ends of the bus lane (395), which are the next places to treat the same way,
together with the hold buffers above. Detailed routing was not started on it.

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow
     - West edge channel
     - East edge channel
     - Bus lane
     - Setup at global route
   * - top-groute-8
     - 6,533
     - 465 cells
     - 59 cells
     - 119 cells
     - -0.86 ns
   * - top-groute-9
     - 1,255
     - 1 cell
     - 55 cells
     - 120 cells
     - -0.93 ns

A trial that also left a free slot beside each of the other port registers
(top-groute-10, commit d049b63) cut the congested cells from 458 to 314, the
east edge channel's from 55 to 14, but the overflow rose from 1,255 to 1,336
and the setup estimate fell from -0.93 to -1.11 ns, so it was reverted. The
bus lane's south end (202 overflows) did not change, since its cause is the
hold buffers on the bus inputs.

What was not run on the new layouts
-----------------------------------

``signoff`` of the top, flat timing over both levels, the clock insertion,
skew and slew scripts, the rules report and the top's scan flush need a routed
top and were not run in this pass. Their last figures are from the layouts of
a6ed556 (signoff-top-4, flat-timing-1). The engine's outline, scan flush and
four-state checks passed on engine-route-4.
