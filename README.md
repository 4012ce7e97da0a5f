# vela-ABF

vela-ABF is the Capon adaptive beamformer and bottom detector of a survey
multibeam echosounder. Every 40 kHz sample period it takes a snapshot of 48
beamspace channels, forms 256 beams in four sector engines (`abf_engine`,
hardened once and placed four times), follows a bottom detection in each beam
and sends 256 soundings at the end of a ping. It also carries the recorder's
256-bit water-column bus from its south edge to its north edge. The target is
IHP SG13G2 at 115.2 MHz.

![Routed top](runs/top_layout.png)

The routed top (run top-route-11): the four engines (slate) two by two around
the spine, the merge unit (orange) beside the soundings SRAM at the south of
the spine and its detection buffers beside the engines' pins, the snapshot
store (yellow) between its two SRAMs west of the bus lane, the bus's flop
stages (green) at the south and north edges, the ring interface (sky blue)
and the engine links (pink, lavender, light green, salmon). Light grey is
logic that neither kept a name nor sits among one unit's cells. The engine's
own picture is `runs/engine_route.png` (engine-route-7).

## Status

Release 1.0 is recorded in `doc/release.rst`. **Its layouts are signed off
at both levels:** the engine's `--release` run ended in SIGNOFF PASS
(signoff-engine-12, commit e867b5e), and so did the top's (signoff-top-15,
commit fe84bf6); the hand-off views are those of run handoff-4. **A release
run from an empty build does not yet sign the top off.** The second one
(`runs/release_run_2.rst`) started from a clean clone of commit 15650ef with
an empty build; the engine's third ECO round was corrected four times on
that build, and the flow of commit 44093be built the layouts, with the
clock trunk drawn on Metal4 and Metal5 and the ECO rounds keeping it. Its
engine passed its `--release` run (signoff-engine-17, SIGNOFF PASS). Its top
failed on setup, one load and three vias (signoff-top-20: -0.160 ns at 4
endpoints on the merge unit's read select, `wire14829` at 300.8 fF against
300, and three Via4 cut shorts on trunk nets), and 27 checks passed, DRC,
LVS and antennas among them. On that run the rules report passes all three
rules at both levels, the trunk included, and the engine's own skew is
0.311 ns (skew-engine-2). The first release run (`runs/release_1_0.rst`,
commit 6194487) failed at the top on one antenna net (signoff-top-19). An
empty build gives other layouts than the signed-off ones, since the clock
tree stage's mirroring is not repeatable, and its top's last faults differ.

