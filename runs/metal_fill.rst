Metal and active fill
=====================

The engine's streamed GDS has no fill, and the kit's density deck fails it on
every metal layer from Metal1 to TopMetal1 (run on ``final.gds`` of commit
a6ed556, 1988.64 x 1682.1 um). Metal2 to Metal5 are also under the local
minimum of 25% in all 16 windows of 800 x 800 um::

   Metal1     Density % = 27.55%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 11.44%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % =  7.45%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % =  5.87%  [Min = 25.00%,  Max = 70.00%]

Fill
----

``flow/fill.py`` adds boxes on the kit's fill datatype (22) of Activ,
GatPoly, Metal1 to Metal5 and TopMetal1, as plain shapes in the level's top
cell. It reads the layout in KLayout's Python module and works in tiles of
200 um. In each tile it takes every drawn and pin shape of the layer, sized by
the kit's fill space to drawn metal (0.42 um, 3.0 um on TopMetal1) plus one
5 nm grid step, out of the die, and then places boxes by ``fill_region``,
large ones first and smaller ones in what is left, each pass with a pattern
origin of its own. The boxes are snapped to the 5 nm grid at the end.

Other keep-outs:

- Macros (the SRAMs, and at the top the four engines) and their halo of
  4.8 x 3.78 um take no fill on any layer, and their contents are not read.
  The engines' area is filled by the engine's own GDS.
- Metal5 fill keeps 0.42 um from every reserved track (0.20 um wide, every
  fifth track from 0.21 um, read from ``flow/tcl/rules.tcl``). That leaves a
  band of 1.06 um between two tracks, so Metal5 fill is one row of 1.0 um
  boxes in each band.
- Activ and GatPoly fill never lie over an instance. Instance outlines, sized
  by 1.5 um, are their keep-out, so they only fill the die margin.
- TopMetal2 is not filled.

.. list-table:: Fill boxes
   :header-rows: 1

   * - Layer
     - Boxes (um)
     - Space between boxes (um)
   * - Activ
     - 3.0 x 3.0, 1.0 x 1.0
     - 0.45
   * - GatPoly
     - 3.0 x 1.0, 1.0 x 1.0
     - 0.9, and 1.1 to Activ fill
   * - Metal1 to Metal4
     - 2.0 x 2.0, 2.0 x 1.0 or 1.0 x 2.0 along the routing direction, 1.0 x 1.0
     - 0.45
   * - Metal5
     - 5.0 x 1.0, 2.0 x 1.0, 1.0 x 1.0
     - 0.45
   * - TopMetal1
     - 5.0 x 10.0, 5.0 x 5.0
     - 3.05

Two faults were found on the way by a separate space check of the fill
(not part of the flow). ``Region.sized(0, dy)`` in KLayout's Python is read as
``sized(0)`` in mode ``dy``, so the first Metal5 fill touched the reserved
tracks. The script now passes the mode. ``fill_region_multi`` left 151 pairs
of Metal2 boxes closer than 0.42 um (down to 16 nm), where two parts of the
free area meet at a corner and are filled with different origins. The script
now runs its own passes and drops any box closer than the fill space to
another. On the engine that drops boxes in 72 of 90 tiles on Metal2 (about
600 boxes of 287,000).

Results
-------

The density figures are the kit's deck, ``run_drc.py --density_only``, on
``final.gds`` of commit a6ed556 before and after the fill:

.. code-block:: console

   $ $PYTHON_EXE flow/fill.py build/abf_engine/final.gds FILLED.gds
   $ $PYTHON_EXE $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py \
       --path=FILLED.gds --topcell=abf_engine --density_only --density_thr=2 --run_dir=DIR

.. list-table:: Engine density (%)
   :header-rows: 1

   * - Layer
     - Before
     - After
     - Limits
   * - Activ
     - 35.29
     - 35.51
     - 35 to 55
   * - GatPoly
     - 23.40
     - 23.40
     - at least 15
   * - Metal1
     - 27.55
     - 44.23
     - 35 to 60
   * - Metal2
     - 11.44
     - 35.97
     - 35 to 60
   * - Metal3
     - 14.40
     - 38.40
     - 35 to 60
   * - Metal4
     - 12.76
     - 49.04
     - 35 to 60
   * - Metal5
     - 7.45
     - 35.58
     - 35 to 60
   * - TopMetal1
     - 5.87
     - 39.48
     - 25 to 70
   * - Markers
     - 74 (M1.j to M5.j, M2Fil.h to M5Fil.h in 16 windows each, TM1.c, TM2.c)
     - 1 (TM2.c, left to the chip)
     -

Each density run took 9 to 13 minutes with two threads. The fill itself took
3.7 minutes on the engine (one thread, 1.33 million boxes). The GDS grows
from 106 MB to 191 MB. On the top (6982 x 3484 um, with the filled engine
in its GDS) the fill took 7.7 minutes and added 6.7 million boxes in the top
cell, outside the engines, whose contents it does not read. The top's GDS
grows from 212 MB to 724 MB.

The kit's main deck (``run_drc.py --mp=2 --disable_extra_rules
--no_density``) was run on a window of 400 x 400 um of the engine (x 1000 to
1400 um, y 1282 um to the top edge), clipped from the GDS before and after
the fill. The window holds the west end and halo of the steering SRAM, logic,
the die's north edge, the Metal5 reserved tracks and the TopMetal1 grid. Both
runs give the same 761 markers (16 rules, such as Cnt.c, CntB.h1 and M1.a),
identical in rule, cell and place. They come from cells cut at the window's
edge, since the same deck reports no marker on the whole engine without fill.
The fill adds none, and no fill rule (AFil, GFil, MxFil, TM1Fil) has a
marker. It took 5.4 minutes on the filled window.

A plain space and width check of every fill layer on the whole filled engine
(KLayout's ``space_check`` at 0.42 um, 3.0 um on TopMetal1, and
``width_check`` at 1.0 um, 5.0 um on TopMetal1) finds nothing, and no Metal5
fill box lies within 0.42 um of a reserved track.

Open
----

- Metal2 and Metal5 pass with little margin (35.97% and 35.58% against 35%).
  Metal5 is bound by the reserved tracks, which leave 1.0 um of fill in
  every 2.1 um, and by the SRAMs' area, which takes no fill.
- The main deck has not run on the whole filled engine, and the extra rules,
  which hold the fill's own widths and spaces, have not run at all.
- The density deck has not run on the filled top.
- LVS with the fill has not run.
- The fill goes into a copy of the GDS, ``build/abf_engine/final_filled.gds``,
  which the rules report's density deck reads. ``signoff``'s DRC and LVS read
  the unfilled ``final.gds``, so the fill is not part of the signed-off
  layout yet, and the top's GDS carries no fill.
