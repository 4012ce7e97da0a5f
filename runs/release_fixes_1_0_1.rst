Fixes after the first release run of 1.0.1
==========================================

The first release run of 1.0.1 (commit bf863b3) signed the engine off and
failed the top on one antenna net (signoff-top-25). It also left two
measured misses: the engine's setup with its fill read -0.438 ns at slow
(floating fill, estimate, fill-timing-4), and the top's Activ density read
33.22% against the kit's 35% (top-density-2). Commit 42536ac changes the
flow for all three. Each change was tried on copies of that run's databases
before a whole build was started, and this record gives those trials.

The trials ran outside the build folder, on the run's own ``eco2.odb`` and
``eco2.spef`` (top) and ``route.odb`` and ``route.spef`` (engine). The top's
trials ran on three or four threads instead of the flow's six, so their
routes are not the ones that a build gives.

Antennas in the third ECO round
-------------------------------

Every detailed route in the third round takes up and draws again each wire
with extended points, about 2,200 nets at the top, because the router writes
such a wire back without some of its segments. In top-route-20 each of the
five antenna rounds fixed one net and the next route took another over the
ratio. The last was ``u_link0.engine_det_data[30]`` at 247.71 against 200 on
Metal2. Four of the five nets ran from an engine's output to a link register,
whose ``sg13g2_sdfrbpq_1`` data input has 0.226 um2 of gate area. The
engine's output pin is on Metal3, so the Metal2 of such a net reaches the
driver's diffusion only once Metal3 is drawn.

A verbose antenna check of the released top shows why the routes kept
finding new nets. The earlier repairs leave many gates just under the limit:

.. list-table:: Pins of the released top by their largest share of an antenna limit (top-route-20)
   :header-rows: 1

   * - Share of the limit
     - Pins
   * - over 100%
     - 1
   * - over 90%
     - 84
   * - over 80%
     - 158
   * - over 70%
     - 292
   * - over 50%
     - 709

The round now does three things before its first route:

- It puts a ``sg13g2_buf_16`` (1.45 um2 of gate area) beside every gate that
  an engine's output drives, when that gate has less gate area than the
  buffer.
- It sizes up or buffers every gate over 85% of a limit on the second
  round's wires, to 1.6 times the gate area that its ratio needs.
- The antenna rounds use the same margin of 1.6, where they used 1.25, and
  also size the gates over 85% of a limit after each route.

.. list-table:: Trials of the third round on the top of top-route-20
   :header-rows: 1

   * - Run
     - Change
     - Antenna nets after each route
   * - top-route-20
     - none
     - 2, 1, 1, 1, 1 (one left)
   * - eco3-test-7
     - ``sg13g2_buf_8`` beside all 490 gates on the engines' outputs
     - 22, stopped
   * - eco3-test-8
     - ``sg13g2_buf_8`` beside the 282 of them with less gate area
     - 3, 1, stopped
   * - eco3-test-9
     - ``sg13g2_buf_16`` beside the 292 of them with less gate area
     - 2, 1, 1, 0
   * - eco3-test-10
     - as eco3-test-9, and of 88 gates near a limit 32 sized, 52 buffered and 4 left
     - 3, 0, 0

