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
200 um, one layer after the other. In each tile it takes every drawn and pin
shape of the layer, sized by the kit's fill space to drawn metal (0.42 um,
3.0 um on TopMetal1) plus one 5 nm grid step, out of the die, and then places
boxes by ``fill_region``, large ones first and smaller ones in what is left,
each pass with a pattern origin of its own. The boxes are snapped to the 5 nm
grid at the end.

Other keep-outs:

- Macros (the SRAMs, and at the top the four engines) and their halo of
  4.8 x 3.78 um take no metal fill, and only their shapes near the outline
  are read. The engines' area is filled by the engine's own GDS.
- Metal5 fill keeps 0.42 um from every reserved track (0.20 um wide, every
  fifth track from 0.21 um, read from ``flow/tcl/rules.tcl``). That leaves a
  band of 1.06 um between two tracks, so Metal5 fill is one row of 1.0 um
  boxes in each band.
- Activ and GatPoly fill never lie inside an instance outline. Outside the
  outlines they keep the kit's AFil and GFil spaces from the device shapes
  of the cells and macros themselves, read up to 3 um around the area that
  no instance covers. A well is a keep-out only along its edges, on both
  sides, so fill may lie inside an NWell as in the kit's own filler. The
  spaces are given in the table below.
- TopMetal2 is not filled.

.. list-table:: Spaces of Activ and GatPoly fill (um)
   :header-rows: 1

   * - Shapes
     - Activ fill
     - GatPoly fill
   * - Activ (drawing, pin and mask)
     - 0.42
     - 1.1
   * - GatPoly and Cont
     - 1.1
     - 1.1
   * - TRANS
     - 1.0
     - 1.1
   * - pSD, nSD:block and SalBlock
     -
     - 1.1
   * - NWell and nBuLay edges
     - 1.0
     - 1.1
   * - PWell:block edges
     - 1.5
     -
   * - Fill of the same layer inside a macro
     - 0.45
     - 0.9
   * - Activ fill
     -
     - 1.1

.. list-table:: Fill boxes
   :header-rows: 1

   * - Layer
     - Boxes (um)
     - Space between boxes (um)
   * - Activ
     - 5.0 x 3.0, 3.0 x 3.0, 5.0 x 2.0, 2.0 x 2.0, 5.0 x 1.0, 2.0 x 1.0, 1.0 x 1.0, each also turned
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

Activ in the core
-----------------

On the engine of a6ed556 the first version of the fill took the density
markers from 74 to 1 (TM2.c), with Activ at 35.51%. On the engine of
handoff-4 it met every minimum but Activ's::

   Activ      Density % = 34.72%  [Min = 35.00%,  Max = 55.00%]
   Violated rules are : {'TM2.c', 'AFil.g'}

That version kept Activ and GatPoly fill 1.5 um from every instance outline
that holds devices. In a row of 3.78 um, the cells above and below sized by
1.5 um leave 0.78 um, less than the smallest 1.0 um box, so Activ fill went
only into the die margin. The margin itself took only one or two columns of
1 x 1 um boxes on the west, east and south edges, and the SRAM halos took
none.

The filler cells cannot take fill either. Every ``sg13g2_fill_1`` to
``sg13g2_fill_8`` holds a GatPoly strip from 1.23 to 2.75 um (in the cell's
own coordinates) and Activ with Cont on both rails, and the 1.1 um space from
GatPoly and Cont covers the whole row. The NWell edge at 1.75 um, with 1.0 um
on each side, closes the rest. No Activ fill fits inside any row, with or
without filler.

The fill now keeps the spaces of the table above from the shapes themselves
and never enters an outline, so it reaches into the SRAM halos and further
into the die margin. Oblong boxes of up to 5 x 3 um fill the narrow strips
(the kit allows Activ fill from 1 to 5 um wide). On the engine of
handoff-4 the Activ fill lies as follows.

.. list-table:: Activ fill on the engine of handoff-4
   :header-rows: 1

   * - Place
     - Before
     - After
   * - West and east margins
     - two columns of 1 x 1 um from 0.45 to 2.9 um
     - one column of 3 x 5 um from 0.45 to 3.45 um
   * - South margin
     - one row of 1 x 1 um
     - one row of 5 x 2 um
   * - North margin
     - 3 x 3 um and 1 x 1 um
     - 5 x 3 um and 5 x 1 um
   * - SRAM halos
     - none
     - mostly 5 x 1 um south, 5 x 2 or 5 x 3 um north, 2 x 5 um west and east of each SRAM
   * - Total
     - 6,871 boxes, 11,751 um2 (0.31% of the die)
     - 2,825 boxes, 30,462 um2 (0.80%), 8,718 um2 of it in the halos

GatPoly fill finds no room in either version, since it keeps 1.1 um from the
Activ fill as well. Its density comes from the cells and stays at 24.92%. The
metal fill is the same in both versions, box for box.

Results
-------

The density figures are the kit's deck, ``run_drc.py --density_only``, on
the engine of handoff-4 without fill, and with the fill before and after the
change of the Activ and GatPoly keep-outs:

