Metal fill in the engine's timing
=================================

The engine's hand-off GDS carries the metal fill of ``flow/fill.py``, but the
final stage extracts the routed database, which has no fill, so every timing
figure of the flow and of ``signoff`` is one without fill. Run fill-timing-1
(commit 9bd6a64) measures what the fill adds. It reads the routed engine of
engine-route-12 (the third release run, ``final.odb``), its final
extraction (``final_typ.spef``) and the engine's filled GDS, streamed from the
same database and filled by the flow's GDS step.

Method
------

``flow/fill_timing.py`` reads the fill boxes of Metal1 to Metal5 and
TopMetal1 (datatype 22) from the top cell of the filled GDS and writes them
out with the GDS's die, which the OpenROAD session compares with the
database's. ``flow/tcl/fill_timing.tcl`` then runs four sessions, without and
with fill at the slow and fast corners, each with ``func.sdc`` and the flow's
own extraction (``extract_routed`` of ``flow/tcl/extract.tcl``, sign-off's
capacitance scaling included). In the sessions with fill every box becomes a
special wire of one new net, ``FILL_VSS``, with the signal type ``GROUND``.
The extractor places the wires of supply nets in its search grid as ground,
so the fill is extracted as grounded metal. That is the upper bound of its
capacitance, since floating fill couples to ground in series. Every figure
below is therefore the largest effect that the fill can have in this
extraction, and not the effect of the fill as it is built.

The session without fill repeats the final stage's extraction line for line
(only the date differs), and its slacks are those of signoff-engine-18
(setup +0.040 ns at slow, hold +0.037 ns at fast). The script compares the
capacitance of every signal net in the two nominal extractions and measures,
in the GDS, the fill within 1.0 um of the wires of every 50th signal net on
its own layer and the fill that overlaps them on the layers above and below.

.. code-block:: console

   $ $PYTHON_EXE flow/fill_timing.py --out build/fill_timing --threads 3

The script takes ``build/abf_engine/final.gds``, ``final.odb`` and
``final_typ.spef`` unless they are given with ``--gds``, ``--odb`` and
``--reference``, as they were for this run. It stops when a GDS layer has no
fill, a box does not parse or lies on no routing layer, the dies differ, the
extraction without fill differs from ``final_typ.spef``, a session fails or
times out, or the two extractions hold different nets. The first five of
these stops were seen on bad inputs: an unfilled GDS, a box line without its
last coordinate, a box on Metal9, a die 0.9 um short, and the extraction of
the second ECO round as the reference. The run took 14 minutes on three
threads and 2.6 GB. The results are in ``build/fill_timing/summary.txt``.

Fill and extraction
-------------------

.. list-table:: Fill read from the GDS
   :header-rows: 1

   * - Layer
     - Boxes
     - Share of the die
   * - Metal1
     - 224,644
     - 20.05%
   * - Metal2
     - 364,324
     - 29.36%
   * - Metal3
     - 364,330
     - 29.11%
   * - Metal4
     - 432,900
     - 39.51%
   * - Metal5
     - 242,383
     - 29.66%
   * - TopMetal1
     - 26,223
     - 34.17%

The extractor sees the fill. With it, the extraction took 105 to 140 s
instead of about 40 s, and part of the coupling between signal nets moved to
ground::

   without  [INFO RCX-0045] Extract 104901 nets, 554663 rsegs, 554663 caps, 785636 ccs
   with     [INFO RCX-0045] Extract 104902 nets, 554663 rsegs, 554663 caps, 619880 ccs

Of the 104,890 signal nets, 104,602 gain capacitance, 83 lose a little and
205 are unchanged. The sampled nets show that the gain follows the fill
beside the wires.

.. list-table:: Sampled nets, nominal extraction
   :header-rows: 1

   * - Nets
     - Count
     - Median change
     - Range
   * - with fill within 1.0 um, above or below
     - 1,825
     - +10.57%
     - -0.08% to +68.24%
   * - without
     - 51
     - +1.88%
     - 0 to +12.68%

.. list-table:: Examples among the sampled nets
   :header-rows: 1

   * - Net
     - Fill beside (um2)
     - Fill above or below (um2)
     - Without (fF)
     - With (fF)
   * - ``net10571``
     - 154.4
     - 242.1
     - 161.48
     - 199.34
   * - ``_004599_``
     - 211.4
     - 65.8
     - 70.42
     - 99.83
   * - ``net117``
     - 0
     - 0
     - 3.91
     - 3.93

