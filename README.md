# vela-ABF

vela-ABF is the Capon adaptive beamformer and bottom detector of a survey
multibeam echosounder. Every 40 kHz sample period it takes a snapshot of 48
beamspace channels, forms 256 beams in four sector engines (`abf_engine`,
hardened once and placed four times), follows a bottom detection in each beam
and sends 256 soundings at the end of a ping. It also carries the recorder's
256-bit water-column bus from its south edge to its north edge. The target is
IHP SG13G2 at 115.2 MHz.

![Routed engine](runs/engine_route.png)

The routed engine (run engine-route-4): steering SRAM north, covariance SRAM
in the middle with its pins north, tracking SRAM south, all signal pins on the
west edge. Colours mark the units: lanes orange, gain bank sky blue, update
blue, scaler yellow, detection green, capture vermilion, steering pink,
denominators lavender, ring salmon, covariance light green, reciprocal brown,
walk purple. Light grey is logic that neither kept a name nor sits among one
unit's cells.

## Status

This is the third physical pass, on the outlines that the specification's
corrected sizes give. The RTL was frozen at commit 642696f. Later RTL changes
quote the report path that they answer in their commit messages: the engines'
scan inputs joined to the top's (4f1b869), the update's multiply in two cycles
and the ring node's register read (a8759b8), the q rounding (01365af), and the
merge buffer's read select (da74e96). The engine's figures below come from its
layout built by the flow of commit c839848, which later commits leave unchanged
for the engine. The top was rebuilt on that engine to global route (runs
top-groute-8 and top-groute-9, commits cc1f7e3 and 5bc7cb9), where 6,533 and
then 1,255 overflows stopped it, so the top's
figures below still come from the last routed top, the layouts of commit
a6ed556. The design is not signed off. Every figure names its run in
[runs/index.rst](runs/index.rst), where each run gives its commit.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Snapshot interval with two lanes | at most 2,400 cycles | 1,647 cycles | signoff-engine-7 |
| Coverage, lines and branches | at least 90% | engine 98.2% and 96.8%, top 98.8% and 97.6% | signoff-engine-7, coverage-1 |
| Mutants caught | 26 of 30, 14 of 20 in control | engine 28 of 30 and 15 of 20, top 28 of 30 and 20 of 20 | signoff-engine-7, mutants-top-2 |
| Engine cells | about 85,000 (size check: at most 255,000) | 84,517 after synthesis | signoff-engine-7 |
| Engine outline and utilization | 1.15 to 1.25:1 at 47% to 53%, die 3.59 to 4.05 mm2 | 2139.8 x 1782.9 um, 1.20:1, 49.7%, 3.82 mm2 | signoff-engine-7 |
| Engine setup and hold, routed | no negative slack | setup -0.69 ns (slow, 66 endpoints); hold, recovery and output hold met | signoff-engine-7 |
| Engine clocks | skew within the limits, clock-pin slew at most 150 ps (typical) | insertion 2.08 ns, skew 0.42 ns, slew 98 ps | signoff-engine-7 |
| Engine IR drop and power | as the limits | 1.05 mV (0.09%), 74.8 mW | signoff-engine-7 |
| Engine routing, antennas, DRC, LVS | clean | all pass: no router violation, no antenna net, no DRC marker (extra rules left out, as at a release) | signoff-engine-7 |
| Top outline | about 2:1, die 25.0 to 29.5 mm2 | current flow 7435.9 x 3685.5 um, 2.02:1, 27.4 mm2, not routed; last routed 6982.3 x 3483.9 um, 24.3 mm2 | top-groute-8, top-route-2 |
| Top global route | no overflow | 1,255 overflows (6,533 before the snapshot port was spread over every second row) | top-groute-9, top-groute-8 |
| Top setup and hold, routed | no negative slack | setup -1.00 ns (slow, 4 endpoints), hold -0.44 ns on the engines' scan inputs (a6ed556) | signoff-top-4 |
| Top IR drop and power | as the limits | 3.30 mV (0.27%), 53.0 mW (estimate: engines from Liberty; a6ed556) | signoff-top-4 |
| Top routing, antennas, DRC, LVS | clean | routing passed, 644 antenna nets with no repair, DRC not measured, LVS waited on the engine (a6ed556) | signoff-top-4, signoff-top-5 |
| Core clock insertion and skew, flat over both levels | at most 5.1 ns and 0.8 ns, window about 3.6 to 4.4 ns (slow) | 4.51 ns and 1.70 ns (a6ed556); 5.32 ns at the new top's tree stage (estimate) | flat-timing-1, top-groute-8 |
| Flat timing over both levels | no negative slack | setup -0.65 ns (slow), hold -0.04 ns (fast) (a6ed556) | flat-timing-1 |