In eco3-test-7 the buffers replaced larger gates that earlier repairs had
put on the links' neighbour nets, and raised their ratios. In eco3-test-8
two nets from an engine stood at 1.19 and 1.09 times the limit on the new
``sg13g2_buf_8`` inputs. No net from an engine went over the limit once the
buffers were ``sg13g2_buf_16``. The nets that still came up in eco3-test-9
were a scan input of the merge unit at 1.05 times the limit, then the
``sg13g2_buf_4`` that the round had put beside it, at 1.24 times after the
next route, which led to the margin of 1.6. In eco3-test-10 the first route
left three nets over a limit, none from an engine: a fanout buffer's input at
1.95 times the limit, and two that every route of this layout has given (the
input of ``load_slew14845`` and a link's ``sample_data[0]`` register). The
round's sizing and diodes cleared them, and neither the next route nor the
load round's route took another net over. The round ended with no router
violation, setup +0.09 ns at slow on its banded extraction and hold
+0.04 ns, in 38 minutes on four threads. eco3-test-10 still used a margin of
1.25 for the nets over a limit in the antenna rounds; 42536ac uses 1.6.

The layout of eco3-test-10 was taken through the final stage and the GDS
step (decaps in its rows, the engines of engine-route-13) and checked by
``signoff --only antenna,routing,slack,electrical,parasitics,drc,lvs``
(signoff-top-27). Antenna, parasitics and slack passed, and no net is over
the ratio. The electrical check failed on one load: ``fanout15195``, a
``sg13g2_buf_1`` that the load round had put on a net of two registers and
seven diodes over the fanout limit, drove 310.4 fF against 300 once routed.
The round now sizes every buffer that its repairs add to ``sg13g2_buf_4``
(29dcc58). The run was stopped by the kernel for want of memory during its
DRC and LVS, beside an engine build and other runs, so they have no result.

Capacitance band for the fill
-----------------------------

The ECO rounds now read the slow corner with 15% more wire capacitance than
sign-off's extraction, and the final stage, the views and sign-off keep the
extraction without it. The value is the engine's measured gain in wire
capacitance with grounded fill (15.3% of all signal nets, fill-timing-1 and
fill-timing-3). Run engine-eco-8 repeated the three ECO rounds and the final
stage of the 1.0.1 release engine with the band, on six threads, from that
run's routed database.

.. list-table:: ECO rounds of the engine without and with the band (slow, flow's own extraction)
   :header-rows: 1

   * - Point
     - engine-route-13, no band
     - engine-eco-8, band 1.15
   * - Before the first round
     - -1.28 ns, TNS -12.43 ns
     - -2.09 ns, TNS -105.06 ns
   * - After the first round
     - -0.55 ns
     - -0.79 ns
   * - After the second round
     - -0.02 ns
     - -0.11 ns
   * - After the third round
     - +0.10 ns
     - -0.06 ns
   * - Final stage, without the band
     - +0.103 ns
     - +0.332 ns

The rounds took 25, 24 and 13 minutes with the band, against 25, 12 and
11 minutes without it.

.. list-table:: The engine with its fill (slow corner unless named)
   :header-rows: 1

   * - Figure
     - Release engine, no band
     - engine-eco-8, band 1.15
   * - Setup WNS without fill
     - +0.103 ns
     - +0.332 ns
   * - Setup WNS, grounded fill
     - -0.547 ns (fill-timing-3)
     - -0.264 ns (fill-timing-5)
   * - Setup TNS, grounded fill
     - not read
     - -0.479 ns
   * - Setup WNS, floating fill (estimate)
     - -0.438 ns (fill-timing-4)
     - -0.168 ns (fill-timing-6)
   * - Setup TNS, floating fill (estimate)
     - not read
     - -0.175 ns
   * - Hold WNS at fast, floating fill
     - not read
     - +0.046 ns
   * - Largest load, floating fill
     - not read
     - 87.7% of its limit
   * - Largest slew, floating fill
     - not read
     - 91.3% of its limit

The band closes the loads and slews and most of the setup, but not all of
it. With grounded fill the worst endpoints are the lane multipliers' low
words (``g_lane[0].u_lane.m1_low[34]``, +0.362 ns without fill and
-0.264 ns with it). The repairs could not bring those paths to the band's
target, since the third round ended at -0.06 ns on its own banded
extraction. A larger band would not move them further. Keeping the fill away
from such nets is the next step.

The GDS step now does so (*Metal fill in the engine's timing*, section Fill
kept off the critical nets). It keeps the metal fill 1.5 um from the wires of
every net under 0.8 ns of setup slack at slow, and 0.5 um beyond them on the
adjacent layers. On the layout of engine-eco-8 the setup at slow then reads
+0.088 ns with grounded fill and +0.197 ns with floating fill (estimate),
hold +0.045 ns at fast, and every density minimum is met, Metal5 by the
least margin at 35.26% (fill-keepout-1).

Decaps in the rows
------------------

The kit's ``sg13g2_fill_8`` holds 37% Activ over its outline and
``sg13g2_decap_8`` holds 50%. Every ECO round now fills its rows with
``sg13g2_decap_8`` and ``sg13g2_decap_4`` where they fit, and with
``sg13g2_fill_2`` and ``sg13g2_fill_1`` in the gaps. The detailed route
stage still places fill cells before it routes. Run decap-1 replaced the
fillers of both released databases (engine-route-13, top-route-20) in the
same way, streamed and filled both GDS with ``flow/gds.sh``, and ran the
kit's density deck on each (engine-density-3, top-density-3).

.. list-table:: Global density with decaps (kit's deck)
   :header-rows: 1

   * - Layer
     - Limits
     - Engine, fill cells
     - Engine, decaps
     - Top, fill cells
     - Top, decaps
   * - Activ
     - 35 to 55
     - 35.20
     - 41.32
     - 33.22
     - **41.77**
   * - GatPoly
     - at least 15
     - 24.93
     - 26.80
     - 28.54
     - 31.12
   * - Metal1
     - 35 to 60
     - 45.56
     - 41.71
     - 48.44
     - 42.86
   * - Metal2
     - 35 to 60
     - 39.44
     - 39.42
     - 45.95
     - 46.01
   * - Metal5
     - 35 to 60
     - 36.19
     - 36.21
     - 38.26
     - 38.29

The deck flagged only TM2.c at both levels, TopMetal2 being the chip's.
Metal3, Metal4 and TopMetal1 did not change. Metal1 falls because the decaps'
own Metal1 leaves less room for fill than the fill cells' rails did.

The first flow placed decaps before routing and found that their Metal1
broke a spacing rule beside some cells, and ``signoff help decks`` warns
that decap cells can break M1.b on this kit. Placed after the detailed
route, they passed the kit's Activ, GatPoly, pSD, NWell, Cont, Metal1 and
Via1 tables, M1.b among them, on the whole engine (19 minutes, no marker)
and on the whole top of signoff-top-27, whose decaps the flow placed
(decap-2, 63 minutes on four threads, no marker). The decaps add leakage:
at the typical corner 0.11 mW for each engine and 0.66 mW for the top's own
rows, 1.08 mW in all, from the Liberty's figures and the cell counts of
decap-1.

Trial build of 42536ac
----------------------

A clean clone of 42536ac was built from an empty build folder at six threads
(engine-route-15), and its twin in another clone beside it
(engine-route-16). This commit has the band, the third round's antenna
changes and the decaps, but not the sizing of the third round's new buffers
(29dcc58) or the fill's keep-out (acd5e3b). The engine took 1 hour
39 minutes, its final stage read +0.27 ns of setup at slow, and the third
round left no antenna net and no router violation. Every stage of the twin's
engine, its filled GDS and its views are equal to the first build's
(*Repeat builds*).

The engine's ``--release`` run (signoff-engine-23) passed 29 checks, DRC and
LVS with the decaps among them, and failed only the record, whose setup
slack and excepted endpoints were those of the layout of 1.0:

::

   FAIL  record       15 of 17 items passed
           fail excepted_endpoints: 1672, recorded as 1664 (within 0.02)
           fail setup_slack_ns: 0.27093, recorded as 0.040137 (within 0.174)

.. list-table:: The engine at release bars before and after the fixes
   :header-rows: 1

   * - Figure
     - signoff-engine-22 (bf863b3)
     - signoff-engine-23 (42536ac)
   * - Setup WNS at slow
     - +0.103 ns
     - +0.271 ns
   * - Hold WNS at fast
     - +0.051 ns
     - +0.050 ns
   * - Power at typical
     - 74.95 mW
     - 75.16 mW
   * - Leakage
     - not read
     - 0.128 mW
   * - IR drop
     - 0.95 mV
     - 1.24 mV
   * - Clock skew
     - 0.292 ns
     - 0.300 ns
   * - Mutants, all and control
     - 27 of 30, 15 of 20
     - 27 of 30, 15 of 20
   * - DRC and LVS
     - pass
     - pass, with decaps

The engine's record was then renewed on this layout by
``signoff --record --only slack,exceptions`` (signoff-engine-24): setup
+0.271 ns, hold +0.050 ns and 1,672 excepted endpoints. The top of the trial
build (top-route-22) and of its twin had not reached their GDS when the runs
were stopped at the end of the session.

Not checked
-----------

- The kit's full DRC and LVS were not run on a layout with decaps.
- The top's setup with its fill was never measured.
- The band was tried on the engine only. The top's ECO rounds take it too.
