# vela-ABF

vela-ABF is the Capon adaptive beamformer and bottom detector of a survey
multibeam echosounder. Every 40 kHz sample period it takes a snapshot of 48
beamspace channels, forms 256 beams in four sector engines (`abf_engine`,
hardened once and placed four times), follows a bottom detection in each beam
and sends 256 soundings at the end of a ping. It also carries the recorder's
256-bit water-column bus from its south edge to its north edge. The target is
IHP SG13G2 at 115.2 MHz.

![Routed top](runs/top_layout.png)

The routed top of release 1.0 (run top-route-19): the four engines (slate)
two by two around the spine, the merge unit (orange) beside the soundings
SRAM at the south of the spine and its detection buffers beside the engines'
pins, the snapshot store (yellow) between its two SRAMs west of the bus lane,
the bus's flop stages (green) at the south and north edges, the ring
interface (sky blue) and the engine links (pink, lavender, light green,
salmon). Light grey is logic that neither kept a name nor sits among one
unit's cells. The engine's own picture is `runs/engine_route.png`
(engine-route-12).

## Status

**Release 1.0 is signed off from an empty build at both levels**
(`doc/release.rst`, `runs/release_run_3.rst`). The third release run started
from a clean clone with an empty build and built both levels with the flow
of commit 19ec750. The engine's `--release` run ended in SIGNOFF PASS
(signoff-engine-18, commit 19ec750), and so did the top's (signoff-top-23,
commit bbd2553, which differs from 19ec750 only in the top's crossing list,
its record and documents). On the same layouts the project's own scripts
pass: flat timing over both levels, clock insertion and skew, clock slew,
outlines, scan flush, four-state, the covariance loop and the rules report
with all three rules met (flat-timing-12). The hand-off views are those of
run handoff-7.