The sampled nets without fill near them are small (0.5 to 3.9 fF in the
summary's examples). The extractor also counts fill further than 1.0 um away
and two layers off, which the sample does not measure.

Results
-------

.. list-table:: Engine without and with grounded fill
   :header-rows: 1

   * - Figure
     - Without fill
     - With fill
     - Change
   * - Wire capacitance of all signal nets, nominal
     - 616.79 pF
     - 711.38 pF
     - +94.59 pF (+15.34%)
   * - Change per net of 1 fF or more: median, 90%, 99%, largest
     -
     -
     - +10.5%, +24.4%, +43.7%, +94.3%
   * - Setup WNS at slow
     - +0.0401 ns
     - -0.5422 ns
     - -0.5823 ns
   * - Setup TNS at slow
     - 0
     - -41.14 ns
     -
   * - Hold WNS at fast
     - +0.0372 ns
     - +0.0422 ns
     - +0.0050 ns
   * - Hold WNS at slow
     - +0.0769 ns
     - +0.1485 ns
     - +0.0716 ns
   * - Setup WNS at fast
     - +3.4587 ns
     - +3.4465 ns
     - -0.0122 ns
   * - Largest load at slow, share of its limit
     - 88.7%
     - 103.9% (``_147748_/Y``, 0.3116 pF of 0.3 pF)
     - one pin over
   * - Largest slew at slow, share of its limit
     - 86.8%
     - 93.7%
     - none over
   * - ``clk_core`` insertion at slow
     - 2.2596 ns
     - 2.3338 ns
     - +0.0742 ns
   * - ``clk_core`` skew at slow
     - 0.3108 ns
     - 0.2936 ns
     - -0.0172 ns
   * - ``clk_core`` insertion at fast
     - 1.0234 ns
     - 1.0561 ns
     - +0.0327 ns
   * - ``clk_core`` skew at fast
     - 0.1471 ns
     - 0.1465 ns
     - -0.0006 ns

The clock figures are those of the project's clock-tree script, the latest
rising arrival at every register and SRAM clock pin and its spread.

Setup at slow
~~~~~~~~~~~~~

Every one of the 20 worst endpoints without fill fails with it, after a
loss of 0.26 to 0.59 ns. The worst endpoint with fill is a steering address
register, at +0.1383 ns without fill. Its last stage is a
``sg13g2_nand3_1`` that drives net ``_004736_``, whose nominal capacitance
grows from 97.0 to 116.5 fF::

   1    0.1331    1.8009    1.4859   10.3540 v _122621_/Y (sg13g2_nand3_1)
                  1.8018    0.0357   10.3897 v u_steer.port_address[4]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                      -0.5422   slack (VIOLATED)

.. list-table:: Worst setup endpoints at slow without fill
   :header-rows: 1

   * - Endpoint
     - Without (ns)
     - With (ns)
   * - ``u_scaler.low1[31]$_DFF_P_/D``
     - +0.0401
     - -0.3107
   * - ``u_update.wide0[29]$_DFF_P_/D``
     - +0.0514
     - -0.2641
   * - ``g_lane[0].u_lane.m0_low[34]$_DFF_P_/D``
     - +0.0551
     - -0.3682
   * - ``u_update.sum_imag[61]$_DFFE_PP_/D``
     - +0.0562
     - -0.2455
   * - ``u_detect.u_tracker.record_s0[5]$_SDFFCE_PP1P_/D``
     - +0.0608
     - -0.2155

.. list-table:: Worst setup endpoints at slow with fill
   :header-rows: 1

   * - Endpoint
     - Without (ns)
     - With (ns)
   * - ``u_steer.port_address[4]$_DFF_P_/D``
     - +0.1383
     - -0.5422
   * - ``g_lane[0].u_lane.m1_low[34]$_DFF_P_/D``
     - +0.0974
     - -0.4900
   * - ``u_steer.port_address[0]$_DFF_P_/D``
     - +0.1574
     - -0.4661
   * - ``u_update.wide0[22]$_DFF_P_/D``
     - +0.2354
     - -0.4309
   * - ``u_detect.u_tracker.phase[9]$_DFF_P_/D``
     - +0.2094
     - -0.4168

The full lists of 20 are in the summary. Only 4 endpoints are among the
worst 20 both without and with fill. Of the 370 endpoints under 0.5 ns of
slack without fill, the largest loss is 0.7418 ns. The largest loss of any
endpoint is 0.9956 ns, at the enable of a capture clock gate
(``u_capture.u_gate_a.u_cell/GATE``, from +1.1926 to +0.1970 ns).

Hold at fast
~~~~~~~~~~~~

Hold gains on the whole. Of the 20 worst hold endpoints, 14 stay among the
worst 20. The worst, ``u_covariance.u_sram.u_macro/A_DIN[47]``, goes from
+0.0372 to +0.0817 ns, and the new worst, a scan input
(``u_sequencer.snapshot[4]$_DFFE_PN0P_/SCD``), goes from +0.0467 to
+0.0422 ns. The largest loss of any hold endpoint is 0.0210 ns
(``u_covariance.read_data[41]$_DFF_P_/D``, at +1.8 ns), and the largest
among the endpoints under 0.5 ns is 0.0151 ns.

Loads and slews
~~~~~~~~~~~~~~~

At slow the load of ``_147748_/Y`` rises from 0.2660 to 0.3116 pF against
its limit of 0.3 pF, the only pin over a limit. The largest rise is 23.3
points of the limit (``fanout13065/X``, 0.1847 to 0.2547 pF), and the
largest relative rise is 83.2% (``wire10553/X``). The largest slew rise is
21.0 points of the limit (``fanout15412/A``, 1.1877 to 1.7150 ns), and no pin
goes over. At fast the largest rise is 18.3 points for loads and 7.2 points
for slews, and nothing goes over.

Guard bands
-----------

The differences below are the grounded upper bound. In the timer's model,
which takes coupling to other nets as grounded, the fill as built adds less.

.. list-table:: Measured difference per check, grounded fill
   :header-rows: 1

   * - Check
     - Worst figure
     - Largest change at one endpoint or pin
   * - Setup at slow
     - WNS -0.582 ns
     - -0.742 ns among the endpoints under 0.5 ns of slack, -0.996 ns in all
   * - Hold at fast
     - WNS +0.005 ns
     - -0.015 ns among the endpoints under 0.5 ns of slack, -0.021 ns in all
   * - Load at slow
     - largest ratio from 88.7% to 103.9% of the limit
     - +23.3 points of the limit, +83% of a small load
   * - Slew at slow
     - largest ratio from 86.8% to 93.7% of the limit
     - +21.0 points of the limit
   * - Clock at slow
     - insertion +0.074 ns, skew -0.017 ns
     -

Setup is the check that the fill can break. The engine's setup margin of
0.040 ns is far below the 0.58 ns that grounded fill can take, and the
largest losses are on weak gates that drive long wires, as on the steering
address. No load rose by more than 23.3 points of its limit, so on this
layout a load under 76.7% of its limit stays within it. The flow holds loads
under 95% of their limit, and one pin at 88.7% went over. Hold loses at most 0.021 ns at any endpoint, and
its worst slack improves, because the fill slows the data paths more than it
moves the clock.

Not checked
-----------

- Floating fill was not extracted. The extractor has no floating-metal
  model, so the effect of the fill as built lies between zero and these
  figures. The kit's own figures for floating fill were not read.
- The kit's extraction rules were fitted on wires of one width for each
  layer (0.16 um on Metal1, 0.2 um on Metal2 to Metal5, 1.64 um on
  TopMetal1), so fill boxes of 1 to 10 um lie outside their patterns. The
  extracted fill was not checked against a field solver.
- The fill inside the SRAMs, and Activ and GatPoly fill, were not added.
- The ``shift`` mode and the typical corner were not timed with fill.

Floating fill
-------------

Every fill box is an isolated conductor, so the charge that a wire puts on
a box reaches ground only through the box's own capacitance to the metal
around it, and part of it returns. Run fill-timing-2 estimates what the fill
costs as it is built. It reads the same layout, extractions and sessions as
fill-timing-1 and changes only the capacitance that each net gains from the
fill.

The extractor cannot give the couplings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A 16 um Metal2 wire under one 2 x 2 um Metal3 box was extracted with the
flow's extractor and the kit's rules, with the box in four forms:

.. list-table:: One wire and one fill box, nominal extraction
   :header-rows: 1

   * - Box
     - Wire (fF)
     - Box (fF)
     - Couplings
   * - none
     - 1.3211
     -
     -
   * - special wire of a ground net, as in fill-timing-1
     - 1.3968
     -
     -
   * - routed wire of its own signal net, 2 um wide
     - 1.3968
     - 0.3214
     - none
   * - special wire of its own signal net
     - 1.3211
     - not extracted
     -
   * - rectangle in a routed wire
     - OpenROAD aborted
     -
     -

With a net of its own the box is extracted, but the part of the wire's
capacitance that faces the box goes to ground in both nets, even at a
``-coupling_threshold`` of 0.00001 fF. For Metal1 to Metal5 with no
TopMetal2 above, the kit's rules hold a coupling between two wires of one
layer only at their minimum space (0.21 um on Metal2) and lump wider
spaces and crossings into ground capacitance. Fill
keeps 0.42 um from drawn metal, so no extraction can give the couplings
that a floating model needs, and ``flow/fill_float.py`` builds them from
the geometry.

Method
~~~~~~

The script reads the fill boxes and every drawn and pin shape of Metal1 to
TopMetal1 (cells and SRAMs included) from the filled GDS, and each signal
net's routed wires from the database (``flow/tcl/fill_float.tcl``). It
couples them with plate formulas.

.. list-table:: Capacitance model
   :header-rows: 1

   * - Pair
     - Capacitance
   * - Shapes that overlap on adjacent layers
     - ε A / g, with g the dielectric between them (0.55 um up to Metal5, 0.83 um to TopMetal1)
   * - Facing edges on one layer, at most 1.0 um apart
     - ε t L / d, with t the metal thickness, L the common length and d the space
   * - Area of a fill box that no shape covers on the adjacent layer
     - ε A / g to the layer two off, taken as ground (the substrate below Metal1 and Metal2, nothing above Metal5 and TopMetal1)

The permittivity ε of each layer is its area capacitance in the technology
LEF times its height (3.25e-5 to 3.48e-5 pF/um, a relative permittivity of
3.7 to 3.9). The 1,654,804 fill boxes have 4,250,609 couplings among them.
The median box has 0.49 fF, of which 34% goes to other metal, the
substrate and the layers two off, and the rest to other fill.

Each net's own shapes are merged layer by layer before they are coupled.
Where a box still couples more to the nets' wires than to all the metal
around it in the GDS (40 boxes, at patches and pins that the two sources
draw differently), its ground capacitance is raised to match.

For each signal net, the net is at 1 V, every other net and supply at 0 V,
and the fill floats. The fill voltages v solve C\ :sub:`ff` v = c, where
C\ :sub:`ff` is the capacitance matrix of the fill and c holds the net's
couplings to each box, and the net gains Σc − c·v (a Kron reduction). With
v set to c / C\ :sub:`f` box by box, every other box grounded, this is the
series bound Σ c (C\ :sub:`f` − c) / C\ :sub:`f`. Conjugate gradients solve
for the fill within three fill-to-fill steps of the net. Fill further away
is held at 0 V, which can only raise the result, and five steps instead of
three change the share of the 200 nets with the most fill by at most 0.001.

The model's absolute values are not used. Each net's floating share, its
gain with floating fill over its gain with the same boxes grounded, scales
the extractor's own grounded gain node by node. Every node keeps the
couplings of the grounded extraction and gets the ground capacitance
C\ :sub:`g` − (1 − s)(C\ :sub:`with` − C\ :sub:`without`), where C\ :sub:`g`
is its ground capacitance with grounded fill, s the net's share, and
C\ :sub:`with` and C\ :sub:`without` the node's totals in the two
extractions of fill-timing-1. The 3,736 nets that the model finds no fill
beside keep their grounded figures. The resulting SPEF is timed by
``flow/tcl/fill_float.tcl``, which runs the session script of fill-timing-1
with its extraction replaced by a copy of the file. The corner scaling and
every measurement are therefore those of fill-timing-1.

.. code-block:: console

   $ $PYTHON_EXE flow/fill_float.py --grounded build/fill_timing --out build/fill_float --threads 2

``--grounded`` names the output folder of ``flow/fill_timing.py`` on the
same layout, whose four extractions and sessions the script reads. The GDS
and the database are given with ``--gds`` and ``--odb`` as for
fill-timing-1. ``--reuse`` takes the shares of an earlier run in the same
folder and only writes and times the SPEF, and ``--report-only`` compares
the sessions again. The run took 19 minutes and 2.7 GB, of which 13
minutes went to the estimate on one thread. The results are in
``build/fill_float/summary.txt``.

Validation
~~~~~~~~~~

Before every run the script builds three small layouts and compares its
figures with hand calculations from the same formulas: the Metal2 wire
under one Metal3 box with only the layers two off as ground, then a second
box 0.45 um east of the first, then a Metal3 branch of the net 0.5 um west
of the first box. The first case is the series formula, and the others are
the reduction of two floating boxes solved by hand.

.. list-table:: Hand checks
   :header-rows: 1

   * - Case
     - Script (fF)
     - By hand (fF)
   * - One box: wire to box
     - 0.024941
     - 0.024941
   * - One box: box total
     - 0.194397
     - 0.194397
   * - One box: floating gain
     - 0.021741
     - 0.021741
   * - Two boxes: floating gain
     - 0.022394
     - 0.022394
   * - Two boxes: series bound
     - 0.022580
     - 0.022580
   * - Two boxes and the branch: floating gain
     - 0.062363
     - 0.062363

The script stops when a figure differs by more than one part in a million.
With the reach cut to 0.4 um, so that the second box was missed, three
figures differed and the script stopped. It also stops when the wires and
the GDS give different dies, a line does not parse, the two extractions
hold different nets or nodes, a fill voltage leaves 0 to 1 V, the solver
does not converge, or a session fails or does not report that it read the
floating SPEF in place of an extraction. A short line in a reused share file
was seen to stop it, and so were two faults of the script in its first
full runs. Coupling lines that name the other net's node first stopped it with
``net _000011_ has different nodes in the two extractions``, and the script
now finds the net's own end of each coupling. With the layers two off left
out, a fill voltage of 1.0393 V stopped it, because the nets' unmerged wire
shapes coupled more to some boxes than the merged metal of the GDS. The
script now merges each net's shapes and raises such boxes as described
above.

The model tracks the extractor's grounded gain closely but misses the
fringe fields that the kit's rules include. For the 18,675 nets that gain
1 fF or more with grounded fill, the extractor adds 76.32 pF and the model
52.80 pF, with a correlation of 0.959 between nets. The model's gain per
net is a median 0.72 of the extractor's (0.51 to 0.92 from the 10% to the
90% quantile).