The RTL was frozen at commit 642696f; later RTL changes quote the report
path that they answer in their commit messages (4f1b869, a8759b8, 01365af,
da74e96). The table's figures come from the layouts of the fourth closure
pass, built in clean worktrees on six threads: the engine (engine-route-7:
the flow of badf8a3 up to its first ECO round, its second round by the flow
of 3db4822, which later flows repeat byte for byte, and its GDS streamed with
fixed dates by the flow of e867b5e) and the top on its views (top-route-11:
its tree, routing and first two ECO rounds by the flow of 3511e77, its third
round and stream by the flow of 656dfbe). Each figure names its run in
[runs/index.rst](runs/index.rst), where each run gives its commit; that pass
is told in `runs/closure_pass_4.rst`. The flow at the head is that of
44093be, which the second release run built: it differs from the signed-off
layouts' flow by the clock trunk stage, the engine's tree balanced on
Metal4's figures, the ECO rounds that keep the trunk, the engine's third
round and the third round's corrections of closure pass 5
(`runs/closure_pass_5.rst`). The trunk stage at the head also writes a
stretch that two legs of a net share once (run trunk-top-3, not yet through
routing); later commits change only documents and records.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Snapshot interval with two lanes | at most 2,400 cycles | 1,647 cycles | signoff-engine-12, signoff-top-15 |
| Coverage, lines and branches | at least 90% | engine 98.2% and 96.8%, top 98.8% and 97.6% | signoff-engine-12, signoff-top-15 |
| Mutants caught | 26 of 30, 14 of 20 in control | engine 27 of 30 and 15 of 20, top 27 of 30 and 20 of 20 | signoff-engine-12, signoff-top-15 |
| Engine cells | about 85,000 (size check: at most 255,000) | 84,517 after synthesis | signoff-engine-12 |
| Engine outline and utilization | 1.15 to 1.25:1 at 47% to 53%, die 3.59 to 4.05 mm2 | 2139.8 x 1782.9 um, 1.20:1, 49.7%, 3.82 mm2 | signoff-engine-12, flat-timing-9 (outline) |
| Engine setup and hold, routed | no negative slack | setup +0.026 ns (slow), hold +0.031 ns (fast); recovery and output hold met | signoff-engine-12 |
| Engine electrical rules | slew, load and fanout within the limits | met | signoff-engine-12 |
| Engine clocks | skew within the limits, clock-pin slew at most 150 ps (typical) | insertion 2.03 ns, skew 0.41 ns, slew 70 ps | signoff-engine-12 |
| Engine IR drop and power | as the limits | 1.00 mV (0.08%), 74.9 mW | signoff-engine-12 |
| Engine routing, antennas, DRC, LVS | clean | all pass (extra rules left out, as at a release) | signoff-engine-12 |
| Top cells | about 37,000 of its own (size check: at most 111,000) | 31,209 after synthesis | signoff-top-15 |
| Top outline | about 2:1, die 25.0 to 29.5 mm2 | 7435.9 x 3685.5 um, 2.02:1, 27.4 mm2, channels 39.9 um | flat-timing-9 (outline) |
| Top global route | no overflow | no overflow | top-route-9 (the global route of top-route-11) |
| Top setup and hold, routed | no negative slack | setup +0.116 ns (slow), hold +0.030 ns (fast); met at every corner in both modes | signoff-top-15 |
| Top electrical rules | slew, load and fanout within the limits | met | signoff-top-15 |
| Top clocks | clock-pin slew at most 150 ps (typical), port skew | slew 64 ps, all clock checks pass | signoff-top-15 |
| Top IR drop and power | as the limits | 9.53 mV (0.79%), 368.1 mW with each engine at its own run's 74.9 mW (estimates) | signoff-top-15 |
| Top routing, antennas, DRC, LVS | clean | all pass (extra rules left out, as at a release; engines as signed-off blocks) | signoff-top-15 |
| Core clock insertion and skew, flat over both levels | at most 5.1 ns and 0.8 ns, window about 3.6 to 4.4 ns (slow) | 3.815 to 4.332 ns, skew 0.518 ns (slow) | flat-timing-9 |
| Flat timing over both levels | no negative slack | setup +0.026 ns (slow, inside the engine), hold +0.030 ns (fast) and +0.076 ns (slow); every driver annotated | flat-timing-9 |
| Release run from an empty build | both levels pass their `--release` runs | second run: engine SIGNOFF PASS (setup +0.055 ns, hold +0.039 ns); top SIGNOFF FAIL on setup (-0.160 ns at 4 endpoints, the merge unit's read select), one load (300.8 fF against 300) and three Via4 cut shorts in the trunk; 27 checks passed, DRC, LVS and antennas among them | signoff-engine-17, signoff-top-20 |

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
- **Both levels are signed off:** every `signoff` check passes with the
  release bars at the engine (signoff-engine-12) and at the top
  (signoff-top-15), antennas, electrical rules, DRC and LVS included.
- The engine signs off from an empty build (signoff-engine-13, and
  signoff-engine-17 on the flow of closure pass 5, both `--release`).
- The clock trunk is drawn on Metal4 and Metal5 by script
  (`flow/trunk_route.py`) and the ECO rounds keep it; the engine's tree is
  balanced on Metal4's figures. In the second release run the rules report
  passes all three rules at both levels (no trunk wire off Metal4 and
  Metal5), and the engine's own skew is 0.311 ns at slow (skew-engine-2:
  the project's clock tree script on engine-route-11's final extraction).
