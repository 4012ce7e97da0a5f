# vela-ABF

vela-ABF is the Capon adaptive beamformer and bottom detector of a survey
multibeam echosounder. Every 40 kHz sample period it takes a snapshot of 48
beamspace channels, forms 256 beams in four sector engines (`abf_engine`,
hardened once and placed four times), follows a bottom detection in each beam
and sends 256 soundings at the end of a ping. It also carries the recorder's
256-bit water-column bus from its south edge to its north edge. The target is
IHP SG13G2 at 115.2 MHz.

![Routed engine](runs/engine_route.png)

The routed engine (run engine-eco-4): steering SRAM north, covariance SRAM
in the middle with its pins north, tracking SRAM south, all signal pins on the
west edge. Colours mark the largest units; grey is logic whose name synthesis
did not keep.

## Status

This is the second physical pass. The RTL is frozen at commit 642696f, and a
later RTL change needs a reason from a report, a review or a failing test,
given in its commit message. One such change followed: each engine's scan
inputs are joined to the top's scan inputs in the RTL (commit 4f1b869), for
the top's equivalence checks. Both levels are routed with no router
violation and streamed to GDS by `make`. Every `signoff` check has run on
each level's final layout of commit a6ed556, in parts, except DRC, whose runs
ran out of memory. The design is not signed off. Every figure names
its run in [runs/index.rst](runs/index.rst), where each run gives its commit.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Snapshot interval with two lanes | at most 2,400 cycles | 1,647 cycles | bench at 642696f |
| Coverage, lines and branches | at least 90% | engine 98.2% and 96.8%, top 98.8% and 97.6% | coverage-1 |
| Engine cells | about 85,000 (size check: at most 255,000) | 85,193 | signoff-engine-1 |
| Engine outline and utilization | 1.15 to 1.25:1 at 47% to 53%, die 3.59 to 4.05 mm2 | 1988.6 x 1682.1 um, 1.18:1, 56.9%, 3.35 mm2 | flat-timing-1 |
| Top outline | about 2:1, die 25.0 to 29.5 mm2 | 6982.3 x 3483.9 um, 2:1, 24.3 mm2 | top-route-2 |
| Engine setup and hold, routed | no negative slack | setup -1.15 ns (slow), register hold met, output hold -0.015 ns (fast) | signoff-engine-4 |
| Top setup and hold, routed | no negative slack | setup -1.00 ns (slow, 4 endpoints), hold -0.44 ns on the engines' scan inputs | signoff-top-4 |
| Engine IR drop and power | as the limits | 1.69 mV (0.14%, VSS), 79.6 mW | signoff-engine-4 |
| Top IR drop and power | as the limits | 3.30 mV (0.27%), 53.0 mW (estimate: engines from Liberty) | signoff-top-4 |
| Engine routing, DRC, LVS | clean | routing and LVS pass; the kit's front-end, back-end and well decks report no marker, and its minimum-area rules found none on the routed engine (min-area-1); the maximal deck has not finished | signoff-engine-4, signoff-engine-5, min-area-1 |
| Top routing, DRC, LVS | clean | routing passes, 0 router violations; LVS passes but for the engine's own sign-off; DRC not measured | signoff-top-4, signoff-top-5 |
| Core clock insertion and skew, flat over both levels | at most 5.1 ns and 0.8 ns, window about 3.6 to 4.4 ns (slow) | 4.51 ns and 1.70 ns (slow) | flat-timing-1 |
| Flat timing over both levels | no negative slack | setup -0.65 ns (slow), hold -0.04 ns (fast) | flat-timing-1 |

## Closed and open

Closed:

- Specification, interface and review table (`doc/`).
- Reference model with its cases and the precision checks (`make model`,
  `make precision`).
- Full RTL of both levels, bit-exact with the model on every case. The bench's
  ten runs, the mutant draws and coverage pass `signoff` at both levels, and
  coverage runs in CI.
- Constraints for `func` and `shift` at both levels, and the flow's own
  constraints (`flow.sdc`) for repair.
