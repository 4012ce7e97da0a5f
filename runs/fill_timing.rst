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
