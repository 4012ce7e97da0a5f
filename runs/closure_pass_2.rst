Second closure pass: sign-off parasitics, hold sources and the top's route
==========================================================================

The first closure pass left the engine at -0.69 ns of setup and the top
unrouted on its new outline, with 1,255 overflows and 2,839 hold buffers at
global route (top-groute-9). This pass gives the flow's repairs sign-off's
parasitics, removes the causes of the top's hold buffers, and reaches a top
global route without overflow. Every run was made from a clean worktree,
pinned to six threads unless noted.

Engine repairs on sign-off's parasitics
---------------------------------------

Sign-off extracts with the kit's rules and scales the wire capacitance through
the SPEF's unit, to 1.12 pF at the slow corner and 0.88 pF at the fast one.
The flow's ECO read the nominal extraction, so it repaired to -0.15 ns where
sign-off then read -0.69 ns (signoff-engine-7). ``flow/tcl/extract.tcl`` now
writes a copy of each extraction for every corner with sign-off's unit, and
the ECO, the final stage and the engine's timing views read those copies.

On the rebuilt engine (engine-route-6) the routed extraction read -1.33 ns
with the scaling, and the ECO's setup repair reached +0.05 ns on it. The
ECO's own extraction after routing read -0.66 ns, and sign-off read the same
(-0.660 ns, signoff-engine-8), so the flow and sign-off now agree. The worst
path runs from ``u_update.load_u_real`` through a chain of ``sg13g2_buf_1``
fanout buffers to ``u_update.narrow_low0[7]``. It had +0.34 ns on the routed
extraction. One of the ECO's slew and fanout repairs put a fanout buffer of
the smallest size into it (``fanout17867``, 0.85 ns with 0.14 pF once
routed). The ECO times a net that its own repairs create with no parasitics,
because the SPEF holds only the nets that existed, so its setup repair never
saw that delay. A trial that repaired setup once more after the ECO's second
repair of slew read the same -0.66 ns (engine-eco-5, on three threads, not
kept). A second repair round on the ECO's own extraction would see the
delay. The ECO script run once more on its own output, with that extraction
as its input (engine-eco-6), started at the same -0.66 ns and stopped in
setup repair with RSZ-0074: the global route of a net that the first round
had created and routed (``fanout17821``) no longer reached its pins. A second
round needs fresh global routes for such nets first, and is not built yet.

Covariance SRAM outputs
-----------------------

The covariance SRAM's output ``A_DOUT[46]`` drove 79.8 fF against the macro's
64 fF, because its read register stood 336 um away. Fixing the 48 read
registers beside the pins, as the steering SRAM's are, pulled the update's
multiplier into two clusters above and below the SRAM, and the routed
extraction read -3.85 ns (engine-route-5, stopped at the ECO). The floorplan
now fixes a ``sg13g2_buf_2`` beside each covariance output pin, kept by the
repairs, and leaves the registers to the placer. The multiplier stayed
together, and the routed extraction read -1.33 ns.

Engine results
--------------

Engine-route-6 was built by the flow of commit badf8a3, with the engine's
chains stitched as before, and signed off at commit 5244c65, whose engine
scripts give the same layout (signoff-engine-8). Every check passed but two:
setup, which is open, and the electrical rules, which failed only because
their pending row was no longer needed. With that row dropped (commit
374fb36), the run ended in SIGNOFF OPEN with setup the only open check
(signoff-engine-9). The scan flush passed on the final
netlist (4 chains, 9,620 flops, the longest 2,405).

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-engine-7 (c839848)
     - signoff-engine-9 (374fb36)
   * - Setup at slow
     - -0.69 ns, 66 endpoints, TNS -5.79 ns
     - -0.66 ns, 49 endpoints, TNS -15.23 ns
   * - Hold at fast
     - +0.023 ns
     - +0.030 ns
   * - Electrical rules
     - 11 slew misses, ``A_DOUT[46]`` at 79.8 fF
     - met
   * - Clock skew, insertion, pin slew
     - 0.42 ns, 2.08 ns, 98 ps
     - 0.41 ns, 2.03 ns, 70 ps
   * - IR drop, power
     - 1.05 mV, 74.8 mW
     - 1.01 mV, 74.9 mW
   * - DRC, LVS, antennas, router
     - clean
     - clean
   * - Mutants caught
     - 28 of 30, 15 of 20
     - 28 of 30, 15 of 20

Hold at the top
---------------

The top's tree stage inserted 2,770 hold buffers for 1,765 endpoints
(top-groute-10). Three causes were found in the tree and the chains:

* The bus's two flop stages were clocked 1.5 ns apart, because ``clk_wc``
  enters at the north edge and its south group hangs on a line of 3.5 mm. The
  port budgets count from the clock's mean arrival, so every input of the
  south stage needed hold delay. ``flow/abf/clock.tcl`` now balances the
  groups of ``clk_wc`` and ``clk_ring`` (1.38 and 2.88 ns before, 2.82 and
  2.87 ns after).
* The scan chains were stitched by location, so they hopped between the
  merge buffers' gated entry branches and the free tree at every few flops,
  and each hop needed a hold buffer in shift mode. At the top, the flops of
  each clock gate are now stitched as one unit, cut into pieces of at most
  128 flops. The engine keeps its chains exactly as before.
