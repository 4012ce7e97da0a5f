Minimum-area faults on the engine
=================================

The engine's final GDS has 92,248 minimum-area faults in the kit's deck
(80,671 M2.d, 9,674 M3.d, 1,903 M4.d). Each is a via stack whose pads on one
layer (about 0.08 um2) are the only metal there, below the technology LEF's
0.144 um2. The final DEF holds no routed RECT.

Cause
-----

The detailed router does patch these stacks. The routed database
(``route.odb``) holds 160,078 RECT patches in the nets' own wires, and with
them no shape group on Metal1 to Metal5 is below the minimum area. Parasitic
extraction removes every one of them from the wires. In one session, reading
``route.odb`` and running ``extract_routed`` from ``flow/tcl/extract.tcl``
left the count at 0. ``final.tcl`` writes ``final.odb`` and ``final.def``
after its extraction, so the hand-off DEF, the GDS and the database that
``signoff`` reads have lost the patches. ``eco.tcl`` also extracts right
after reading ``route.odb`` and before its own detailed route, so the same
loss is expected in ``eco.odb``. The rebuilt wires also caused the ECO
stage's router stops on non-orthogonal wires (DRT-1010), which did not occur
on the router's own database (run engine-eco-3).

Fix
---

``final.tcl`` now writes ``final.odb``, ``final.def`` and the netlists before
its extraction, and ``eco.tcl`` reads the extraction of a session of its own
(``route_extract.tcl``) and saves its database before it extracts again. A database and DEF written from ``route.odb`` with no
extraction, streamed by ``flow/gds.sh``, are clean of minimum area and
metal spacing, and ``signoff run --only routing`` passes on them (table
below, column "Router patches kept").

Patch stage
-----------

Before the cause was found, a post-route stage in OpenROAD's Python was
written to add a minimum-width RECT on the track of one of each small group's
vias, checked against the LEF's spacing table to every other shape on the
layer. Run on ``route.odb`` after extraction (the database that ``final.tcl``
wrote), it took 2.5 minutes with 4 threads::

   patch: Metal2: 80671 groups below 0.144 um2 (55 s)
   patch: Metal3: 9674 groups below 0.144 um2 (55 s)
   patch: Metal4: 1903 groups below 0.144 um2 (55 s)
   patch: 92247 patches placed, 1 groups left unpatched (110 s)
   patch: unpatched Metal3 _027572_ at (1726.895, 886.515) um, 0.0609 um2

On ``route.odb`` as routed it finds no group, so once the final stage writes
ahead of extraction it has no work, and it is not part of the flow.

Results
-------

Minimum area was measured with the kit's M1.d to M5.d expressions
(``ext_with_area`` below the LEF's area on the merged layer) and spacing with
the kit's ``metal1`` and ``metaln`` tables (``run_drc.py --table``, widths,
spaces and notches of Metal1 to Metal5). The routing figures are
``signoff run --only routing`` (run min-area-1).

.. list-table::
   :header-rows: 1

   * - Check
     - Extracted (as final.tcl writes)
     - Patch stage
     - Router patches kept
   * - M2.d, M3.d, M4.d
     - 80,671, 9,674, 1,903
     - 0, 1, 0
     - 0, 0, 0
   * - M1.d, M5.d
     - 0, 0
     - 0, 0
     - 0, 0
   * - Metal1 to Metal5 width and spacing tables
     - 7 (M2.b)
     - 7 (M2.b, same places)
     - 0
   * - Routing check, minimum area
     - 17,003, 1,758, 320 (Metal2 to Metal4)
     - 0, 1, 0
     - 0
   * - Routing check, Metal2 spacing
     - 13 markers on 5 nets
     - 13 markers on 5 nets
     - 0

The seven M2.b faults and the 13 routing markers lie on five nets
(``_011245_``, ``_103249_``, ``_127336_``, ``_155380_``, ``net13137``), each
marker naming one net, and are gone when the router's patches are kept. The
patch stage adds no spacing fault, but it does not remove these.

Not checked: the whole kit deck (only the tables above ran), LVS, antennas,
the timing effect of the patches, and the top level, whose ``final.tcl`` run
has the same order of extraction and writing.