Results
~~~~~~~

.. list-table:: Floating share of each net's grounded fill capacitance
   :header-rows: 1

   * - Nets
     - 1%
     - 10%
     - Median
     - 90%
     - Weighted by the grounded gain
   * - Floating fill (101,154 nets)
     - 0.703
     - 0.786
     - 0.866
     - 0.956
     - 0.834
   * - Series bound, other boxes grounded
     - 0.725
     - 0.825
     - 0.892
     - 0.961
     - 0.878

.. list-table:: Engine without fill, with grounded fill and with floating fill (estimate)
   :header-rows: 1

   * - Figure
     - Without fill
     - Grounded (fill-timing-1)
     - Floating (estimate)
   * - Wire capacitance of all signal nets, nominal
     - 616.79 pF
     - 711.38 pF (+15.34%)
     - 695.71 pF (+12.79%)
   * - Change per net of 1 fF or more: median, 90%, 99%, largest
     -
     - +10.5%, +24.4%, +43.7%, +94.3%
     - +9.0%, +20.0%, +35.1%, +72.0%
   * - Setup WNS at slow
     - +0.0401 ns
     - -0.5422 ns
     - -0.4330 ns
   * - Setup TNS at slow
     - 0
     - -41.14 ns
     - -24.94 ns
   * - Failing setup endpoints at slow
     - 0
     - 268
     - 209
   * - Hold WNS at fast
     - +0.0372 ns
     - +0.0422 ns
     - +0.0427 ns
   * - Hold WNS at slow
     - +0.0769 ns
     - +0.1485 ns
     - +0.1484 ns
   * - Setup WNS at fast
     - +3.4587 ns
     - +3.4465 ns
     - +3.4482 ns
   * - Largest load at slow, share of its limit
     - 88.7%
     - 103.9%
     - 101.0% (``_147748_/Y``, 0.3031 pF of 0.3 pF)
   * - Largest slew at slow, share of its limit
     - 86.8%
     - 93.7%
     - 91.9%
   * - ``clk_core`` insertion and skew at slow
     - 2.2596 ns, 0.3108 ns
     - 2.3338 ns, 0.2936 ns
     - 2.3215 ns, 0.2938 ns
   * - ``clk_core`` insertion and skew at fast
     - 1.0234 ns, 0.1471 ns
     - 1.0561 ns, 0.1465 ns
     - 1.0511 ns, 0.1459 ns