- The third ECO round, at both levels, sizes each driver that the routed
  extraction reads over its load limit, repairs setup on the global routes
  of its own buffers, buffers a pin over the antenna ratio that no larger
  cell serves, sizes the drivers of the gates that its antenna repair loads,
  leaves clock cells to diodes, repairs loads in a round of its own followed
  by antenna rounds, and stops on a net left without a wire.
- The flow's repairs on routed layouts read the extraction with sign-off's
  capacitance scaling. A second ECO round repairs on the first round's own
  extraction (`flow/tcl/eco2.tcl`), and at the top a third round repairs
  what only the routed nets show (`flow/tcl/eco3.tcl`): slew and load, setup
  by sizing, macro inputs near their slew limit, and gates over the antenna
  ratio.
- Each level's GDS is streamed with fixed dates, so one database gives one
  file and a level's sign-off keeps covering it.
- The clock trees of both levels are built by script; the top's is balanced
  on Metal4's wire figures, on which its clocks are routed. Flat over both
  levels the core clock's skew is 0.518 ns and its sinks lie in the window.
- Flat over both levels, setup and hold are met at the slow and fast corners
  in both modes, and insertion is within 5.1 ns.
- The project's own scripts: scan flush, four-state, covariance loop, flat
  timing, clock insertion and skew, clock slew, outline and the rules report
  with the density deck on a filled copy of the engine's GDS
  (`runs/metal_fill.rst`). The engine's filled copy meets every minimum
  that the block owns: Activ 35.21% on handoff-4's engine and 35.20% on
  engine-route-11's.
- Hand-off views by `make handoff`, with the LEF abstract held to the GDS's
  pins, and the integration notes (`doc/integration.rst`), rebuilt on the
  final layouts (handoff-4, 34 views; the small views are in `handoff/`).

Open:

- **A release run from an empty build does not sign the top off.** The
  second run's top (signoff-top-20) misses setup by 0.160 ns on the merge
  unit's read select (the decoded `pop` crosses the die to 112 enable
  registers through fanout buffers that the ECO rounds rebuild and time on
  estimates), one load by 0.8 fF, and has three Via4 cut shorts on trunk
  nets, each a via that the trunk stage wrote twice (fixed in the stage at
  the head and checked on that stage alone, run trunk-top-3); its record
  check also fails on the count
  of excepted endpoints (3,652 against 3,762). The first run's top failed on
  one antenna net (signoff-top-19). Both runs' engines pass.
- The release's own layouts (closure pass 4) keep the old trunk: 30.6 um of
  Metal2 and Metal3 in the engine's trunk, 346.3 um in 52 wires of the
  top's (rules report, handoff-4), and the engine's own skew of 0.41 ns
  against the plan's 0.4 ns (signoff-engine-12). The flow that fixes both
  has not yet given a signed-off top.
- The fill is not in the GDS that `signoff` reads, and the top has none; the
  top's density has not been measured.
- Surviving mutants: three engine mutants over all modules and five in
  control logic, and three top mutants, each listed with what was
  traced in `runs/coverage.rst`; those that no port can reach in the
  two-lane build have no better test.
- The layouts do not repeat byte for byte from run to run (the clock tree
  stage's mirroring), so a top's last faults can move between builds.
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
an empty build `make all` takes about 2.5 hours and the sign-off runs about
1.5 hours more. Run `make handoff` after `make signoff`, whose rules report it
reads, and never run two makes on one build folder at once: they race on the
stage stamps. Run no other DRC beside a sign-off run: each of the kit deck's
KLayout processes takes up to 15 GB.

## Documents

- `doc/spec.rst`: the specification, with its floorplan and clocking.
- `doc/interface.rst`: ports and registers.
- `doc/design_review.rst`: the review table and the tests that cover it.
- `runs/`: run records.
