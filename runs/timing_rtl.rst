Placed timing after the RTL changes
===================================

The paths of the first placement went back to the RTL at commit 642696f. The
engine was placed by ``make flow-ci FLOW_THREADS=4`` (engine-place-2). The top
figures come from the same RTL placed on a scratch copy of the checkout with
the engine views of the first trial build (top-place-2), so they are estimates.

.. list-table::
   :header-rows: 1

   * - Level
     - WNS before (ns)
     - WNS after (ns)
     - TNS before (ns)
     - TNS after (ns)
   * - ``abf_engine``
     - -7.98
     - -2.55
     - -2538.5
     - -196.1
   * - ``abf``
     - -16.6
     - -1.28
     - -3487
     - -13.6

In the engine the round and accumulator controls are decoded into flops of
their own, one set for each lane, the x operand is selected inside each lane
one stage earlier, the pass-2 update takes its operands from step flags, and the
cross product, the scaler and the ring register read are registered one stage
earlier. At the top the merge chooses its next record one cycle ahead, every
buffer-to-filing crossing is register to register, the core reset has ten
synchronizer copies (one for each region and one for each engine), and the link
registers are kept apart. Cells rose by 2.4% in the engine and 1.6% in area at
the top. Snapshots take 1,568 cycles instead of 1,560.

::

   u_update.narrow_high0[13]$_DFF_P_/D (sg13g2_sdfrbpq_1)    7.71   10.26   -2.55 (VIOLATED)
   u_update.narrow_low0[13]$_DFF_P_/D (sg13g2_sdfrbpq_1)    7.71   10.13   -2.42 (VIOLATED)

The engine's worst paths are now the 66-bit three-input add of the pass-2 update
and its operand select, and the top's are the snapshot port's word select and the
quotient's rotation stages. Placement is not timing-driven and no
``repair_timing`` runs at this stage, so slack moved by about 1.5 ns between
otherwise equal runs. Both are next steps for the flow.

Two flow faults showed up on the way. The scan stitcher looped forever when a
chain ended on two synchronizer first stages; it now moves the last other flop
to the end. The power grid left VDD shapes at the engine's east edge
unconnected at widths of 2001.12 and 2018.88 um; the floorplan now snaps the
width to a remainder that connected (1988.64 um), and the cause inside pdngen
was not found.
