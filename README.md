# vela-ABF

vela-ABF is the Capon adaptive beamformer and bottom detector of a survey
multibeam echosounder. Every 40 kHz sample period it takes a snapshot of 48
beamspace channels, forms 256 beams in four sector engines (`abf_engine`,
hardened once and placed four times), follows a bottom detection in each beam
and sends 256 soundings at the end of a ping. It also carries the recorder's
256-bit water-column bus from its south edge to its north edge. The target is
IHP SG13G2 at 115.2 MHz.

![Routed top](runs/top_layout.png)

The routed top (run top-route-4): the four engines (slate) two by two around
the spine, the merge unit (orange) beside the soundings SRAM at the south of
the spine and its detection buffers beside the engines' pins, the snapshot
store (yellow) between its two SRAMs west of the bus lane, the bus's flop
stages (green) at the south and north edges, the ring interface (sky blue)
and the engine links (pink, lavender, light green, salmon). Light grey is
logic that neither kept a name nor sits among one unit's cells. The engine's
own picture is `runs/engine_route.png`.

## Status

This is the fourth physical pass. The RTL was frozen at commit 642696f. Later
RTL changes quote the report path that they answer in their commit messages:
the engines' scan inputs joined to the top's (4f1b869), the update's multiply
in two cycles and the ring node's register read (a8759b8), the q rounding
(01365af), and the merge buffer's read select (da74e96). Both levels were
built by the flow of commit 5244c65 in a clean worktree on six threads: the
engine (engine-route-6) and the top on that engine's views (top-route-4).
The engine's sign-off run ended in SIGNOFF OPEN with setup its only open
check (signoff-engine-9), and the top's, with `--record`, in SIGNOFF OPEN
with antennas, slack, the electrical rules and the engine's open setup left
open (signoff-top-7). The design is not signed off. Every figure names its
run in [runs/index.rst](runs/index.rst), where each run gives its commit.
Later commits change only documents, records and a check script.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Snapshot interval with two lanes | at most 2,400 cycles | 1,647 cycles | signoff-engine-9 |
| Coverage, lines and branches | at least 90% | engine 98.2% and 96.8%, top 98.8% and 97.6% | signoff-engine-9, signoff-top-7 |
| Mutants caught | 26 of 30, 14 of 20 in control | engine 28 of 30 and 15 of 20, top 27 of 30 and 20 of 20 | signoff-engine-9, signoff-top-7 |
| Engine cells | about 85,000 (size check: at most 255,000) | 84,517 after synthesis | signoff-engine-9 |
| Engine outline and utilization | 1.15 to 1.25:1 at 47% to 53%, die 3.59 to 4.05 mm2 | 2139.8 x 1782.9 um, 1.20:1, 49.7%, 3.82 mm2 | signoff-engine-9 |
| Engine setup and hold, routed | no negative slack | setup -0.66 ns (slow, 49 endpoints); hold, recovery and output hold met | signoff-engine-9 |
| Engine electrical rules | slew, load and fanout within the limits | met | signoff-engine-9 |
| Engine clocks | skew within the limits, clock-pin slew at most 150 ps (typical) | insertion 2.03 ns, skew 0.41 ns, slew 70 ps | signoff-engine-9 |
| Engine IR drop and power | as the limits | 1.01 mV (0.08%), 74.9 mW | signoff-engine-9 |
| Engine routing, antennas, DRC, LVS | clean | all pass: no router violation, no antenna net, no DRC marker (extra rules left out, as at a release) | signoff-engine-9 |
| Top outline | about 2:1, die 25.0 to 29.5 mm2 | 7435.9 x 3685.5 um, 2.02:1, 27.4 mm2, channels 39.9 um | signoff-top-7 |
| Top global route | no overflow | no overflow (1,255 before this pass) | top-route-4 |
| Top setup and hold, routed | no negative slack | setup -0.049 ns (slow, 1 endpoint), hold -0.025 ns (slow, 5 endpoints) and -0.004 ns (fast, 2 endpoints) on engine 0's detection outputs | signoff-top-7 |
| Top electrical rules | slew, load and fanout within the limits | 8 slew misses (1.04 ns against 0.60 at two snapshot SRAM inputs), 13 load misses up to 386 fF against 300, one fanout of 9 | signoff-top-7 |
| Top clocks | clock-pin slew at most 150 ps (typical), port skew | slew 58 ps, all clock checks pass | signoff-top-7 |
| Top IR drop and power | as the limits | 9.53 mV (0.79%), 369.3 mW with each engine at its own run's 74.9 mW | signoff-top-7 |
| Top routing, antennas, DRC, LVS | clean | routing, DRC (extra rules left out) and LVS pass; 1 antenna net (ratio 792 against 200) | signoff-top-7 |
| Core clock insertion and skew, flat over both levels | at most 5.1 ns and 0.8 ns, window about 3.6 to 4.4 ns (slow) | 3.83 to 4.69 ns, skew 0.86 ns (slow) | flat-timing-2 |
| Flat timing over both levels | no negative slack | setup -0.66 ns (slow, inside the engine), hold -0.07 ns (slow) and -0.02 ns (fast) from the engines' detection outputs to the top's link registers | flat-timing-2 |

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
- The engine passes every `signoff` check but setup: equivalence, crossings,
  structure, gate-level simulation, electrical rules, routing, antennas, DRC,
  LVS, IR drop, clocks and the goals (`runs/closure_pass_2.rst`).
