Density deck at both levels
===========================

The kit's density deck ran to its end on the filled GDS of both levels. The
inputs are the third release run's layouts (engine-route-12 and top-route-19)
at commit 9bd6a64, streamed with the fill of ``flow/fill.py`` as
``flow/gds.sh`` now adds it. At the top the four engines carry the engine's
own fill. The deck takes its chip area from the layout's extent, since
neither GDS has a shape on 189/0, so the engine is measured over
2139.84 x 1782.9 um and the top over 7435.92 x 3685.5 um.

Both runs were pinned to two cores and given two threads by ``--density_thr``:

.. code-block:: console

   $ taskset -c 8,14 $PYTHON_EXE $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py \
       --path=build/abf_engine/final.gds --topcell=abf_engine --density_only --density_thr=2 --run_dir=DIR
   $ taskset -c 8,14 $PYTHON_EXE $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py \
       --path=build/abf/final.gds --topcell=abf --density_only --density_thr=2 --run_dir=DIR

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Level
     - Time
     - Peak memory
     - Deck's verdict
   * - engine-density-2
     - ``abf_engine``
     - 9.4 minutes
     - 1.9 GB
     - ``Violated rules are : {'TM2.c'}``
   * - top-density-2
     - ``abf``
     - 34.5 minutes
     - 4.0 GB
     - ``Violated rules are : {'TM2.c', 'AFil.g'}``

Results
-------

The engine meets every minimum that the block owns (Activ 35.20%, as in
flat-timing-12). The top misses the global Activ minimum (AFil.g)::

   Activ      Density % = 33.22%  [Min = 35.00%,  Max = 55.00%]
   AFil.g     layer_area_um2 : 9105060.367, area_gap_um2 : 486718.739

No window of 800 x 800 um is under or over its limit at either level. The deck
wrote no marker for AFil.g2, AFil.g3, M1Fil.h to M5Fil.h or M1Fil.k to
M5Fil.k, and none for the slit rules (Slt.i). TM2.c is the chip's, because
TopMetal2 belongs to the chip and neither level draws on it.

The column of the unfilled top was measured on the GDS of top-density-1
(engines without fill) by a short KLayout script that joins each layer's
drawing, fill and mask shapes as the deck does. On the filled engine the same
script gives the deck's figures to the last digit.

.. list-table:: Global density (%)
   :header-rows: 1

   * - Layer
     - Kit's limits
     - Engine, filled
     - Top, without fill
     - Top, filled
   * - Activ
     - 35 to 55
     - 35.20
     - 32.22
     - **33.22**
   * - GatPoly
     - at least 15
     - 24.93
     - 28.54
     - 28.54
   * - Metal1
     - 35 to 60
     - 45.56
     - 20.59
     - 48.44
   * - Metal2
     - 35 to 60
     - 39.44
     - 7.25
     - 45.95
   * - Metal3
     - 35 to 60
     - 41.50
     - 8.43
     - 48.06
   * - Metal4
     - 35 to 60
     - 51.18
     - 9.77
     - 54.37
   * - Metal5
     - 35 to 60
     - 36.19
     - 4.60
     - 38.26
   * - TopMetal1
     - 25 to 70
     - 40.02
     - 5.89
     - 40.89
   * - TopMetal2
     - 25 to 70 (the chip's)
     - 0.00
     - 0.00
     - 0.00
   * - Markers
     -
     - 1 (TM2.c)
     - not run to the end
     - 2 (AFil.g, TM2.c)

Activ at the top
----------------

Outside the four engine outlines the top holds 30.74% Activ (3.73 of
12.14 mm2), against 35.20% inside them. Filler cells cover 10.62 mm2 of those
12.14 mm2 and logic cells 1.04 mm2 (instance outlines in the top cell of the
GDS). Activ fill fits in no row (see *Metal and active fill*), so the top's own
Activ fill adds only 0.56% of the die in the margins, channels and halos, and
the engines' fill adds 0.45%. To meet AFil.g the top needs 486,700 um2 more
Activ, 4.0% of the area outside the engines. That Activ must come from area
without rows, for example by leaving the spine's unused rows out of the
floorplan so that Activ fill can go there, or from cells in the rows that
carry more Activ than filler does. Neither was tried.

Why top-density-1 stalled
-------------------------

The deck does not stall while it computes the density. It stalls while it
writes the report. For every window under its limit, the deck's report writer
ANDs the whole layer with that window in deep mode to print the window's own
figure, and at the top each of these booleans takes a minute or more. The
unfilled top has 86 of its 136 Metal1 windows under 25%, and Metal2 to Metal5
cover only 4.6% to 9.8% of the die, so most of their windows would be under
as well. At 66 s a window, the report of M1Fil.h alone needs over 1.5 hours
on one thread. The deck prints nothing until a rule is finished, which is
why no figure came.

A short KLayout script repeated the deck's steps for Metal1 one by one
(``merged``, ``with_density`` on the base grid of windows, and the report's
``and`` with each window and its ``area``) and timed each step:

.. list-table:: Metal1 steps of rule M1Fil.h, deep mode
   :header-rows: 1

   * - Step
     - Top without fill, 1 thread
     - Engine without fill, 2 threads
   * - Layer area
     - 63 s
     - 28 s
   * - Merge
     - 56 s
     - 27 s
   * - Window grid (``with_density``)
     - 331 s, 86 of 17 x 8 windows under 25%
     - 22 s, 1 of 4 x 3 windows under 25%
   * - Report of one window
     - 66 s for (0,0;800,800), the next not finished after 290 s and stopped
     - 8.9 s

The deck has no flat mode for density. ``run_drc.py --run_mode=flat`` is
passed through, but ``density.drc`` sets deep mode itself. More threads did
not help top-density-1, which had four. The booleans were not traced further.
Each window is a flat box in the top cell that cuts the engine instances, so
the deck probably works through the engines' Metal1 again for each window.

With the fill, no window is under its limit, and the rule takes only the time
of its window grid. On the filled top M1Fil.h took 320 s and M1Fil.k 334 s on
two threads. The run's other long steps were AFil.g2 and AFil.g3 (127 s and
126 s), M2Fil.h and M2Fil.k (153 s and 155 s) and the slit rules (206 s).