Floating fill still costs most of what grounded fill costs. A fill box
couples to far more metal than to any one wire, so only a small part of a
wire's charge returns through it, even though two thirds of the median
box's capacitance goes to other floating fill. For the 370 endpoints under 0.5 ns of slack without fill, the
floating loss is 0.78 to 0.88 of the grounded loss (median 0.84).

The worst endpoints are those of grounded fill, in nearly the same order.
The worst is still the steering address, whose ``sg13g2_nand3_1`` drives
net ``_004736_`` (floating share 0.862). Its load at slow falls from 0.1331
to 0.1301 pF and the slack from -0.5422 to -0.4330 ns::

   1    0.1301    1.7607    1.4549   10.2374 v _122621_/Y (sg13g2_nand3_1)
                  1.7615    0.0349   10.2723 v u_steer.port_address[4]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                      -0.4330   slack (VIOLATED)

.. list-table:: Worst setup endpoints at slow with floating fill
   :header-rows: 1

   * - Endpoint
     - Without (ns)
     - Grounded (ns)
     - Floating (ns)
   * - ``u_steer.port_address[4]$_DFF_P_/D``
     - +0.1383
     - -0.5422
     - -0.4330
   * - ``g_lane[0].u_lane.m1_low[34]$_DFF_P_/D``
     - +0.0974
     - -0.4900
     - -0.3990
   * - ``u_steer.port_address[0]$_DFF_P_/D``
     - +0.1574
     - -0.4661
     - -0.3569
   * - ``u_update.wide0[22]$_DFF_P_/D``
     - +0.2354
     - -0.4309
     - -0.3343
   * - ``u_detect.u_tracker.phase[9]$_DFF_P_/D``
     - +0.2094
     - -0.4168
     - -0.3211