The RTL was frozen at commit 642696f; later RTL changes quote the report
path that they answer in their commit messages (4f1b869, a8759b8, 01365af,
da74e96, 3d2ffe7). The table's figures come from the third release run;
each names its run in [runs/index.rst](runs/index.rst), where each run gives
its commit. Later commits change only documents and records.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Snapshot interval with two lanes | at most 2,400 cycles | 1,647 cycles | signoff-engine-18, signoff-top-23 |
| Coverage, lines and branches | at least 90% | engine 98.2% and 96.8%, top 98.8% and 97.6% | signoff-engine-18, signoff-top-23 |
| Mutants caught | 26 of 30, 14 of 20 in control | engine 27 of 30 and 15 of 20, top 27 of 30 and 20 of 20 | signoff-engine-18, signoff-top-23 |
| Engine cells | about 85,000 (size check: at most 255,000) | 84,517 after synthesis | signoff-engine-18 |
| Engine outline and utilization | 1.15 to 1.25:1 at 47% to 53%, die 3.59 to 4.05 mm2 | 2139.8 x 1782.9 um, 1.20:1, 49.7%, 3.82 mm2 | signoff-engine-18, flat-timing-12 (outline) |
| Engine setup and hold, routed | no negative slack | setup +0.040 ns (slow), hold +0.037 ns (fast); recovery and output hold met | signoff-engine-18 |
| Engine electrical rules | slew, load and fanout within the limits | met | signoff-engine-18 |
| Engine clocks | skew within the limits (plan: 0.4 ns), clock-pin slew at most 150 ps (typical) | insertion 2.07 ns, skew 0.30 ns (0.311 ns by the project's script), slew 76 ps | signoff-engine-18, skew-engine-3 |
| Engine IR drop and power | as the limits | 0.95 mV (0.08%), 74.9 mW | signoff-engine-18 |
| Engine routing, antennas, DRC, LVS | clean | all pass (extra rules left out, as at a release) | signoff-engine-18 |
| Top cells | about 37,000 of its own (size check: at most 111,000) | 30,408 after synthesis | signoff-top-23 |
| Top outline | about 2:1, die 25.0 to 29.5 mm2 | 7435.9 x 3685.5 um, 2.02:1, 27.4 mm2, channels 39.9 um | flat-timing-12 (outline) |
| Top global route | no overflow | no overflow | top-route-19 |
| Top setup and hold, routed | no negative slack | setup +0.079 ns (slow), hold +0.031 ns (fast); met at every corner in both modes | signoff-top-23 |
| Top electrical rules | slew, load and fanout within the limits | met | signoff-top-23 |
| Top clocks | clock-pin slew at most 150 ps (typical), port skew | slew 55 ps, all clock checks pass | signoff-top-23 |
| Top IR drop and power | as the limits | 9.53 mV (0.79%), 367.2 mW with each engine at its own run's 74.9 mW (estimates) | signoff-top-23 |
| Top routing, antennas, DRC, LVS | clean | all pass (extra rules left out, as at a release; engines as signed-off blocks) | signoff-top-23 |
| Core clock insertion and skew, flat over both levels | at most 5.1 ns and 0.8 ns, window about 3.6 to 4.4 ns (slow) | 3.980 to 4.350 ns, skew 0.370 ns (slow) | flat-timing-12 |
| Flat timing over both levels | no negative slack | setup +0.040 ns (slow, inside the engine), hold +0.031 ns (fast) and +0.077 ns (slow); every driver annotated | flat-timing-12 |
| Three rules (trunk layers, padding, reserved tracks) | met at both levels | met; no trunk wire off Metal4 and Metal5 (3 engine and 30 top trunk nets) | flat-timing-12 |
| Release run from an empty build | both levels pass their `--release` runs | engine SIGNOFF PASS, top SIGNOFF PASS | signoff-engine-18, signoff-top-23 |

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
- **Both levels are signed off from an empty build:** every `signoff`
  check passes with the release bars at the engine (signoff-engine-18) and
  at the top (signoff-top-23) of the third release run, antennas,
  electrical rules, DRC and LVS included. The layouts of the fourth closure
  pass, built stage by stage, had passed before (signoff-engine-12,
  signoff-top-15).
- The clock trunk is drawn on Metal4 and Metal5 by script
  (`flow/trunk_route.py`), writing a stretch that two legs of a net share
  once, and the ECO rounds keep it; the engine's tree is balanced on
  Metal4's figures. On the release layouts the rules report passes all
  three rules at both levels (no trunk wire off Metal4 and Metal5), and the
  engine's own skew is 0.311 ns at slow (skew-engine-3), within the plan's
  0.4 ns.
- The merge buffer rotates each byte's read select under a clock gate, so
  the filing's pop no longer fans out to 112 register enables across the
  die (the path that the second release run missed by 0.160 ns).
- The flow's repairs on routed layouts read the extraction with sign-off's
  capacitance scaling. A second ECO round repairs on the first round's own
  extraction (`flow/tcl/eco2.tcl`), and a third round at both levels
  (`flow/tcl/eco3.tcl`) sizes every driver above 95% of its load limit,
  repairs setup by sizing on the global routes of its own buffers, buffers
  macro inputs near their slew limit, sizes or buffers gates over the
  antenna ratio (clock cells get diodes), repairs loads in a round of its
  own, and stops on a net left without a wire.
- Each level's GDS is streamed with fixed dates, so one database gives one
  file and a level's sign-off keeps covering it.
- The clock trees of both levels are built by script. Flat over both levels
  the core clock reaches its sinks from 3.980 to 4.350 ns at slow, a skew
  of 0.370 ns, and setup and hold are met at the slow and fast corners in
  both modes with every driver annotated (flat-timing-12).
- The project's own scripts: scan flush, four-state, covariance loop, flat
  timing, clock insertion and skew, clock slew, outline and the rules report
  with the density deck on a filled copy of the engine's GDS
  (`runs/metal_fill.rst`). The engine's filled copy meets every minimum
  that the block owns (Activ 35.20%, flat-timing-12).
- Hand-off views by `make handoff`, with the LEF abstract held to the GDS's
  pins, and the integration notes (`doc/integration.rst`), rebuilt on the
  release layouts (handoff-7, 34 views; the small views are in `handoff/`).

Open:

- The fill is not in the GDS that `signoff` reads, and the top has none; the
  top's density has not been measured.
- Surviving mutants: three engine mutants over all modules and five in
  control logic, and three top mutants, each listed with what was traced in
  `runs/coverage.rst`; those that no port can reach in the two-lane build
  have no better test.
- The layouts do not repeat byte for byte from run to run (the clock tree
  stage's mirroring), so each empty build brings its own last faults; three
  release runs were needed before both levels passed.
- The third ECO round's load repair, after a detailed route in the same
  session, can stop on a stale global route (RSZ-0074 at the engine in the
  second release run); the round logs it and goes on, and the cause is not
  known.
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
| `make signoff` | builds both levels and runs `signoff` on each, then the project's own scripts; `SIGNOFF_FLAGS=--release` makes the two runs release verdicts |
| `make sim-checks`, `make -k sta-checks` | the project's own scripts alone |
| `make handoff` | every hand-off view of both levels, with a manifest, into `build/handoff/` |
| `bash .ci/run` | the CI test: function checks, covariance loop check, engine placement, `--early` checks |

A stage is redone only when the content of its inputs changes. `FLOW_THREADS`
(6 unless given) pins each flow stage to that many cores; the released layouts
were built with 6, and another count gives other layouts. Even at one count
the layouts do not repeat byte for byte: the clock tree stage's mirroring
differed by one cell between two runs on equal inputs (`runs/release_1_0.rst`).
Long runs are best started in the background, for example
`nohup make signoff SIGNOFF_FLAGS=--release > build/signoff.log 2>&1 &`; from
an empty build `make all` takes about 3 hours and the sign-off runs about
1.5 hours more. Run `make handoff` after `make signoff`, whose rules report it
reads, and never run two makes on one build folder at once: they race on the
stage stamps. Run no other DRC beside a sign-off run: each of the kit deck's
KLayout processes takes up to 15 GB.

## Documents

- `doc/spec.rst`: the specification, with its floorplan and clocking.
- `doc/interface.rst`: ports and registers.
- `doc/design_review.rst`: the review table and the tests that cover it.
- `doc/integration.rst`: what chip integration needs from the hand-off views.
- `doc/release.rst`: the release note of 1.0.
- `runs/`: run records.