- Clock trees, routes, an ECO stage on the routed engine, GDS and `signoff`
  runs at both levels. Both levels pass routing, equivalence with synthesis
  and the RTL, crossings, structure, gate-level simulation and IR drop, and
  the engine passes LVS.
- The snapshot port sits at the west edge, so the west middle channel no
  longer overflows (`runs/top_snapshot_port.rst`).
- The engine's minimum-area faults: the final stage wrote its database after
  an extraction that drops the router's patches (`runs/min_area_patch.rst`).
- The project's own scripts: scan shift simulation, four-state reset
  simulation, flat timing, clock insertion and skew, clock slew, outline and
  the rules report (`runs/sim_scripts.rst`, `runs/check_scripts.rst`). Both
  scan flushes, the four-state run and clock slew pass on the final layouts
  (`runs/final_checks.rst`).

Open:

- The engine is 4.9 times its planned size and fails the size check, so both
  outlines are larger than planned.
- Setup misses by 1.15 ns in the engine (the update's wide product) and by
  1.00 ns at the top (a merge buffer's read select). The top misses hold by
  0.44 ns on the engines' scan inputs.
- Design rules: slew, load and fanout misses at both levels, the worst a
  cloned clock root at the top that drives the 197 snapshot port registers
  with no tree below it. Clock-pin slew at the top is 528 ps at typical
  against 150 ps.
- Antennas: 5 nets in the engine and 644 at the top, whose global route has
  no antenna repair because its diode step did not end.
- Clock skew flat over both levels is 1.70 ns against 0.8 ns, and the plan's
  window of 2.4 to 3.2 ns and the engine's spread of 0.15 ns are not met.
- DRC: the top's DRC has not been measured, and the engine's whole DRC run
  was stopped when KLayout ran out of memory. The top's LVS waits on the
  engine's sign-off.
- Rules report: the trunks have short Metal2 and Metal3 wires at both levels
  (6.3 um and 1.6 um in the engine, 20.8 um and 97.5 um at the top).
- The top's global route leaves 207 overflows, 105 congested cells of them
  beside the snapshot port registers in the west edge channel.
- No metal fill: the engine is under the density minimum on Metal1 to
  TopMetal1.
- Seven bench survivors at the engine level and two at the top are listed in
  `runs/coverage.rst`.
- Design review finding M1: stale denominators suppress a new echo by up to
  38 dB for up to eight snapshots. The refresh rate is the requirements'.

`signoff/pending` lists each open item with its figure. Where `signoff`
does not measure a target, the row is the project's own and has no colon.

## Building

You need the tools of this machine: OpenROAD with OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus Verilog 13,
KLayout, Python 3 with NumPy, the IHP SG13G2 kit in `$PDK_ROOT`, and
`signoff`, the project's sign-off command, which judges every level and is not
part of this repository.

| Command | What it does |
|---|---|
| `make` | builds both levels to GDS, with the engine's views, into `build/` |
| `make model` | regenerates `tests/cases` from the reference model |
| `make precision` | compares the model with a double-precision beamformer (about 2 minutes) |
| `make function` | runs `signoff` on the bench, mutants and coverage of both levels |
| `make flow-ci` | the engine through placement and its floorplan check |
| `make signoff` | builds both levels and runs `signoff` on each, then the project's own scripts |
| `make sim-checks`, `make -k sta-checks` | the project's own scripts alone |
| `bash .ci/run` | the CI test: function checks, engine placement, `--early` checks |

A stage is redone only when the content of its inputs changes. `FLOW_THREADS`
(6 unless given) pins each flow stage to that many cores. Long runs are best
started in the background, for example
`nohup make signoff FLOW_THREADS=8 > build/signoff.log 2>&1 &`, which takes
several hours. Run no other DRC beside it: each of the kit deck's KLayout
processes takes up to 15 GB.

## Documents

- `doc/spec.rst`: the specification, with its floorplan and clocking.
- `doc/interface.rst`: ports and registers.
- `doc/design_review.rst`: the review table and the tests that cover it.
- `runs/`: run records.