The largest loss of any endpoint is 0.8389 ns (0.9956 ns grounded), at the
capture clock gate's enable, and among the endpoints under 0.5 ns of slack
it is 0.6127 ns (0.7418 ns grounded). Hold loses at most 0.0162 ns at any
endpoint and 0.0115 ns among those under 0.5 ns. Only ``_147748_/Y`` stays
over its load limit, and no slew goes over.

How far the estimate can be trusted
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The floating figures lie under two firm bounds. The grounded figures of
fill-timing-1 bound them from above, and so does the series bound of the
model (0.878 of the grounded gain, weighted), because floating neighbours
can only take more charge back. Three choices of the model push the
estimate toward the grounded figures: the layers two off are taken as
ground although much of them is fill, fill beyond three steps is held at
0 V, and the 3,736 nets without modelled fill keep their grounded gain. Two
push it the other way: nothing is placed above Metal5 and TopMetal1,
where the chip's own TopMetal2 will add ground, and the plate formulas
leave out fringe fields.

The share depends on how a wire's coupling to a box compares with the
box's whole capacitance, not on their size, so the part that the model
misses against the extractor matters only where it falls unevenly. Two
terms are the least certain, and the script was run again with each
changed: the coupling to the layers two off left out entirely
(``--far-scale 0``), and every coupling within one layer doubled
(``--lateral-scale 2``), which takes the model's grounded gain from 0.72
to 1.19 of the extractor's at the median.