Running the deck in sign-off
----------------------------

Both sign-off configurations read ``build/LEVEL/final.gds``, which
``flow/gds.sh`` now writes with the fill, so the deck is enabled with
``density = true`` under ``[decks]`` in ``signoff/abf_engine.toml`` and
``signoff/abf.toml``. The plan below rests on these runs and on ``signoff help
decks`` and ``signoff help``.

- The drc check allows no marker and IHP has no waiver, so TM2.c fails at
  both levels. Each broken rule is an item (``rule/NAME``), and a pending row
  covers a failure only under its own key, so the ``density`` row of
  ``signoff/pending``, which has no colon, stays the project's own. With the
  deck on, replace it with ``abf_engine:drc:rule/TM2.c`` and
  ``abf:drc:rule/TM2.c``, each with a reason that begins with ``tool:``.
  The ``density`` row records that signoff-engine-20 failed the drc check on
  TM2.c in this way. Whether the item key is exactly ``rule/TM2.c`` was not
  read here.
- A ``--release`` run allows nothing open, so with the deck on neither level
  can pass a release while TopMetal2 is left to the chip. Leave it out of the
  release runs and let the rules report, which holds every density figure
  but TopMetal2's minimum, cover density there.
- Turn the deck on at the engine first. It takes about 9 minutes on two
  threads and 1.9 GB, and TM2.c is its only marker.
- Turn it on at the top after AFil.g is met. Before that, run the deck by
  hand on the top (the command above) and check that it ends without a window
  marker. A window under its limit costs a minute or more of report at the
  top, so a fill that leaves windows short can push the run past sign-off's
  time-out, and a time-out fails without naming the windows.
- ``patience`` multiplies every tool's time-out, and the top's configuration
  sets 4. The help does not give the base time-out of drc, so it is not known
  whether 4 covers the main deck and 35 minutes of density together. Keep 4
  and raise it only after a time-out. The engine needs no ``patience``.
- The density process peaked at 4.0 GB on the top. The main deck's processes
  take up to 15 GB each, so run no other DRC beside a sign-off run with the
  deck on.

The rules report runs the same deck on both levels with a time-out of
7,200 s. That covers top-density-2's 34.5 minutes on two threads, and the
report will fail the top on AFil.g until its Activ is met.

Not checked
-----------

- No ``signoff`` run with ``decks.density`` at the top is part of this
  record. At the engine, signoff-engine-20 ran the deck inside ``signoff``
  in 953 s beside other runs, and failed only on TM2.c.
- The unfilled top was not run to the end by the deck, and its column above
  comes from the script.
- How the report's booleans scale with threads was not measured.
- The main deck and LVS on the filled top ran later, in signoff-top-24 and
  in the release run of 1.0.1 (signoff-top-25), and pass.