.. code-block:: console

   $ $PYTHON_EXE flow/fill.py build/abf_engine/final.gds FILLED.gds
   $ $PYTHON_EXE $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py \
       --path=FILLED.gds --topcell=abf_engine --density_only --density_thr=2 --run_dir=DIR

.. list-table:: Engine density (%), the engine of handoff-4
   :header-rows: 1

   * - Layer
     - Without fill
     - Fill kept 1.5 um from outlines
     - Fill kept from device shapes
     - Limits
   * - Activ
     - 34.41
     - 34.72
     - 35.21
     - 35 to 55
   * - GatPoly
     - 24.92
     - 24.92
     - 24.92
     - at least 15
   * - Metal1
     - 25.52
     - 45.55
     - 45.55
     - 35 to 60
   * - Metal2
     - 10.08
     - 39.40
     - 39.40
     - 35 to 60
   * - Metal3
     - 12.50
     - 41.41
     - 41.41
     - 35 to 60
   * - Metal4
     - 11.70
     - 50.97
     - 50.97
     - 35 to 60
   * - Metal5
     - 6.43
     - 36.25
     - 36.25
     - 35 to 60
   * - TopMetal1
     - 5.85
     - 40.02
     - 40.02
     - 25 to 70
   * - Markers
     - 90 (AFil.g, M1.j to M5.j, M1Fil.h to M5Fil.h in 2 to 20 windows each, TM1.c, TM2.c)
     - 2 (AFil.g, and TM2.c left to the chip)
     - 1 (TM2.c)
     -

Each density run took 7.4 to 9.8 minutes with two threads. The fill takes
3.3 to 3.5 minutes on the engine with one thread (1.0 GB), as before, and
Activ and GatPoly take 9 s of it. On the top of the same build (7435.9 x
3685.5 um, its GDS holding the engines without fill) it takes 6.0 minutes and
3.6 GB, and puts 13,822 Activ boxes (0.56% of the die) at the top level, 8,954
of them in the engines' halos. With the engine's Activ fill copied into the
engine cell of that GDS, the top's Activ fill is the same and no box of it
comes closer than 0.45 um to the engine's own fill.

The kit's main deck (``run_drc.py --mp=2 --disable_extra_rules
--no_density``) was run on two windows of the engine of handoff-4, clipped
from the GDS without fill and from the filled copy:

- x 1000 to 1400 um, y 1282.9 um to the north edge: rows of standard cells
  and filler, the west end of the steering SRAM with its halo on three
  sides, and the north margin (219 Activ fill boxes)
- x 0 to 400 um, y 0 to 400 um: rows of standard cells and filler and the
  west and south margins (147 Activ fill boxes)

.. list-table:: Main deck on the windows
   :header-rows: 1

   * - Window
     - Without fill
     - Filled
   * - North, 400 x 500 um
     - 752 markers in 12 rules, 170 s
     - 752 markers in 12 rules, 198 s
   * - South-west, 400 x 400 um
     - 97 markers in 11 rules, 86 s
     - 97 markers in 11 rules, 77 s

The markers of each pair are identical in rule, cell and place (Cnt.c,
CntB.h1, pSD.c1 and the like). They come from cells cut at the window's
edge, since the same deck finds no marker on the whole engine without fill
(signoff-engine-12). The fill adds none, and no fill rule (AFil, GFil,
MxFil, TM1Fil) has a marker.

The same deck with the extra rules, which hold the fill's own widths and
spaces (AFil.a, AFil.a1, AFil.b and their kind on every layer), gives the
south-west window 417 markers in 25 rules both without and with fill
(163 s and 168 s). On the north window it gives 1,960 markers without fill
and 2,095 with it (555 s and 591 s). The 135 new ones are M1Fil.a1 to
M4Fil.a1 on metal fill boxes that the clip cut at x = 1000 um, x = 1400 um
and y = 1282.9 um, such as::

   M1Fil.a1  edge-pair: (1016.76,1282.9;1015.76,1282.9)|(1015.76,1283.065;1016.76,1283.065)

None of them lies away from the window's edge, and neither window has an
AFil or GFil marker.

A separate check of the Activ fill on the whole filled engine (not part of
the flow) measures its space to Activ, GatPoly, Cont and TRANS, its space to
and enclosure in NWell, its width and its own space with KLayout's checks at
the AFil values. It finds nothing, and with the fill grown by 0.5 um it
reports the space to GatPoly, Cont and NWell on the south-west window.

Open
----

- Activ passes on the engine with little margin (35.21% against 35%). It
  rests on the die margin and the SRAM halos, since no row can take Activ
  fill. At the top, whose rows are mostly filler, Activ reaches 33.22%
  against 35% (top-density-2, *Density deck at both levels*).
- The main deck's extra rules have not run on the whole filled engine, only
  on the two windows.

Since commit 6e118f2 the fill is in the GDS that ``signoff`` reads and
``make handoff`` publishes: ``flow/gds.sh`` streams each level to
``final_unfilled.gds`` and fills it into ``final.gds``. On the third release
run's engine, streamed and filled that way, ``signoff``'s DRC and LVS pass
(signoff-engine-21). The density of both filled levels is recorded in
*Density deck at both levels*, and the fill's effect on the engine's timing
in *Metal fill in the engine's timing*.