.. list-table:: Estimate and its sensitivity
   :header-rows: 1

   * - Figure
     - Grounded (fill-timing-1)
     - Floating (estimate)
     - Layers two off left out
     - Couplings within a layer doubled
   * - Share of the grounded gain, weighted
     - 1
     - 0.834
     - 0.757
     - 0.755
   * - Wire capacitance, nominal
     - +15.34%
     - +12.79%
     - +11.62%
     - +11.58%
   * - Setup WNS at slow
     - -0.5422 ns
     - -0.4330 ns
     - -0.3792 ns
     - -0.3758 ns
   * - Setup TNS at slow
     - -41.14 ns
     - -24.94 ns
     - -18.97 ns
     - -18.62 ns
   * - Failing setup endpoints at slow
     - 268
     - 209
     - 178
     - 176
   * - Largest loss among endpoints under 0.5 ns
     - 0.7418 ns
     - 0.6127 ns
     - 0.5549 ns
     - 0.5468 ns

Both changes lower the share by about 0.08, so the estimate sits at the
top of its range. Take the floating fill as costing 0.75 to 0.84 of what
grounded fill costs in this extraction, and the setup WNS at slow as
-0.38 to -0.43 ns. The extractor's own grounded gain lies between the
model's at the two lateral settings (0.72 and 1.19 of it at the median).
None of these figures was checked against a field solver, and the timer takes every
coupling to another net as grounded, as in fill-timing-1.

Setup guard band
~~~~~~~~~~~~~~~~