## Closed and open

Closed:

- Specification, interface and review table (`doc/`), with the corrected
  sizes, outlines and clock window.
- Reference model with its cases and the precision checks (`make model`,
  `make precision`).
- Full RTL of both levels, bit-exact with the model on every case. The bench's
  ten runs, the engine's reset and records benches, the mutant draws and
  coverage pass `signoff` at both levels and run in CI, with the covariance
  loop check (`make loop-check`).
- Constraints for `func` and `shift` at both levels, and the flow's own
  constraints (`flow.sdc`) for repair.
- The engine on its corrected outline passes every `signoff` check but setup
  and the electrical rules: equivalence, crossings, structure, gate-level
  simulation, routing, antennas, DRC, LVS, IR drop, clocks and the goals
  (`runs/closure_pass.rst`).
- The engine's upper clock levels are built by script, with 0.42 ns of skew
  inside the engine, 0.02 ns over the plan's 0.4 ns
  (`runs/engine_clock_tree.rst`).
- Synthesis without ABC's buffering, reset trees sized up, chained repair
  buffers removed, port buffers at every switching port, steering and top
  port registers fixed beside their pins.
- Antenna repair that ends: the engine's ECO leaves no net over the ratio,
  and on a copy of the last routed top the same repair ended with 2 nets left
  of 644 (`runs/antenna_repair.rst`).
- The engine's views are written from its routed, extracted layout.
- The project's own scripts: scan flush, four-state, covariance loop, flat
  timing, clock insertion and skew, clock slew, outline and the rules report
  with the density deck on a filled copy of the engine's GDS
  (`runs/metal_fill.rst`).
  On the engine of this pass the outline, scan flush and four-state checks
  pass; the checks over both levels wait for a routed top.
- Hand-off views by `make handoff`, with the LEF abstract held to the GDS's
  pins, and the integration notes (`doc/integration.rst`), tried on the
  layouts of a6ed556 (handoff-1).

Open:

- Engine setup: -0.69 ns at slow over 66 endpoints, the worst on the update's
  partial products. The flow repairs without sign-off's derates and read
  -0.15 ns on its own extraction.
- Engine electrical: 11 slew misses by up to 0.14 ns, and one covariance SRAM
  output at 79.8 fF against 64.
- The top on the new outline is not routed. Its first global route left
  6,533 overflows, because hold repair after the new tree put 2,874 buffers
  into the 40 um channels. Spreading the snapshot port over every second row
  brought that to 1,255 (top-groute-9), most of it beside the sounding
  registers and at the ends of the bus lane. 1,200 of them fix scan-shift paths in the merge
  buffers, whose chains hop between clock branches that the tree leaves
  apart, and 256 chains feed the bus's south stage, which is clocked from the
  `clk_wc` pin 3.5 mm away at the north end (`runs/closure_pass.rst`). Every
  top figure in the table is from the layouts of a6ed556.
- The top's clock insertion reads 5.32 ns at the tree stage against 5.1, with
  the trunk at 2.7 ns against the planned 1.5 to 2.0.
- The fill is not yet in the GDS that `signoff` reads, and the top has none.
- Two engine and two top mutants survive with no port they can reach in the
  two-lane build, and three more engine control mutants; each is listed with
  what was traced in `runs/coverage.rst`.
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
| `make handoff` | every hand-off view of both levels, with a manifest, into `build/handoff/` |
| `bash .ci/run` | the CI test: function checks, covariance loop check, engine placement, `--early` checks |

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
