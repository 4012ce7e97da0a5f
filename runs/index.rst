Runs
====

Every run that decided something, failed ones too. Each row names the commit
whose files it ran, and a record below the table gives the cause and the fix.
Figures at the top level rest on engine views: from the engine's tree with
placement parasitics before commit 5d8036c, and from the routed, extracted
engine since. Power and IR drop at the top count each engine with its own run's
power, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - synth-1
     - 76ec80d
     - both
     - synthesis
     -
     -
     -
     -
     -
     - engine 83,187 cells, top 30,251 cells
   * - engine-place-1
     - 4a5abc3
     - ``abf_engine``
     - global placement
     - -7.98
     - -2538.5
     - not timed
     -
     -
     - 1988.6 x 1656.9 um, 51.2%
   * - engine-groute-1
     - 4a5abc3
     - ``abf_engine``
     - global route
     - -8.11
     -
     - not timed
     - 0
     -
     - as engine-place-1
   * - top-place-1
     - 4a5abc3
     - ``abf``
     - global route
     - -16.9
     - -3487
     - not timed
     - 27
     -
     - 6906.7 x 3433.5 um

   * - engine-place-2
     - 642696f
     - ``abf_engine``
     - global placement
     - -2.55
     - -196.1
     - not timed
     -
     -
     - 1988.6 x 1682.1 um, 85,193 cells
   * - top-place-2
     - 642696f
     - ``abf``
     - global placement
     - -1.28
     - -13.6
     - not timed
     - not run
     -
     - 36,942 cells with buffers
   * - engine-place-3
     - 6cadc09
     - ``abf_engine``
     - global placement, setup repair
     - -0.16
     - -1.39
     - not timed
     -
     -
     - 1988.6 x 1682.1 um
   * - top-place-4
     - 6cadc09
     - ``abf``
     - global placement, setup repair
     - +0.21
     - 0.00
     - not timed
     -
     -
     - 6982.3 x 3483.9 um (estimate)
   * - engine-cts-1
     - 6cadc09
     - ``abf_engine``
     - clock tree, setup and hold repair
     - +0.01
     - 0.00
     - +0.04
     -
     -
     - 995 hold buffers
   * - engine-groute-2
     - 6cadc09
     - ``abf_engine``
     - global route, antenna diodes
     - -1.32
     - -162.0
     -
     - 0
     -
     - 330 diodes
   * - engine-route-1
     - 6cadc09
     - ``abf_engine``
     - detailed route, GDS
     - +1.06 (typical extraction)
     - 0.00
     -
     -
     - 0 (router), 13 antenna nets
     - 56.8% utilization
   * - signoff-engine-1
     - 6cadc09
     - ``abf_engine``
     - whole ``signoff`` run, both modes
     - -2.27
     - -80.5
     - -0.10
     -
     - 92,254 (KLayout deck)
     - 85,193 cells
   * - coverage-1
     - ef04a9b
     - both
     - ``signoff --only lock,design,bench,mutants,coverage``
     -
     -
     -
     -
     -
     - lines 98.2% and 98.8%, branches 96.8% and 97.6%
   * - top-cts-1
     - d564e0e
     - ``abf``
     - clock tree with own engine trunk
     - -1.69
     - -86.8
     - +0.03
     -
     -
     - 6 delay cells ahead of the top's tree
   * - top-groute-1
     - d564e0e
     - ``abf``
     - global route
     -
     -
     -
     - 5,550
     -
     - 728 diodes
   * - top-groute-2
     - d44143c
     - ``abf``
     - global route, ten congestion passes
     - -2.20
     - -137.7
     -
     - 3,826
     -
     - no antenna repair
   * - top-route-1
     - d44143c
     - ``abf``
     - detailed route (ten passes), GDS
     - -2.63 (own extraction)
     - -138.9
     -
     -
     - 636 (router), 622 antenna nets
     - 6982.3 x 3483.9 um
   * - signoff-top-1
     - d44143c
     - ``abf``
     - whole ``signoff`` run, both modes
     - -2.96
     -
     - -0.32
     -
     - 550 shorts (routing check)
     - seven checks stopped on a name clash
   * - signoff-top-2
     - 5403708
     - ``abf``
     - ``signoff --only`` the stopped checks, scratch rebuild
     -
     -
     -
     -
     -
     - 210 unlisted crossings, 16 stitched engine scan inputs
   * - min-area-1
     - 744b718
     - ``abf_engine``
     - routed database without extraction, GDS, routing check
     -
     -
     -
     -
     - 0 minimum-area faults (92,254 before)
     -
   * - engine-eco-2
     - 46aaa1a
     - ``abf_engine``
     - ECO stage, scratch, stopped in the first router pass
     - -1.68 (extracted, before repair)
     -
     - -0.13
     -
     - 654,676 (router, first pass)
     - input written after an extraction
   * - engine-eco-3
     - 1c273e9 (working copy)
     - ``abf_engine``
     - ECO stage, scratch
     - -0.74 (extracted)
     - -12.6
     - +0.01
     -
     - 0 (router, five passes), 5 antenna nets
     - 18 minutes
   * - top-groute-3
     - ff21181 (working copy)
     - ``abf``
     - global route, ten passes, scratch
     -
     -
     -
     - 2,458
     -
     - snapshot pins left to the pin placer
   * - top-groute-4
     - ff21181 (working copy)
     - ``abf``
     - global route, ten passes, scratch
     - -1.83
     - -85.9
     -
     - 179
     -
     - each snapshot pin beside its register
   * - top-groute-5
     - ff21181
     - ``abf``
     - global route, fifty passes, antenna repair (stopped)
     - -1.83 (before antennas)
     -
     -
     - 340
     -
     - second antenna round over 20 minutes
   * - top-groute-6
     - f2ae4b6
     - ``abf``
     - global route, ten passes, one antenna round (stopped)
     -
     -
     -
     - 207
     -
     - 667 antenna nets, 348 after jumpers; diode step over 15 minutes
   * - top-groute-7
     - f2ae4b6 (route.tcl without the top's antenna repair)
     - ``abf``
     - global route, ten passes
     - -0.83
     - -23.0
     -
     - 207
     -
     - no antenna repair
   * - engine-route-2
     - f2ae4b6
     - ``abf_engine``
     - detailed route, final with the router's patches kept, GDS
     -
     -
     -
     -
     - 0 (router)
     - 1988.6 x 1682.1 um
   * - signoff-engine-2
     - f2ae4b6
     - ``abf_engine``
     - whole ``signoff`` run, stopped at equivalence for the ECO
     -
     -
     -
     -
     -
     - superseded by signoff-engine-3
   * - engine-eco-4
     - 1c273e9
     - ``abf_engine``
     - ECO stage and final in the build
     - -0.74 (own extraction)
     - -12.6
     - +0.01
     -
     - 0 (router, five passes)
     - 12 minutes
   * - signoff-top-3
     - 4abdab2
     - ``abf``
     - ``signoff --only`` all but drc and lvs
     - -0.46
     -
     - -0.50
     -
     - routing passes, 646 antenna nets
     - snapshot registers 2.1 ns early on a cloned root
   * - top-cts-2
     - 4d9e191
     - ``abf``
     - clock tree, clones behind one delay chain (stopped)
     - -6.57
     - -629.7
     -
     -
     -
     - the chain drove the clone 2 mm away
   * - top-cts-3
     - a6ed556
     - ``abf``
     - clock tree, delay cells for each root
     - -0.42
     - -1.80
     -
     -
     -
     - eleven delay cells for the clone, five for the root
   * - top-route-2
     - a6ed556
     - ``abf``
     - global and detailed route (64 passes), GDS
     - -0.31 (own extraction)
     - -0.31
     -
     - 207
     - 0 (router)
     - 6982.3 x 3483.9 um
   * - signoff-engine-3
     - 1c273e9
     - ``abf_engine``
     - whole ``signoff`` run, both modes (stopped in DRC)
     - -1.15
     -
     - met (output hold -0.015)
     -
     - DRC stopped, out of memory
     - routing, LVS, clocks, IR pass; 5 antenna nets
   * - signoff-top-4
     - a6ed556
     - ``abf``
     - ``signoff --only`` all but drc and lvs, ``--record``
     - -1.00
     -
     - -0.44
     -
     - routing passes, 644 antenna nets
     - port skew passes
   * - signoff-top-5
     - a6ed556
     - ``abf``
     - ``signoff --only drc,lvs``
     -
     -
     -
     -
     - DRC stopped, out of memory
     - LVS waits on the engine's sign-off
   * - signoff-engine-4
     - a6ed556
     - ``abf_engine``
     - ``signoff --only`` all but drc, ``--record``
     - -1.15
     -
     - +0.12 (slow), output hold -0.015 (fast)
     -
     - routing passes, 5 antenna nets
     - clocks pass (skew 0.86 ns), LVS passes
   * - signoff-engine-5
     - a6ed556
     - ``abf_engine``
     - ``signoff --only drc``, alone with two processes (stopped at landing)
     -
     -
     -
     -
     - front-end, back-end and well decks: 0 markers
     - the maximal deck, with the minimum-area rules, unfinished
   * - flat-timing-1
     - a6ed556
     - both
     - project checks on the final layouts
     - -0.653
     - -13.5
     - -0.037
     -
     -
     - skew 1.70 ns, insertion 4.51 ns
   * - synth-2
     - d07080b
     - ``abf_engine``
     - synthesis without ABC's buffering
     -
     -
     -
     -
     -
     - 85,211 cells, 0 sg13g2_buf_1, 95 s (174,302 and 106 s before)
   * - engine-route-3
     - f349fd0
     - ``abf_engine``
     - new outline, RTL as frozen: place to GDS
     - -0.81 (own extraction)
     - -20.0
     - +0.01
     - 0
     - 0 (router), 2 antenna nets
     - 2139.8 x 1780.8 um, 50.0%
   * - signoff-engine-6
     - f349fd0
     - ``abf_engine``
     - whole ``signoff`` run on engine-route-3
     - -1.13
     - -42.8
     - -0.023 (output, fast)
     -
     - 0 (kit decks, extra rules left out)
     - IR 0.96 mV, 79.6 mW, skew 0.43 ns
   * - engine-groute-4
     - 01365af
     - ``abf_engine``
     - trial with the new RTL: place to global route
     - -1.55
     - -153
     - not timed
     - 0
     -
     - chained rebuffer cells found
   * - mutants-engine-2 to -5, mutants-top-2
     - a5e89ac to 3c7a4e7
     - both
     - mutant draws with the new benches
     -
     -
     -
     -
     -
     - see coverage record
   * - antenna-1 to -7
     - a6ed556
     - both
     - antenna repair trials on copies
     -
     -
     -
     -
     -
     - top 644 to 2 nets; see antenna record
   * - handoff-1
     - a6ed556
     - both
     - ``make handoff`` on copies of the final layouts
     -
     -
     -
     -
     -
     - 146 and 788 pins match the GDS
   * - engine-route-4
     - c839848
     - ``abf_engine``
     - new outline and RTL, scripted clock tree: place to GDS and views
     - -0.15 (own extraction)
     - -0.19
     - +0.02
     - 0
     - 0 (router), 0 antenna nets
     - 2139.8 x 1782.9 um
   * - signoff-engine-7
     - c839848
     - ``abf_engine``
     - whole ``signoff`` run on engine-route-4, ``--record``
     - -0.69
     - -5.79
     - +0.023
     -
     - 0 (kit decks, extra rules left out)
     - 49.7%, IR 1.05 mV, 74.8 mW, skew 0.42 ns
   * - top-groute-8
     - cc1f7e3
     - ``abf``
     - new outline on engine-route-4's views: place, tree, global route
     - -0.86
     - -76.3
     - +0.03 (tree stage)
     - 6,533
     -
     - 7435.9 x 3685.5 um, 27.4 mm2; 2,874 hold buffers
   * - top-route-3
     - cc1f7e3
     - ``abf``
     - detailed route of top-groute-8, stopped at pass 3
     -
     -
     -
     -
     - 14,118 (router, pass 3)
     - not converging
   * - top-groute-9
     - 5bc7cb9
     - ``abf``
     - top-groute-8 with the snapshot port registers in every second row
     - -0.93
     - -67.4
     - +0.02 (tree stage)
     - 1,255
     -
     - west edge channel 465 -> 1 congested cells; 2,839 hold buffers
   * - top-groute-10
     - d049b63
     - ``abf``
     - trial: a free slot beside each fixed port register
     - -1.11
     - -77.3
     - +0.02 (tree stage)
     - 1,336
     -
     - congested cells 458 -> 314; reverted
   * - engine-route-5
     - 7057c02 and working tree
     - ``abf_engine``
     - covariance read registers fixed beside the pins, SPEF scaled as at sign-off: place to ECO, stopped
     - -3.85 (routed extraction)
     - -100.6
     - +0.04 (tree stage)
     - 0
     -
     - update's multiplier split around the SRAM
   * - engine-route-6
     - badf8a3
     - ``abf_engine``
     - kept buffers at the covariance outputs, SPEF scaled as at sign-off: place to GDS and views
     - -0.66 (own extraction, scaled)
     - -15.2
     - +0.03
     - 0
     - 0 (router), 0 antenna nets
     - ECO repaired to +0.05 before its second repair of slew
   * - top-groute-11
     - 7057c02 and working tree
     - ``abf``
     - trial on engine-route-4's views: hold causes removed
     - -1.04
     - -74.6
     - +0.03 (tree stage)
     - 1,032
     -
     - 1,292 hold buffers
   * - top-groute-12
     - working tree
     - ``abf``
     - trial: sounding pins in the channel mouth, bus pins over 400 um
     - -1.02
     - -170.4
     - -0.09 (tree stage)
     - 677
     -
     - 1,234 hold buffers
   * - top-groute-13
     - working tree
     - ``abf``
     - trial: bus pins at an even pitch
     - -0.86
     - -63.8
     - not kept
     - 1,363
     -
     - bus lane clear; three nets over the west engines
   * - top-groute-14
     - working tree
     - ``abf``
     - trial: buffers at the channel mouths for nets between edge channels and spine
     - -1.08
     - -87.1
     - -0.04 (tree stage)
     - 658
     -
     - 634 at the east channel's mouth
   * - top-groute-15
     - 5244c65
     - ``abf``
     - trial: sounding registers at the channel's spine end
     - -0.84
     - -86.6
     - +0.01 (tree stage)
     - 0
     -
     - 1,192 hold buffers
   * - engine-eco-5
     - 5244c65 and working tree
     - ``abf_engine``
     - trial: setup repaired again after the ECO's second repair of slew
     - -0.66 (own extraction, scaled)
     - -15.23
     - +0.03
     -
     - 0 (router)
     - no change; not kept
   * - engine-eco-6
     - 95a8f71
     - ``abf_engine``
     - trial: the ECO script again on engine-route-6's ECO output and extraction
     - -0.66 (start)
     - -15.23
     - +0.03
     -
     -
     - stopped in setup repair, RSZ-0074
   * - signoff-engine-8
     - 5244c65
     - ``abf_engine``
     - whole ``signoff`` run on engine-route-6
     - -0.66
     - -15.23
     - +0.030
     -
     - 0 (kit decks, extra rules left out)
     - 49.7%, IR 1.01 mV, 74.9 mW, skew 0.41 ns; electrical rules met
   * - signoff-engine-9
     - 374fb36
     - ``abf_engine``
     - whole ``signoff`` run on engine-route-6 with the electrical row dropped
     - -0.66
     - -15.23
     - +0.030
     -
     - 0 (kit decks, extra rules left out)
     - SIGNOFF OPEN: 29 passed, slack open
   * - top-route-4
     - 5244c65
     - ``abf``
     - on engine-route-6's views: floorplan to GDS
     - -0.05 (own extraction, scaled)
     - -0.05
     - -0.02 (ECO)
     - 0
     - 0 (router), 6 antenna nets
     - 7435.9 x 3685.5 um; 1,176 + 83 hold buffers
   * - flat-timing-2
     - 5244c65
     - both
     - ``make flat-timing clock-tree clock-slew outline-top scan-flush`` on engine-route-6 and top-route-4
     - -0.660
     - -61.0
     - -0.074 (slow), -0.022 (fast)
     -
     -
     - insertion 3.83 to 4.69 ns, skew 0.86 ns; scan flush passes
   * - signoff-top-6
     - 374fb36
     - ``abf``
     - whole ``signoff`` run on top-route-4
     - -0.049
     - -0.05
     - -0.025 (slow), -0.004 (fast)
     -
     - 0 (kit decks, extra rules left out)
     - SIGNOFF FAIL on three met pending rows and the old record; LVS passes; IR 9.53 mV, 369 mW
   * - signoff-top-7
     - 77e1109
     - ``abf``
     - whole ``signoff`` run on top-route-4 with the met rows dropped, ``--record``
     - -0.049
     - -0.05
     - -0.025 (slow), -0.004 (fast)
     -
     - 0 (kit decks, extra rules left out)
     - SIGNOFF OPEN: 26 passed; antenna, slack, electrical, levels open
   * - handoff-2
     - 5244c65
     - both
     - ``make handoff`` on engine-route-6 and top-route-4
     -
     -
     -
     -
     -
     - 34 views; 146 and 788 pins match the GDS
   * - engine-eco-7
     - 3db4822
     - ``abf_engine``
     - trial: the second ECO round (``eco2.tcl``) on engine-route-6's ECO output and extraction
     - +0.03 (own extraction, scaled)
     - 0.00
     - +0.03
     -
     - 0 (router), 0 antenna nets
     - from -0.66; 14 cells resized, 4 buffers; 635 s; kept as engine-route-7
   * - top-eco-1
     - 3db4822
     - ``abf``
     - trial: the second ECO round on top-route-4's ECO output, on engine-route-6's views
     - +0.08 (own extraction, both corners loaded)
     - 0.00
     - -0.00
     -
     - 0 (router), 1 antenna net after two antenna rounds
     - from -0.37; 30 buffers for 23 load and 9 slew misses, 27 hold buffers; 992 s; not kept
   * - engine-route-7
     - f40d39d
     - ``abf_engine``
     - engine-route-6 with the second ECO round of engine-eco-7: final stage, GDS and views
     - +0.03 (own extraction, scaled)
     - 0.00
     - +0.03
     - 0
     - 0 (router), 0 antenna nets
     - the first round's stamp rewritten, its steps unchanged
   * - signoff-engine-10
     - f40d39d
     - ``abf_engine``
     - whole ``signoff`` run on engine-route-7, ``--record``
     - +0.026
     - 0.00
     - +0.031
     -
     - 0 (kit decks, extra rules left out)
     - SIGNOFF FAIL only on the met pending row for slack; every check passed; 74.9 mW, IR 1.00 mV
   * - signoff-engine-11
     - 2404f64
     - ``abf_engine``
     - whole ``signoff`` run on engine-route-7, ``--release``
     - +0.026
     - 0.00
     - +0.031
     -
     - 0 (kit decks, extra rules left out)
     - SIGNOFF PASS: 30 passed, the record's 17 figures matched
   * - top-route-5
     - f40d39d
     - ``abf``
     - floorplan to GDS on engine-route-7's views, link registers with 0.12 ns of hold uncertainty, second ECO round at a margin of 10%
     - +0.07 (own extraction)
     - 0.00
     - +0.03
     - 0
     - 0 (router), 1 antenna net by the flow's count
     - 1,208 hold buffers at the tree stage; global route 37 s
   * - signoff-top-8
     - f40d39d
     - ``abf``
     - whole ``signoff`` run on top-route-5, ``--record``
     - +0.068
     - 0.00
     - +0.034 (fast)
     -
     - 0 (kit decks, extra rules left out)
     - SIGNOFF FAIL only on the met slack row; open: antenna (1 net), electrical (4 slew, 9 load, 1 fanout); levels pass
   * - flat-timing-3
     - f40d39d
     - both
     - ``make flat-timing clock-tree clock-slew outline`` on engine-route-7 and top-route-5
     - +0.026
     - 0.00
     - +0.031 (fast), +0.076 (slow)
     -
     -
     - flat timing passes; skew 0.939 ns against 0.8 (3.753 to 4.692 ns); clock slew and outlines pass
   * - top-route-6
     - 68f260b
     - ``abf``
     - top-route-5's first ECO round with a second round at a margin of 30%
     - +0.07 (own extraction)
     - 0.00
     - +0.03
     -
     - 0 (router), 0 antenna nets
     - 75 buffers for 50 load and 33 slew misses; 1,098 s
   * - flat-timing-4
     - 68f260b
     - both
     - ``make flat-timing clock-tree clock-slew outline`` and ``make scan-flush`` on engine-route-7 and top-route-6
     - +0.026
     - 0.00
     - +0.031 (fast)
     -
     -
     - as flat-timing-3; scan flush passes (4 and 22 chains, 9,620 and 47,208 flops)
   * - signoff-top-9
     - 59b4cee
     - ``abf``
     - whole ``signoff`` run on top-route-6, ``--record``, stopped in its DRC
     - met
     -
     - met
     -
     - not finished
     - antenna passes; open: electrical (1 slew, 3 load, 1 fanout); the build lacked the engine's sign-off report, so the DRC read the engines flat; stopped
   * - top-route-7
     - 4ed3875
     - ``abf``
     - top-route-5's first ECO round with a second round at a margin of 50% and fanout splits
     - +0.06 (own extraction)
     - 0.00
     - +0.03
     -
     - 0 (router), 1 antenna net
     - 1 net split; jumper rounds put no jumper; 1,731 s
   * - flat-timing-5
     - 4ed3875
     - both
     - ``make flat-timing clock-tree clock-slew outline``, ``make scan-flush`` and ``make rules-report`` on engine-route-7 and top-route-7; ``make four-state loop-check`` at 68f260b
     - +0.026
     - 0.00
     - +0.029 (fast), +0.076 (slow)
     -
     -
     - flat timing passes, every driver annotated; skew 0.939 ns (3.751 to 4.691 ns); clock slew, outlines, scan flush, four-state and loop check pass; rules: trunk_layers fails at both levels
   * - signoff-top-10
     - 4ed3875
     - ``abf``
     - whole ``signoff`` run on top-route-7, ``--record``, stopped in its DRC
     - +0.062
     - 0.00
     - +0.029 (fast)
     -
     - not finished
     - the build lacked the engine's sign-off report, so the DRC read the engines flat (13.5 GB); open before it: antenna (1 net), electrical (2 slews)
   * - signoff-top-11
     - 4ed3875
     - ``abf``
     - whole ``signoff`` run on top-route-7, ``--record``, with signoff-engine-11's report in the build
     - +0.062
     - 0.00
     - +0.029 (fast)
     -
     - not finished
     - ended in an LVS error: the engine's GDS, streamed again after signoff-engine-11 with new dates in its headers, no longer matched the engine's sign-off report (closure pass 4); antenna and electrical open, all other checks before it pass
   * - handoff-3
     - 4ed3875
     - both
     - ``make rules-report``, ``make handoff`` and ``make handoff-publish`` on engine-route-7 and top-route-7
     -
     -
     -
     -
     -
     - 34 views; 146 and 788 pins match the GDS; rules: padding and reserved tracks pass, trunk_layers fails at both levels; engine's filled copy misses Activ (34.72%)

   * - signoff-engine-12
     - e867b5e
     - ``abf_engine``
     - whole ``signoff`` run on engine-route-7, its GDS streamed again with fixed dates, ``--release``
     - +0.026
     - 0.00
     - +0.031
     -
     - 0 (kit decks, extra rules left out)
     - SIGNOFF PASS: 30 passed, the record's 17 figures matched
   * - top-route-8
     - 0f51417
     - ``abf``
     - top-route-7 with the third ECO round (``eco3.tcl``): final stage and GDS
     - +0.04 (own extraction)
     - 0.00
     - +0.03
     -
     - 0 (router), 0 antenna nets
     - 3 SRAM inputs buffered, 2 buffers sized from buf_1 to buf_8, one diode round; 602 s
   * - signoff-top-12
     - 0f51417
     - ``abf``
     - whole ``signoff`` run on top-route-8, ``--record``, with signoff-engine-12's report in the build
     - +0.060
     - 0.00
     - +0.029 (fast)
     -
     - 0 (kit decks, extra rules left out)
     - SIGNOFF FAIL only on the antenna and electrical pending rows, which had nothing left to cover; every check passed; 369.3 mW, IR 9.53 mV
   * - flat-timing-6
     - 0f51417
     - both
     - ``make flat-timing clock-tree clock-slew`` on engine-route-7 and top-route-8
     - +0.026
     - 0.00
     - +0.029 (fast), +0.076 (slow)
     -
     -
     - flat timing and clock slew pass; skew 0.940 ns (3.751 to 4.691 ns)
   * - signoff-top-13
     - 9e42144
     - ``abf``
     - whole ``signoff`` run on top-route-8, ``--release``
     - +0.060
     - 0.00
     - +0.029 (fast)
     -
     - 0 (kit decks, extra rules left out)
     - SIGNOFF PASS: 31 passed, the record's 18 figures matched
   * - top-route-9
     - 3511e77
     - ``abf``
     - tree stage to GDS from top-route-5's placement, the tree balanced on Metal4's wire figures; third round on macro inputs and antennas
     - -0.28 (own extraction)
     - -5.34
     - +0.03
     - 0
     - 0 (router), 0 antenna nets
     - 620 hold buffers at the tree stage; setup missed on ``rst_core_n``'s ``set_max_delay`` through a reset fanout tree; not signed off
   * - flat-timing-7
     - 3511e77
     - both
     - ``make flat-timing clock-tree clock-slew`` on engine-route-7 and top-route-9
     - +0.026
     - 0.00
     - +0.030 (fast), +0.076 (slow)
     -
     -
     - flat timing, clock tree and clock slew pass; skew 0.518 ns (3.815 to 4.332 ns) at slow, 0.270 ns at fast
   * - top-route-10
     - a1ed230
     - ``abf``
     - top-route-9's second-round output with a third round that sizes for setup first
     - +0.12 (own extraction)
     - 0.00
     - +0.03
     -
     - 0 (router), 0 antenna nets
     - 4 reset tree buffers sized up
   * - flat-timing-8
     - a1ed230
     - both
     - ``make flat-timing clock-tree clock-slew`` on engine-route-7 and top-route-10
     - +0.026
     - 0.00
     - +0.030 (fast), +0.076 (slow)
     -
     -
     - as flat-timing-7
   * - signoff-top-14
     - a1ed230
     - ``abf``
     - whole ``signoff`` run on top-route-10, ``--record``
     - +0.116
     - 0.00
     - +0.030 (fast)
     -
     - 0 (kit decks, extra rules left out)
     - SIGNOFF FAIL on electrical only: one load of 319 fF against 300 at ``snd_data[40]``; 368.1 mW; figures recorded
   * - top-route-11
     - 656dfbe
     - ``abf``
     - top-route-9's second-round output with a third round that repairs slew and load at 10% margin, then sizes for setup
     - +0.12 (own extraction)
     - 0.00
     - +0.03
     -
     - 0 (router), 0 antenna nets
     - 1 buffer on 5 nets, 4 cells sized, 2 SRAM inputs buffered; 646 s
   * - flat-timing-9
     - 656dfbe
     - both
     - ``make flat-timing clock-tree clock-slew outline``, ``make scan-flush four-state loop-check`` on engine-route-7 and top-route-11
     - +0.026
     - 0.00
     - +0.030 (fast), +0.076 (slow)
     -
     -
     - as flat-timing-7; outlines pass; scan flush (4 and 22 chains, 9,620 and 47,208 flops), four-state and loop check pass
   * - signoff-top-15
     - fe84bf6
     - ``abf``
     - whole ``signoff`` run on top-route-11, ``--release``, against signoff-top-14's record
     - +0.116
     - 0.00
     - +0.030 (fast)
     -
     - 0 (kit decks, extra rules left out)
     - SIGNOFF PASS: 31 passed, the record's 18 figures matched; 368.1 mW, IR 9.53 mV
   * - handoff-4
     - 656dfbe
     - both
     - ``make rules-report``, ``make handoff`` and ``make handoff-publish`` on engine-route-7 and top-route-11
     -
     -
     -
     -
     -
     - 34 views; 146 and 788 pins match the GDS; rules: padding and reserved tracks pass, trunk_layers fails at both levels (top 346.3 um in 52 wires); engine's filled copy misses Activ (34.72%)

   * - engine-route-8
     - 72280a6
     - ``abf_engine``
     - release run from an empty build: ``make all``, engine from synthesis to its views
     - +0.05 (own extraction)
     - 0.00
     - +0.03
     -
     - 0 (router)
     - placement equal to engine-route-7's; the clock tree stage mirrored 39,483 cells against 39,484 on equal inputs, so the later stages differ
   * - top-route-12
     - 72280a6
     - ``abf``
     - release run from an empty build: ``make all``, top from synthesis to GDS on engine-route-8's views
     -
     -
     -
     -
     - 0 (router), 1 antenna net left by the third round
     - ``make all`` took 2.5 hours
   * - signoff-engine-13
     - 72280a6
     - ``abf_engine``
     - whole ``signoff`` run on engine-route-8, ``--release`` (``make signoff SIGNOFF_FLAGS=--release``)
     - +0.052
     - 0.00
     - +0.031 (fast)
     -
     - 0 (kit decks, extra rules left out)
     - SIGNOFF PASS: 30 passed, the record's 17 figures matched; 74.9 mW, IR 1.01 mV, skew 0.41 ns
   * - signoff-top-16
     - 72280a6
     - ``abf``
     - whole ``signoff`` run on top-route-12, ``--release``
     -
     -
     -
     -
     - 0 (kit decks, extra rules left out)
     - SIGNOFF FAIL: antenna (one net, ratio 300.5 against 200 on Metal2 at a flop's scan input) and electrical (loads of 339.9 and 303.9 fF against 300); 29 passed, the record's 18 figures matched
   * - top-route-13
     - 6fba6d2
     - ``abf``
     - top-route-12's second-round output with the third round corrected: a buffer beside a pin that no larger cell serves
     -
     -
     -
     -
     - 0 antenna nets
     - the final extraction read the two loads at 0.35 and 0.30 pF
   * - signoff-top-17
     - 6fba6d2
     - ``abf``
     - whole ``signoff`` run on top-route-13, ``--release``
     -
     -
     -
     -
     -
     - stopped after its first checks, since the loads were known to miss
   * - top-route-14
     - 1fa82d9
     - ``abf``
     - top-route-12's second-round output with the third round corrected again: drivers over their load limit on the routed extraction sized up first, and the drivers of gates that the antenna rounds load
     -
     -
     -
     -
     - 0 (router), 0 antenna nets
     - one net left without a wire (a new buffer's net without a guide), which the router did not report
   * - signoff-top-18
     - 1fa82d9
     - ``abf``
     - whole ``signoff`` run on top-route-14, ``--release``
     -
     -
     -
     -
     -
     - stopped after routing failed on the open net; electrical, slack, corners and antenna had passed
   * - top-route-15
     - 6194487
     - ``abf``
     - top-route-12's second-round output with the third round's antenna changes within an incremental global route and a stop on unrouted nets
     - +0.08 (own extraction)
     - 0.00
     - +0.03
     -
     - 0 (router), 1 antenna net
     - every load within its limit on the final extraction; ``hop_data[24]`` at 574 against 200 on Metal2, rerouted by the round's last load repair; 1,285 s
   * - signoff-top-19
     - 6194487
     - ``abf``
     - whole ``signoff`` run on top-route-15, ``--release``
     - +0.084
     - 0.00
     - +0.028 (fast)
     -
     - 0 (kit decks, extra rules left out)
     - SIGNOFF FAIL on antenna alone: hop_data[24] at 574 against 200 on Metal2; 30 passed, the record's 18 figures matched; 368.2 mW
   * - flat-timing-10
     - 6194487
     - both
     - ``make sim-checks sta-checks`` on engine-route-8 and top-route-15
     - +0.052
     - 0.00
     - +0.028 (fast), +0.069 (slow)
     -
     -
     - clk_core 3.813 to 4.326 ns at slow, skew 0.513 ns; clock slew, outlines, scan flush, four-state and loop check pass; rules: trunk layers fail (engine 4 wires, top 51 wires), engine's filled copy misses Activ (34.72%)
   * - handoff-5
     - 6194487
     - both
     - ``make handoff`` on engine-route-8 and top-route-15
     -
     -
     -
     -
     -
     - 34 views; 146 and 788 pins match the GDS; not published
   * - skew-engine-1
     - 72280a6 with one line
     - ``abf_engine``
     - engine-route-7's placement with its tree balanced on Metal4's figures, routed
     -
     -
     -
     -
     -
     - skew 0.309 ns on the routed extraction at slow (own script), 0.439 ns on engine-route-7's
   * - trunk-top-1
     - bb5150e
     - ``abf``
     - top-route-5's placement: tree with the strap clearance, global route, trunk stage, detailed route
     -
     -
     -
     -
     -
     - 14 trunk buffers moved off straps, 30 trunk nets drawn; detailed route stopped on DRT-0206 at ``clk_wc``
   * - trunk-top-2
     - 084216e
     - ``abf``
     - as trunk-top-1 with the trunk's wires fixed
     -
     -
     -
     -
     - 0 (router)
     - trunk layers pass: 30 nets, no wire off Metal4 and Metal5
   * - engine-route-9
     - 67af330
     - ``abf_engine``
     - engine-route-7's placement: tree on Metal4's figures, trunk stage, routing, two ECO rounds, views
     - -0.01
     -
     -
     -
     - 0 (router)
     - trunk layers and reserved tracks pass; skew 0.303 ns (own script)
   * - signoff-engine-14
     - 67af330
     - ``abf_engine``
     - whole ``signoff`` run on engine-route-9, ``--record``
     - -0.010
     -
     -
     -
     - 0 (kit decks)
     - stopped after DRC and LVS had passed; setup missed at one endpoint
   * - engine-route-10
     - 183bf9f
     - ``abf_engine``
     - engine-route-9's second round with the third round
     - +0.06 (own extraction)
     -
     -
     -
     - 0 (router)
     - all three rules pass; skew 0.308 ns (own script)
   * - signoff-engine-15
     - 183bf9f
     - ``abf_engine``
     - whole ``signoff`` run on engine-route-10, ``--record``
     - +0.055
     - 0.00
     - +0.035 (fast)
     -
     - 0 (kit decks, extra rules left out)
     - SIGNOFF PASS, 29 passed; insertion 2.07 ns, skew 0.293 ns, 74.9 mW
   * - top-route-16
     - 67af330
     - ``abf``
     - top from synthesis on engine-route-9's views, with the third round before 6fba6d2
     - -0.67
     - -5.16
     -
     -
     - 0 (router)
     - trunk layers fail again after the ECO rounds (15 wires on 9 nets); setup missed on the merge unit's read select
   * - eco-trunk-1
     - 15650ef
     - both
     - first and second ECO rounds on top-route-16's routed database, first on engine-route-9's, trunk kept
     -
     -
     -
     -
     - 0 (router)
     - no trunk wire taken up; every trunk net keeps its wire points layer by layer
   * - eco3-test-1
     - e53d651
     - ``abf``
     - third round on eco-trunk-1's second round, repairs in each antenna round's incremental route
     -
     -
     -
     -
     -
     - stopped on RSZ-0074 in the second antenna round
   * - eco3-test-2
     - 32a6cb4 without the port-only take-up
     - ``abf``
     - as eco3-test-1, a whole global route at each round's start and the repairs in an incremental route of their own
     - -0.70
     -
     - +0.01
     -
     - 0 (router), 1 antenna net
     - read select chain as in top-route-16
   * - eco3-test-3
     - 32a6cb4
     - ``abf``
     - as eco3-test-2, extended wires taken up on port nets only
     - -0.65
     - -4.44
     - +0.01
     -
     - 0 (router), 0 antenna nets
     - a ``sg13g2_buf_1`` that the round added drives 0.21 pF
   * - eco3-test-4
     - 2fb43ab
     - ``abf``
     - setup repaired in an incremental route of its own after the repair of slew and load
     - +0.06
     - 0.00
     - +0.01
     -
     - 0 (router), 0 antenna nets
     -
   * - eco3-test-5
     - fde1ed4
     - ``abf``
     - one incremental route per antenna round, the load round after them
     - +0.07
     - 0.00
     - +0.01
     -
     - 0 (router), 0 antenna nets
     - two antenna rounds and one load round
   * - eco3-test-6
     - 44093be
     - ``abf``
     - every extended wire taken up again, clock-net gates left to diodes
     - +0.07
     - 0.00
     - +0.03
     -
     - 0 (router), 0 antenna nets
     - four antenna rounds and the load round
   * - signoff-engine-16
     - 88a7cd7
     - ``abf_engine``
     - whole ``signoff`` run, ``--release``, on the second release run's engine with the third round of 88a7cd7
     - -0.00056
     -
     -
     -
     - 0 (kit decks, extra rules left out)
     - SIGNOFF FAIL: parasitics (6 clock nets of the ``clock_trunk`` rule open or partial) and setup at one endpoint below a balance buffer sized for its antenna ratio; the run was stopped with the top at detailed route
   * - engine-route-11
     - 44093be
     - ``abf_engine``
     - second release run from an empty build (clone of 15650ef); the third round by 44093be after four attempts
     - +0.06 (own extraction)
     - 0.00
     - +0.04
     -
     - 0 (router), 0 antenna nets
     - rules report: all three rules pass; 49.6% utilization
   * - signoff-engine-17
     - 44093be
     - ``abf_engine``
     - whole ``signoff`` run on engine-route-11, ``--release``
     - +0.055
     - 0.00
     - +0.039 (fast)
     -
     - 0 (kit decks, extra rules left out)
     - SIGNOFF PASS: 30 passed, the record's 17 figures matched; 75.0 mW, IR 0.95 mV, clock-pin slew 76 ps
   * - skew-engine-2
     - 44093be
     - ``abf_engine``
     - the project's clock tree script on engine-route-11's final extraction, slow
     -
     -
     -
     -
     -
     - insertion 2.258 ns, skew 0.311 ns over 9,623 register and 3 SRAM clock pins
   * - top-route-17
     - 44093be
     - ``abf``
     - second release run: the top on engine-route-11's views
     - -0.16 (own extraction)
     - -0.56
     - +0.03
     -
     - 0 (router), 0 antenna nets
     - setup missed on the merge unit's read select
   * - signoff-top-20
     - 44093be
     - ``abf``
     - whole ``signoff`` run on top-route-17, ``--release``
     - -0.160
     - -0.564
     - +0.026 (fast)
     -
     - DRC 0 (kit decks, extra rules left out); router checker: 3 Via4 cut shorts
     - SIGNOFF FAIL: routing (Via4 cut shorts on ``clock_port`` and ``clock_trunk_center_7``), slack, electrical (``wire14829`` 300.8 fF against 300) and record (excepted endpoints 3,652 against 3,762); 27 passed; 368.1 mW
   * - flat-timing-11
     - 44093be
     - both
     - ``make sim-checks sta-checks`` on engine-route-11 and top-route-17
     - -0.160
     - -0.564
     - +0.026 (fast), +0.081 (slow)
     -
     -
     - clk_core 3.939 to 4.350 ns at slow, skew 0.410 ns; clock slew, outlines, scan flush, four-state and loop check pass; rules: all three pass at both levels (trunk: 3 and 30 nets, no wire off Metal4 and Metal5); engine's filled copy: Activ 35.20%, every minimum met
   * - handoff-6
     - 44093be
     - both
     - ``make handoff`` on engine-route-11 and top-route-17
     -
     -
     -
     -
     -
     - 34 views; 146 and 788 pins match the GDS; not published
   * - trunk-top-3
     - 1694f7a
     - ``abf``
     - trunk stage alone on top-route-17's global route, with a shared stretch written once
     -
     -
     -
     -
     -
     - 247 vias on the trunk nets, none written twice (250 and 3 written twice by the release run's stage)
   * - top-route-18
     - 19ec750
     - ``abf``
     - the top on engine-route-11's views, each byte's read select under a clock gate (3d2ffe7) and the third round sizing every driver above 95% of its load limit; built in a worktree whose engine stages were held with ``make -o``
     - +0.08 (own extraction)
     - 0.00
     - +0.03
     -
     - 0 (router), 0 antenna nets
     - third round sized 5 drivers from 287.2 to 332.4 fF against 300
   * - signoff-top-21
     - 19ec750
     - ``abf``
     - ``signoff`` on top-route-18, ``--only routing,antenna,parasitics,slack,clocks,electrical,exceptions``
     - +0.082
     - 0.00
     - +0.032 (fast)
     -
     - router checker clean (no DRC deck run)
     - SIGNOFF PARTIAL: the 7 checks pass; the read select is not among the five worst setup endpoints; excepted endpoints 3,722
   * - engine-route-12
     - 19ec750
     - ``abf_engine``
     - third release run from an empty build (clone of 1fe06b7, brought to 19ec750 during the engine's detailed route)
     - +0.06 (own extraction)
     - 0.00
     - +0.04
     -
     - 0 (router), 0 antenna nets
     - rules report: all three rules pass; 49.7% utilization
   * - signoff-engine-18
     - 19ec750
     - ``abf_engine``
     - whole ``signoff`` run on engine-route-12, ``--release``
     - +0.040
     - 0.00
     - +0.037 (fast)
     -
     - 0 (kit decks, extra rules left out)
     - SIGNOFF PASS: 30 passed, the record's 17 figures matched; 74.9 mW, IR 0.95 mV, clock-pin slew 76 ps, skew 0.296 ns
   * - skew-engine-3
     - 19ec750
     - ``abf_engine``
     - the project's clock tree script on engine-route-12's final extraction, slow
     -
     -
     -
     -
     -
     - insertion 2.260 ns, skew 0.311 ns over 9,623 register and 3 SRAM clock pins
   * - top-route-19
     - 19ec750
     - ``abf``
     - third release run: the top on engine-route-12's views
     - +0.08 (own extraction)
     - 0.00
     - +0.03
     -
     - 0 (router), 0 antenna nets
     - third round sized 2 drivers at 300.3 and 300.4 fF against 300
   * - signoff-top-22
     - 19ec750
     - ``abf``
     - whole ``signoff`` run on top-route-19, ``--record``
     - +0.079
     - 0.00
     - +0.031 (fast)
     -
     - 0 (kit decks, extra rules left out)
     - SIGNOFF FAIL on crossings alone (the inbound ring FIFO's read wrap bit unlisted); 29 passed; 16 figures written to ``runs/signoff.csv``; 367.2 mW
   * - flat-timing-12
     - 19ec750
     - both
     - ``make sim-checks sta-checks`` on engine-route-12 and top-route-19
     - +0.040
     - 0.00
     - +0.031 (fast), +0.077 (slow)
     -
     -
     - clk_core 3.980 to 4.350 ns at slow, skew 0.370 ns; every driver annotated; clock slew, outlines, scan flush, four-state and loop check pass; rules: all three pass at both levels (trunk: 3 and 30 nets, no wire off Metal4 and Metal5); engine's filled copy: Activ 35.20%, every minimum met
   * - handoff-7
     - 19ec750
     - both
     - ``make handoff`` on engine-route-12 and top-route-19
     -
     -
     -
     -
     -
     - 34 views; 146 and 788 pins match the GDS
   * - signoff-top-23
     - bbd2553
     - ``abf``
     - whole ``signoff`` run on top-route-19, ``--release``
     - +0.079
     - 0.00
     - +0.031 (fast)
     -
     - 0 (kit decks, extra rules left out)
     - SIGNOFF PASS: 31 passed, the record's 18 figures matched; 367.2 mW, IR 9.53 mV, clock-pin slew 55 ps
   * - signoff-engine-19
     - 86316d6
     - ``abf_engine``
     - ``signoff`` on engine-route-12, ``--record --only lock,design,bench,size,placement,routing,power,slack,exceptions``
     - +0.040
     - 0.00
     - +0.037 (fast)
     -
     -
     - SIGNOFF PARTIAL: the 9 checks pass; 14 figures written to ``runs/signoff.csv`` (the engine's record had come from signoff-engine-10)
   * - top-density-1
     - 253529a
     - ``abf``
     - the kit's density deck alone on top-route-19's unfilled GDS, four threads
     -
     -
     -
     -
     -
     - stopped after 40 minutes in rule ``M1Fil.h``; no figure printed
   * - signoff-engine-20
     - 9bd6a64 with 6e118f2's GDS step
     - ``abf_engine``
     - ``signoff --only drc,lvs`` with ``decks.density = true`` on engine-route-12 streamed with its fill
     -
     -
     -
     -
     - TM2.c (TopMetal2's global minimum, the chip's); no other marker
     - SIGNOFF FAIL on drc: every density rule of the block met; LVS passes with the fill (1,710 s)
   * - signoff-engine-21
     - 9bd6a64 with 6e118f2's GDS step
     - ``abf_engine``
     - ``signoff --only drc,lvs`` on engine-route-12 streamed with its fill
     -
     -
     -
     -
     - 0 (kit decks, extra rules left out)
     - SIGNOFF PARTIAL: drc (1,299 s) and lvs (1,645 s) pass with the fill
   * - engine-density-2
     - 9bd6a64 with 6e118f2's GDS step
     - ``abf_engine``
     - the kit's density deck alone on engine-route-12 with its fill, two threads
     -
     -
     -
     -
     - TM2.c only
     - every minimum that the block owns met, Activ 35.20%; 9.4 minutes
   * - top-density-2
     - 9bd6a64 with 6e118f2's GDS step
     - ``abf``
     - the kit's density deck alone on top-route-19 with its fill and the engines', two threads
     -
     -
     -
     -
     - AFil.g and TM2.c
     - Activ 33.22% against 35%; every metal met; no window marker; 34.5 minutes
   * - fill-timing-1
     - 9bd6a64
     - ``abf_engine``
     - engine-route-12 extracted with its fill as grounded metal
     - -0.542 (slow)
     - -41.14
     - +0.042 (fast)
     -
     -
     - wire capacitance +15.3%; one load at 103.9% of its limit; the upper bound of the fill's effect
   * - mutants-engine-6
     - 8ac5049 (bench of that commit on the RTL of 9bd6a64)
     - ``abf_engine``
     - ``signoff --only design,bench,mutants`` with run ``reset_edge``
     -
     -
     -
     -
     -
     - 28 of 30 (27 without the extra benches) and 15 of 20; survivors as before
   * - mutants-top-4
     - 8ac5049 (bench of that commit on the RTL of 9bd6a64)
     - ``abf``
     - ``signoff --only design,bench,mutants`` with run ``reset_edge``
     -
     -
     -
     -
     -
     - 28 of 30 and 20 of 20; the draw moved at mutant 11
   * - proofs-1
     - 808f791 (RTL of 9bd6a64)
     - units
     - ``make proofs``: six unit proofs of surviving mutants
     -
     -
     -
     -
     -
     - all six pass in 152 s
   * - signoff-top-24
     - 9bd6a64 with 6e118f2's GDS step
     - ``abf``
     - ``signoff --only drc,lvs`` on top-route-19 streamed with its fill and the engines' (signoff-engine-21)
     -
     -
     -
     -
     - 0 (kit decks, extra rules left out)
     - SIGNOFF PARTIAL: drc (2,881 s) and lvs (3,157 s) pass with the fill, beside other runs
   * - band-trial-1
     - bf863b3's repair scripts on 9bd6a64
     - ``abf``
     - the three ECO rounds with the guard bands on top-route-19's routed database, four threads
     - +0.12 (third round's estimate)
     -
     - +0.05
     -
     -
     - first and second rounds ran to their end; stopped in the third round's antenna rounds to free cores
   * - fill-timing-2
     - b62feb1
     - ``abf_engine``
     - engine-route-12 with its fill floating, estimated from a plate model of the fill
     - -0.433 (slow)
     - -24.94
     - +0.043 (fast)
     -
     -
     - floating share 0.834 of the grounded fill's capacitance; -0.38 to -0.43 ns in two sensitivity runs
   * - repeat-stages-1
     - f527a93
     - ``abf_engine``
     - placement and clock tree twice from the release run's power grid, in two folders
     -
     -
     -
     -
     -
     - equal databases at both stages (place f298b69e, cts 2a00d0c8)
   * - fill-timing-3
     - b62feb1
     - ``abf_engine``
     - engine-route-13 (release run of 1.0.1) extracted with its fill as grounded metal
     - -0.547 (slow); +0.103 without fill
     - -33.21
     - +0.046 (fast)
     -
     -
     - wire capacitance +15.35%; ``_147748_/Y`` at 103.3% of its limit
   * - fill-timing-4
     - b62feb1
     - ``abf_engine``
     - engine-route-13 with its fill floating (plate model)
     - -0.438 (slow)
     - -18.79
     - +0.046 (fast)
     -
     -
     - floating share 0.834
   * - engine-route-13
     - bf863b3
     - ``abf_engine``
     - release run of 1.0.1 from an empty build, through the stream with fill and the views
     - +0.10 (final stage)
     - 0.00
     -
     -
     - 0 router violations
     - 1 h 30 min; the trunk check found 27 cuts and no fault
   * - signoff-engine-22
     - bf863b3
     - ``abf_engine``
     - whole ``signoff`` run on engine-route-13, ``--release``
     - +0.103
     - 0.00
     - +0.051 (fast)
     -
     - 0 (kit decks on the filled GDS, extra rules left out)
     - SIGNOFF PASS: 30 passed, the record's 17 figures matched; 74.95 mW, IR 0.95 mV, skew 0.292 ns
   * - top-route-20
     - bf863b3
     - ``abf``
     - release run of 1.0.1, through the stream with fill
     - +0.15 (third round's estimate)
     -
     - +0.04
     - none
     - 0 router violations
     - the third ECO round left 1 antenna net after its five rounds; the trunk check found 242 cuts and no fault
   * - signoff-top-25
     - bf863b3
     - ``abf``
     - whole ``signoff`` run on top-route-20, ``--release``
     - +0.147
     - 0.00
     - +0.043 (fast)
     -
     - 0 (kit decks on the filled GDS, extra rules left out)
     - SIGNOFF FAIL: antenna (``u_link0.engine_det_data[30]`` at 247.71 against 200 on Metal2) and record (``excepted_endpoints`` 3,710 against 3,730 recorded); 29 passed; 367.2 mW, IR 9.53 mV, clock-pin slew 70 ps; mutants 28 of 30 and 20 of 20
   * - flat-timing-13
     - bf863b3
     - both
     - the project's own scripts on engine-route-13 and top-route-20
     - +0.103 (slow)
     - 0.00
     - +0.043 (fast)
     -
     -
     - flat clock 3.975 to 4.359 ns, skew 0.385 ns; rules report: three rules and the fill's checks pass at both levels, density met at the engine, top Activ 33.23% against 35% (AFil.g)
   * - handoff-8
     - bf863b3
     - both
     - ``make handoff`` on the layouts of the release run of 1.0.1
     -
     -
     -
     -
     -
     - 34 views; 146 and 788 pins match the GDS, which carries the fill; not published to ``handoff/``, which keeps release 1.0's views
   * - engine-route-14, top-route-21
     - bf863b3
     - both
     - twin of the release run of 1.0.1, another clone and folder, cores 6 to 11
     -
     -
     -
     -
     -
     - GDS differ from the release run's; first difference at the engine's placement (``scripts/compare_builds.py``)
   * - signoff-top-26
     - bf863b3
     - ``abf``
     - ``signoff --record --only exceptions`` on top-route-20
     -
     -
     -
     -
     -
     - SIGNOFF PARTIAL: exceptions pass; ``excepted_endpoints`` 3,710 written to ``runs/signoff.csv`` (was 3,730, from the layout of 1.0)

Records:

* *First synthesis and sizing*
* *First placement of both levels*
* *Placed timing after the RTL changes*
* *Function checks*
* *Reference model precision*
* *Coverage and mutant survivors*
* *First physical pass*
* *Scan shift and four-state simulations*
* *Timing and rules checks*
* *Minimum-area faults on the engine*
* *Snapshot port at the west edge*
* *Engine ECO on the routed layout*
* *Top clock roots*
* *Project checks on the final layouts*
* *Engine and top clock trees*
* *Antenna repair at both levels*
* *Metal and active fill*
* *Closure pass: corrected outline, clock trees and repairs*
* *Second closure pass: sign-off parasitics, hold sources and the top's route*
* *Third closure pass: a second ECO round on the routed layouts*
* *Fourth closure pass: the top's last faults, and its clock tree*
* *Release run of 1.0 from an empty build*
* *Fifth closure pass: the clock trunk on Metal4 and Metal5, and the engine's skew*
* *Second release run from an empty build*
* *Third release run from an empty build*
* *Density deck at both levels*
* *Metal fill in the engine's timing*
* *Repeat builds*
* *Release run of 1.0.1*