- The flow's repairs on routed layouts read the extraction with sign-off's
  capacitance scaling, so the engine's ECO and sign-off read the same slack.
- The top is routed on its corrected outline: global route without overflow,
  detailed route and ECO without a router violation. Its DRC (extra rules
  left out) and its LVS, with the engines as signed-off black boxes, pass, as
  do its clocks, IR drop, equivalence, crossings, gate-level simulation and
  goals.
- The clock trees of both levels are built by script. Flat over both levels,
  insertion is 4.69 ns at most, within 5.1 ns.
- Synthesis without ABC's buffering, reset trees sized up, chained repair
  buffers removed, port buffers at every switching port, steering read
  registers and the top's port registers fixed by script, covariance reads
  buffered at the SRAM pins.
- The project's own scripts: scan flush, four-state, covariance loop, flat
  timing, clock insertion and skew, clock slew, outline and the rules report
  with the density deck on a filled copy of the engine's GDS
  (`runs/metal_fill.rst`).
- Hand-off views by `make handoff`, with the LEF abstract held to the GDS's
  pins, and the integration notes (`doc/integration.rst`), tried on the
  layouts of a6ed556 (handoff-1).

Open:

- Engine setup: -0.66 ns at slow over 49 endpoints. The ECO repairs to
  +0.05 ns, but it times the nets that its own repairs create without
  parasitics, and one fanout buffer of the smallest size that it added cost
  0.85 ns once routed. A second repair round on the ECO's own extraction is
  the next step.
- Top setup -0.049 ns on one rotation stage's step flag, and hold -0.025 ns
  on five paths from engine 0's detection outputs to the top's link
  registers. The top's tree puts those registers at the middle of the
  engine's insertion, 0.8 ns after the engines' output registers.
- Top electrical rules: the snapshot store SRAMs' `A_DIN[18]` see 1.04 ns of
  slew against 0.60, a repair buffer and some sounding registers drive up to
  386 fF against 300 (the sounding registers drive the east middle channel's
  2 mm to their port buffers), and one net has a fanout of 9. The ECO times
  the nets that its own repairs create without parasitics, as at the engine.
- One top antenna net (ratio 792 against 200) after the ECO's two rounds.
- Flat over both levels, the core clock's skew is 0.86 ns against 0.8 and its
  latest registers stand at 4.69 ns against the window's 4.4 ns. Hold misses
  by up to 0.07 ns from the engines' detection outputs to the top's link
  registers, which are clocked 0.81 ns after the engines' output registers.
- The fill is not yet in the GDS that `signoff` reads, and the top has none.
- Two engine and three top mutants survive with no port they can reach in the
  two-lane build, and three more engine control mutants; each is listed with
  what was traced in `runs/coverage.rst`.
- The hand-off views, the integration notes and the release run of the
  current layouts are not made yet; `handoff/` holds those of a6ed556.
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