Floating fill does not change what fill-timing-1 found. The engine fails
setup at slow by 0.38 to 0.43 ns with the fill as built, where it passes by
0.040 ns without it. In the estimate, every endpoint that fails with
floating fill had less than 0.69 ns of slack without it, so a flat setup
guard band in the flow must exceed 0.69 ns (7.9% of the 8.68 ns period) to
cover the fill on a layout like this one. The figure is set by the
steering address bit 1 (``u_steer.port_address[1]$_DFF_P_/D``), at
+0.6853 ns without fill and -0.0196 ns with floating fill, and the same
endpoint sets it for grounded fill. Most endpoints lose far less: among the
370 under 0.5 ns of slack without fill, the floating loss is 0.29 ns at the
median and 0.47 ns at the 90% quantile. The largest
losses sit on weak cells that drive long wires (the steering address nets
and the capture clock gate's enable), so a margin on the wire capacitance
of such nets, or a stronger driver for them, costs less than a flat slack
margin. With floating fill a net's wire capacitance rises by 9.0% at the
median, 20.0% at the 90% quantile and 35.1% at the 99% quantile. Grounded
fill stays a safe and simple view of the fill for sign-off. On this layout
it overstates the floating WNS by 0.11 to 0.17 ns.

Not checked
~~~~~~~~~~~

- The capacitance model was checked by hand on small layouts and against
  the extractor's grounded gain, but not against a field solver, and the
  kit's own figures for floating fill were not read.
- Fill is coupled only to shapes on its own and the adjacent layers and to
  the layers two off. Diagonal neighbours, fill inside the SRAMs, Activ
  and GatPoly fill, and the chip's metal above the engine were left out.
- The ``shift`` mode and the typical corner were not timed with floating
  fill.

Fill kept off the critical nets
-------------------------------

With the capacitance band of 1.15 in its ECO rounds, the engine of
engine-eco-8 reads +0.332 ns of setup slack at slow without fill, -0.264 ns
with its fill grounded (fill-timing-5) and -0.168 ns with the fill floating
(fill-timing-6, an estimate). Only a few endpoints fail, on the low words of
the lane multipliers (``g_lane[0].u_lane.m1_low[34]`` and others) and one
cross-phase sum, where the ECO rounds ran out of repairs. The GDS step now
keeps the fill away from the wires of every net with little setup slack at
slow, so that those nets gain little capacitance, and fills the rest of the
die as before. Run fill-keepout-1 measured this on the layout of
engine-eco-8.

Method
~~~~~~

``flow/tcl/fill_keepout.tcl`` reads ``final.odb`` with ``func.sdc`` and the
final stage's ``final_slow.spef``, which carries sign-off's capacitance
scaling, and takes every net whose driver has less than 0.8 ns of setup
slack at slow. A driver's slack is that of the worst path through it, so the
nets of every path under the threshold are taken, not only those of each
endpoint's worst path. The step writes the routed wire shapes of those nets
in um, vias left out, to ``build/LEVEL/fill_keepout.txt``. With ``--keepout``
that file, ``flow/fill.py`` keeps the metal fill further from those wires.
Every other shape keeps the plain fill's 0.42 um.

.. list-table:: Keep-out around the critical wires
   :header-rows: 1

   * - Fill layer
     - Space to critical wires of its own layer
     - Margin beyond critical wires of the adjacent layers
   * - Metal1 to Metal4, TopMetal1
     - 1.5 um
     - 0.5 um
   * - Metal5
     - 1.5 um
     - none

The space comes from the kit's extraction rules, which give a wire's
capacitance against the space to the next metal of its layer up to 2.52 um.
For a 0.2 um Metal2 wire with other metal at that space beside it
(``Metal 2 OVER 0``):

.. list-table:: Capacitance of a Metal2 wire against the space to its neighbours
   :header-rows: 1

   * - Space (um)
     - 0.42
     - 1.05
     - 1.26
     - 1.5
     - 1.68
     - 2.1
     - 2.52
   * - aF/um
     - 84.3
     - 52.3
     - 48.8
     - 46.4 (interpolated)
     - 44.7
     - 42.3
     - 40.8

At 1.5 um a wire keeps 5.6 aF/um over its value at 2.52 um, against
43.5 aF/um at 0.42 um, so about seven eighths of the coupling to the fill
beside it is gone. A space of 2.0 um would remove little more, but it keeps
3.0% of the die out of the plain Metal3 fill instead of 2.2%. The rules'
diagonal tables are zero, so the extraction counts no coupling to a box on an
adjacent layer that does not overlap the wire. The margin of 0.5 um, about
the 0.55 um of dielectric between two metal layers, covers the fringe field
that the rules leave out.

Metal5 fill takes no margin from the adjacent layers, because Metal5 has the
least density to spare: 36.23% with the plain fill against the kit's 35%.
With a margin of 1.0 um on every layer, Metal5 fill fell from 29.76% to
27.20% of the die, and with only the overlap of the critical Metal4 wires
kept out, to 28.07%, which leaves about 34.5%. Without the margin it is
28.79%.

.. code-block:: console

   $ LEVEL=abf_engine CORNER=slow openroad -no_init -exit flow/tcl/fill_keepout.tcl
   $ $PYTHON_EXE flow/fill.py build/abf_engine/final_unfilled.gds build/abf_engine/final.gds --top abf_engine --keepout build/abf_engine/fill_keepout.txt

``flow/gds.sh`` runs both at each level. ``KEEPOUT_SLACK`` changes the
threshold, and ``KEEPOUT_ODB``, ``KEEPOUT_SPEF`` and ``KEEPOUT_OUT`` name
other files. ``--keepout-space`` changes the space. Without ``--keepout`` the
fill is that of the plain fill to the byte (checked on engine-eco-8 after the
dates were fixed).

On engine-eco-8 the step took 48 to 64 s on one thread::

   fill keepout:   39 s 317 setup endpoints under 0.8 ns, 2871 nets on their worst paths
   fill keepout:   46 s 105526 drivers read, 14193 nets under 0.8 ns
   fill keepout:   48 s wrote 88138 wire shapes of 14193 nets to build/abf_engine/fill_keepout.txt, 0 nets without a routed signal wire

The 14,193 nets are 13.5% of the signal nets. Their wires are on Metal2
(54,666 shapes), Metal3 (28,497), Metal4 (3,956) and Metal5 (1,019).

The step stops when the database has no routed signal net, the SPEF is
missing or does not parse, more than 2% of the routed nets' drivers lack
parasitics, no setup path is constrained, a net on an endpoint's worst path
has no driver under the threshold, or the nets have no wire shapes. The
first four were seen on bad inputs: the placement database, a missing file,
the SPEF cut at 40 MB, and its first 20,000 nets (85,526 drivers without
parasitics). ``flow/gds.sh`` then stops without a GDS, as it did when
``final_slow.spef`` was missing. ``flow/fill.py`` stops when the file's die differs from the
GDS's, a line does not parse or names no fill layer, and each was seen: a die
1 um short, a line without its last coordinate, and a wire on TopMetal2.

Results
~~~~~~~

The layout was filled with the two commands above in a copy of the build of
engine-eco-8 and measured with ``flow/fill_timing.py`` and
``flow/fill_float.py`` as in fill-timing-5 and fill-timing-6. In the same
copy ``flow/gds.sh`` streamed the layout exactly as before and, after its
date fix, wrote the same GDS, on which the density deck and the DRC tables
ran. The critical nets' capacitance is the sum
over the 13,741 of the 14,193 nets whose names match in the SPEF.

.. list-table:: Engine-eco-8 with the plain fill and with the keep-out
   :header-rows: 1

   * - Figure
     - Without fill
     - Plain fill
     - Keep-out fill (fill-keepout-1)
   * - Setup WNS at slow, grounded
     - +0.3319 ns
     - -0.2638 ns
     - **+0.0884 ns**
   * - Setup TNS at slow, grounded
     - 0
     - -0.48 ns
     - 0
   * - Setup WNS at slow, floating (estimate)
     -
     - -0.1675 ns
     - **+0.1966 ns**
   * - Setup TNS at slow, floating (estimate)
     -
     - -0.17 ns
     - 0
   * - Hold WNS at fast, grounded
     - +0.0504 ns
     - +0.0465 ns
     - +0.0452 ns
   * - Hold WNS at slow, grounded
     - +0.1323 ns
     - +0.1435 ns
     - +0.1530 ns
   * - Setup WNS at fast, grounded
     - +3.4651 ns
     - +3.4510 ns
     - +3.4563 ns
   * - Wire capacitance of all signal nets, nominal
     - 617.87 pF
     - 712.53 pF (+15.32%)
     - 694.42 pF (+12.39%)
   * - Wire capacitance of the critical nets, nominal
     - 75.07 pF
     - 86.88 pF (+15.73%)
     - 78.58 pF (+4.67%)
   * - Change per critical net of 1 fF or more: median, 90%, 99%
     -
     - +11.0%, +24.9%, +44.1%
     - +1.9%, +6.7%, +17.6%
   * - Largest load at slow, share of its limit, grounded
     - 76.8%
     - 91.1%
     - 88.8%
   * - Largest slew at slow, share of its limit, grounded
     - 78.8%
     - 93.6%
     - 92.4%
   * - ``clk_core`` insertion and skew at slow, grounded
     - 2.2562 ns, 0.3084 ns
     - 2.3321 ns, 0.2938 ns
     - 2.3058 ns, 0.3046 ns

The 317 endpoints under 0.8 ns now lose at most 0.25 ns to grounded fill,
where they lost up to 0.63 ns. With grounded fill the worst endpoint is no
longer a lane multiplier but the walk's state register, just above the
threshold, and then the walk's shift register and the capture clock gate's
enable, which has the largest loss of any endpoint:

.. list-table:: Worst setup endpoints at slow with the keep-out fill, grounded
   :header-rows: 1

   * - Endpoint
     - Without fill (ns)
     - Plain fill (ns)
     - Keep-out fill (ns)
   * - ``u_walk.state[0]$_DFF_PN1_/D``
     - +0.8394
     - +0.0430
     - +0.0884
   * - ``g_lane[0].u_lane.m1_low[34]$_DFF_P_/D``
     - +0.3616
     - -0.2638
     - +0.1908
   * - ``u_walk.shift[2]$_DFFE_PN0P_/D``
     - +0.8626
     - +0.1513
     - +0.1922
   * - ``g_lane[0].u_lane.m0_low[34]$_DFF_P_/D``
     - +0.3319
     - -0.0658
     - +0.2221
   * - ``u_capture.u_gate_a.u_cell/GATE``
     - +1.1772
     - +0.1625
     - +0.2385

With the fill floating the worst endpoint is again
``g_lane[0].u_lane.m1_low[34]``, at +0.1966 ns, and no endpoint fails. The
estimate now lies close to the grounded figures on the critical paths: the
endpoints under 0.5 ns lose 0.975 of their grounded loss at the median,
against 0.84 with the plain fill, because 21,638 nets have no fill within the
model's reach and keep their grounded gain. The largest load and slew at
slow with floating fill are 86.8% and 90.4% of their limits (87.7% and 91.3%
with the plain fill), and hold at fast is +0.0463 ns.

The walk's and the clock gate's nets were not kept clear, so they lose
nearly what they lost with the plain fill: 0.75 against 0.80 ns at the
walk's state register and 0.94 against 1.01 ns at the clock gate's enable.
A threshold of 1.0 ns would take them in (523 endpoints, 21,132 nets), but
it took Metal5 fill to 28.51% of the die, which leaves Metal5 at about
34.98%, under the kit's minimum. The threshold
therefore stays at 0.8 ns, and no second setting was timed. The grounded WNS
of +0.088 ns is under the flow's setup band of 0.10 ns, which the fill does
not count.

.. list-table:: Density of the engine, the kit's deck alone
   :header-rows: 1

   * - Layer
     - Kit's limits (%)
     - Plain fill (%)
     - Keep-out fill (%)
   * - Activ
     - 35 to 55
     - 35.22
     - 35.22
   * - GatPoly
     - at least 15
     - 24.93
     - 24.93
   * - Metal1
     - 35 to 60
     - 45.55
     - 44.73
   * - Metal2
     - 35 to 60
     - 39.39
     - 36.71
   * - Metal3
     - 35 to 60
     - 41.51
     - 38.22
   * - Metal4
     - 35 to 60
     - 51.24
     - 46.05
   * - Metal5
     - 35 to 60
     - 36.23
     - 35.26
   * - TopMetal1
     - 25 to 70
     - 40.02
     - 37.06

Both runs of the deck end in ``Violated rules are : {'TM2.c'}``, the chip's
TopMetal2 minimum, and no window of 800 um is marked. The kit's DRC tables
for the fill (``metal1``, ``metaln``, ``metalnfiller``, ``topmetal1``,
``topmetal1filler``, ``activfiller``, density left out) ran 49 rules on the
new GDS in 765 s and 2.8 GB and wrote no marker.

Not checked
~~~~~~~~~~~

- The top was not measured. The step ran on the top of release 1.0.1 (233
  endpoints under 0.8 ns, 2,252 nets, 35 s), and with the keep-out the top's
  own fill lost at most 0.17 points of the die on any layer (Metal4, 22.59%
  to 22.42%). With the engines' smaller fill, Metal5 at the top comes to
  about 37.7% from the 38.26% of top-density-2, but the deck was not run on
  it, and the top's timing with fill was never measured.
- Metal5 keeps 0.26 points over its minimum, so a layout with more critical
  Metal5 wires can fail the density. The rules report's density deck would
  show it.
- The margin on the adjacent layers is not seen by the extraction, and its
  effect was not measured. The critical nets' vias and cell pins keep only
  the plain fill's space, and fill two layers off is not kept away.
- The nets are chosen on the timing without fill. A net whose slack is over
  0.8 ns keeps the plain fill, and on this layout an endpoint over 0.8 ns
  lost up to 0.94 ns.
- The ``shift`` mode and the typical corner were not timed with the fill, and
  neither ``signoff`` nor LVS ran on the new GDS.