* A delay cell of about 0.7 ns went ahead of the top's root to close a gap of
  0.19 ns to the engines' registers, and three buffers then went ahead of
  every engine pin. The delay cell now goes in only where the gap is larger
  than its delay, and buffers close the rest.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-groute-10
     - top-groute-15
   * - Hold buffers at the tree stage
     - 2,770 for 1,765 endpoints
     - 1,192
   * - Top registers at the tree stage (slow)
     - 5.18 ns
     - 4.81 ns
   * - Engine pins
     - 3.25 ns
     - 2.86 ns
   * - Setup after the tree stage's repairs
     - -1.67 ns
     - +0.06 ns

Top global route
----------------

Each trial below started from the floorplan on the views of engine-route-4,
in a worktree of the working tree, and was judged at global route.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow
     - Where
   * - top-groute-11
     - hold causes above
     - 1,032
     - 496 in the die-edge channel beside the sounding registers, 230 at the
       bus lane's ends, 297 on one scan net over an engine
   * - top-groute-12
     - sounding pins in the mouth of the east middle channel, bus pins
       allowed over 400 um
     - 677
     - 295 at the east mouth, 283 at the bus lane's north end
   * - top-groute-13
     - bus pins placed evenly by script
     - 1,363
     - none at the bus lane, 400 at the east mouth, 891 on three nets over
       the west engines
   * - top-groute-14
     - a buffer at a channel mouth for each net between an edge channel and
       the spine, sounding registers 130 um into the channel
     - 658
     - 634 in the east channel's last 250 um
   * - top-groute-15
     - sounding registers at the channel's spine end, port buffers at the
       pins
     - 0
     -

The pin placer had gathered the bus's 257 pins of each end in 100 um beside
their still unplaced registers, so the registers and port buffers packed
below them. ``flow/abf/floorplan.tcl`` now places the pins at an even pitch
over 400 um at each end. The sounding pins now lie in the 40 um mouth of the
east middle channel. Their registers and enable logic filled either the
die-edge channel beside the engines or the mouth itself, so the registers now
stand at the channel's spine end beside their logic, and only the port
buffers and the channel's repeaters sit at the pins.

The global router took some nets between the die-edge channels and the spine
straight over an engine, where it has no capacity, rather than around it
(297 overflows for each). ``flow/abf/channels.tcl`` puts a buffer in the edge
channel at the mouth of the nearest horizontal channel on every such net
before the tree is built (80 nets in top-groute-15), and repairs their slew.

Top-groute-15 read -0.84 ns of setup at global route, where the tree stage
had met it. The global route's estimate reads about 0.6 ns worse than the
extraction.

Top on the new engine
---------------------

The top was built from its floorplan on engine-route-6's views by the flow of
commit 5244c65 (top-route-4). The global route had no overflow, the detailed
route ended without a violation in 15 minutes, and the ECO's reroute left
none either. Its antenna repair took the nets over the ratio from 547 after
detailed route to 60, and its two rounds to 6. The ECO's repair moved about 19,000 cells for
the padding of its diodes, so it took up the wires of 31,355 nets, and it ran
for 32 minutes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ns, slow)
     - Hold (ns, fast)
     - Notes
   * - Tree
     - +0.06
     - +0.01
     - 1,176 hold buffers, 80 nets fed through the channel mouths
   * - Global route
     - -0.84
     -
     - no overflow
   * - Detailed route
     - -0.06 (routed extraction)
     - -0.30
     - no router violation
   * - ECO
     - -0.37 (flow constraints)
     - -0.02
     - 83 hold buffers, no router violation, 6 antenna nets
   * - Final
     - -0.05 (function mode)
     -
     -

Flat over both levels (flat-timing-2), the core clock reaches its registers
and SRAMs between 3.83 and 4.69 ns at the slow corner, within the 5.1 ns
limit but with 0.86 ns of skew against 0.8. The latest are the top's
registers, whose tree was balanced to the middle of the engine's insertion.
Setup misses by -0.66 ns on the engine's own path. Hold misses by up to
0.07 ns at slow and 0.02 ns at fast on the paths from the engines' detection
output registers, which stand at 3.85 ns, to the top's link registers at
4.66 ns. The scan flush passed over both levels (22 chains, 47,208 flops, the
longest 2,405), and every clock pin's slew is within its limit.

The top's whole sign-off run (signoff-top-6) passed DRC, LVS with the engines
as signed-off black boxes, routing, clocks, IR drop (9.53 mV), power, goals,
equivalence, crossings and gate-level simulation. It ended in SIGNOFF FAIL
only because the pending rows of the top's DRC, LVS and clocks had been met,
and because its record still held the a6ed556 top's figures. Its open checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - Slack
     - setup -0.049 ns at slow on one endpoint, hold -0.025 ns at slow on five
       and -0.004 ns at fast on two, from engine 0's detection outputs to the
       top's link registers
   * - Electrical
     - 8 slew misses at slow (1.04 ns against 0.60 at two snapshot SRAM
       inputs), 13 load misses up to 386 fF against 300, one fanout of 9
   * - Antenna
     - one net, ratio 792 against 200
   * - Levels
     - the engine's run is OPEN on its setup

With the met rows dropped, the same checks were run again with ``--record``
(signoff-top-7, commit 77e1109), which wrote the top's figures to
``runs/signoff.csv`` and ended in SIGNOFF OPEN with the same four open
checks and the same figures.

What was not run
----------------

The top's density was not measured, with or without fill, and neither level's
GDS that ``signoff`` reads holds fill. The clock trunks still leave Metal4 and
Metal5 near their roots (the rules report fails ``trunk_layers`` at both
levels), and the engine's filled copy misses the Activ density minimum
(34.72% against 35%) and the deck's AFil.g rule. No release run was made.
