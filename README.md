# vela-ABF

vela-ABF is the Capon adaptive beamformer and bottom detector of a survey
multibeam echosounder. Every 40 kHz sample period it takes a snapshot of 48
beamspace channels, forms 256 beams in four sector engines (`abf_engine`,
hardened once and placed four times), follows a bottom detection in each beam
and sends 256 soundings at the end of a ping. It also carries the recorder's
256-bit water-column bus from its south edge to its north edge. The target is
IHP SG13G2 at 115.2 MHz.

![Routed top](runs/top_layout.png)

The routed top of release 1.0.1 (run top-route-20): the four engines (slate)
two by two around the spine, the merge unit (orange) beside the soundings
SRAM at the south of the spine and its detection buffers beside the engines'
pins, the snapshot store (yellow) between its two SRAMs west of the bus lane,
the bus's flop stages (green) at the south and north edges, the ring
interface (sky blue) and the engine links (pink, lavender, light green,
salmon). Light grey is logic that neither kept a name nor sits among one
unit's cells. The engine's own picture is `runs/engine_route.png`
(engine-route-13).

## Status

**Release 1.0.1 is signed off at the engine, and its top failed its
`--release` run on one antenna net and one record figure**
(`doc/release.rst`, `runs/release_1_0_1.rst`). The release run started from
a clean clone of commit bf863b3 with an empty build. Both GDS now carry the
fill that the block owns, and the flow repairs to guard bands beyond the
sign-off bars. The engine's `--release` run ended in SIGNOFF PASS
(signoff-engine-22). The top's ended in SIGNOFF FAIL (signoff-top-25): one
net from an engine output to a link register is over the antenna ratio, and
`excepted_endpoints` read 3,710 against the 3,730 recorded; its other 29
checks passed, DRC and LVS on the filled GDS included. On the same layouts
the project's own scripts pass but for the top's Activ density, 33.23%
against 35% (flat-timing-13). The views of this run are handoff-8.

Release 1.0 (commit bbd2553, the third release run, layouts without fill)
stays signed off at both levels, and `handoff/` keeps its views
(handoff-7).

The RTL was frozen at commit 642696f; later RTL changes quote the report
path that they answer in their commit messages (4f1b869, a8759b8, 01365af,
da74e96, 3d2ffe7). The table's figures come from the release run of 1.0.1
at commit bf863b3; each names its run in [runs/index.rst](runs/index.rst),
where each run gives its commit. Later commits change the mirroring of the
placement and clock tree stages (f527a93) and the flow fixes of 42536ac,
29dcc58 and acd5e3b (a capacitance band for the fill in the ECO rounds,
buffers and sizing against the antenna ratio in the third round, decaps in
the rows, and fill kept off the nets with little setup slack), which no
released layout was built with, and add measurements, proofs, documents and
records. The fixes' trials on the release run's databases are in
[runs/release_fixes_1_0_1.rst](runs/release_fixes_1_0_1.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Snapshot interval with two lanes | at most 2,400 cycles | 1,647 cycles | signoff-engine-22, signoff-top-25 |
| Coverage, lines and branches | at least 90% | engine 98.2% and 96.8%, top 98.8% and 97.6% | signoff-engine-22, signoff-top-25 |
| Mutants caught | 26 of 30, 14 of 20 in control | engine 27 of 30 and 15 of 20, top 28 of 30 and 20 of 20 | signoff-engine-22, signoff-top-25 |
| Engine cells | about 85,000 (size check: at most 255,000) | 84,517 after synthesis | signoff-engine-22 |
| Engine outline and utilization | 1.15 to 1.25:1 at 47% to 53%, die 3.59 to 4.05 mm2 | 2139.8 x 1782.9 um, 1.20:1, 49.7%, 3.82 mm2 | signoff-engine-22, flat-timing-13 (outline) |
| Engine setup and hold, routed | no negative slack | setup +0.103 ns (slow), hold +0.051 ns (fast), without the fill; recovery and output hold met | signoff-engine-22 |
| Engine setup with its fill | no negative slack | -0.547 ns grounded, about -0.44 ns floating (estimate) | fill-timing-3, fill-timing-4 |
| Engine electrical rules | slew, load and fanout within the limits | met | signoff-engine-22 |
| Engine clocks | skew within the limits (plan: 0.4 ns), clock-pin slew at most 150 ps (typical) | insertion 2.06 ns, skew 0.29 ns, slew 76 ps | signoff-engine-22 |
| Engine IR drop and power | as the limits | 0.95 mV (0.08%), 74.95 mW | signoff-engine-22 |
| Engine routing, antennas, DRC, LVS | clean | all pass on the filled GDS (extra rules left out, as at a release) | signoff-engine-22 |
| Engine density | the kit's minimums | every one met, Activ 35.20% | flat-timing-13 |
| Top cells | about 37,000 of its own (size check: at most 111,000) | 30,408 after synthesis | signoff-top-25 |
| Top outline | about 2:1, die 25.0 to 29.5 mm2 | 7435.9 x 3685.5 um, 2.02:1, 27.4 mm2 | flat-timing-13 (outline) |
| Top setup and hold, routed | no negative slack | setup +0.147 ns (slow), hold +0.043 ns (fast), without the fill; met at every corner in both modes | signoff-top-25 |
| Top electrical rules | slew, load and fanout within the limits | met | signoff-top-25 |
| Top clocks | clock-pin slew at most 150 ps (typical), port skew | slew 70 ps, all clock checks pass | signoff-top-25 |
| Top IR drop and power | as the limits | 9.53 mV (0.79%), 367.2 mW with each engine at its own run's power (estimates) | signoff-top-25 |
| Top routing, DRC, LVS | clean | all pass on the filled GDS (extra rules left out; engines as signed-off blocks) | signoff-top-25 |
| Top antennas | clean | **1 net over the ratio** (247.71 against 200) | signoff-top-25 |
| Top density | the kit's minimums | **Activ 33.23%** against 35%; every metal met | flat-timing-13 |
| Core clock insertion and skew, flat over both levels | at most 5.1 ns and 0.8 ns, window about 3.6 to 4.4 ns (slow) | 3.975 to 4.359 ns, skew 0.385 ns (slow) | flat-timing-13 |
| Flat timing over both levels | no negative slack | setup +0.103 ns (slow, inside the engine), hold +0.043 ns (fast) and +0.134 ns (slow); every driver annotated | flat-timing-13 |
| Three rules (trunk layers, padding, reserved tracks) and the fill's checks | met at both levels | met | flat-timing-13 |
| Release run from an empty build | both levels pass their `--release` runs | engine SIGNOFF PASS, **top SIGNOFF FAIL** (antenna, record) | signoff-engine-22, signoff-top-25 |

## Closed and open

Closed:

- Specification, interface and review table (`doc/`), with the corrected
  sizes, outlines and clock window.
- Reference model with its cases and the precision checks (`make model`,
  `make precision`).
- Full RTL of both levels, bit-exact with the model on every case. The
  bench's eleven runs, the engine's reset and records benches, the mutant
  draws and coverage pass `signoff` at both levels and run in CI, with the
  covariance loop check (`make loop-check`). Every bench run checks the
  ports that a reset clears 0.5 ns after it is asserted, and run
  `reset_edge` asserts each reset between two clock edges.
- Unit proofs of six mutants that no port sees in the two-lane build
  (`make proofs`, `proofs/`), each seen to reject a bad input
  (`make proofs-bad`, proofs-2), which CI runs. The proofs themselves are
  left out of CI, because `abc pdr` took from 32 to 485 s on one of them
  from run to run.
- Constraints for `func` and `shift` at both levels, and the flow's own
  constraints (`flow.sdc`) for repair.
- **The engine is signed off from an empty build with its fill**: every
  `signoff` check passes with the release bars (signoff-engine-22, the
  record's 17 figures matched). Release 1.0's layouts, without fill, passed
  at both levels (signoff-engine-18, signoff-top-23).
- Both GDS carry the fill that the block owns (`flow/fill.py`, added by
  `flow/gds.sh` after the stream), and `signoff`'s DRC and LVS read the
  filled GDS. The rules report checks that Metal5 fill keeps clear of the
  reserved tracks and that nothing is drawn on TopMetal2, and runs the kit's
  density deck on both levels.
- The flow repairs to guard bands beyond the sign-off bars (setup +0.10 ns,
  hold +0.05 ns, loads and slews at 90%, `flow/tcl/repair.tcl`), and checks
  the trunk's cuts before the stream.
- The clock trunk is drawn on Metal4 and Metal5 by script
  (`flow/trunk_route.py`), and the ECO rounds keep it. The clock trees of
  both levels are built by script.
- Three ECO rounds repair the routed layouts on their own extraction with
  sign-off's capacitance scaling (`flow/tcl/eco.tcl`, `eco2.tcl`,
  `eco3.tcl`).
- Each level's GDS is streamed with fixed dates, so one database gives one
  file. The placement and clock tree stages mirror cells in a session of
  their own (commit f527a93), so that those stages repeat
  (`runs/repeat_builds.rst`).
- The project's own scripts: scan flush, four-state, covariance loop, flat
  timing, clock insertion and skew, clock slew, outline, the rules report,
  the fill's timing (`make fill-timing`, `make fill-float`) and the
  comparison of two builds (`scripts/compare_builds.py`).
- Hand-off views by `make handoff`, with the LEF abstract held to the GDS's
  pins, and the integration notes (`doc/integration.rst`).

Open:

- **The top's `--release` run failed on one antenna net**
  (signoff-top-25): `u_link0.engine_det_data[30]`, from an engine's output
  pin to a link register, reaches 247.71 against 200 on Metal2. The third
  ECO round used all five of its rounds; each reroute of the wires that it
  takes up brought another engine output's net over the ratio
  (`runs/release_1_0_1.rst`). The same run's record check failed on
  `excepted_endpoints`, 3,710 against the 3,730 recorded for the layout of
  1.0; the record was renewed on the new layout afterwards (signoff-top-26).
  Release 1.0.1 is therefore not signed off at the top on its first build.
  Since 42536ac the third round buffers every small gate that an engine
  drives with a `sg13g2_buf_16` and sizes or buffers every gate within 15% of
  an antenna limit before it routes. On the release top's second-round
  database the round then ended with no net over the ratio after two routes
  (eco3-test-10), and `signoff`'s antenna check passed on that layout
  (signoff-top-27); no whole build has shown it yet.
- **The fill costs the engine setup at the slow corner.** No timing figure
  of the flow or of `signoff` counts the fill, since both extract the routed
  database. With its fill extracted, the release engine (engine-route-13,
  +0.103 ns without fill) reads -0.547 ns with the fill as grounded metal,
  the upper bound (fill-timing-3), and about -0.44 ns with it floating, an
  estimate from a plate model of the fill (fill-timing-4). The loss falls on
  weak cells driving long wires, and a flat setup band would need over
  0.69 ns. One load, 88.2% of its limit without fill, reaches 101% to 103%
  with it. Since 42536ac the ECO rounds read the slow corner with 15% more
  wire capacitance. On the release engine's routed database that raised the
  setup WNS to +0.332 ns without fill, -0.168 ns with floating fill
  (estimate) and -0.264 ns with grounded fill, with every load and slew
  within its limit (engine-eco-8, fill-timing-5, fill-timing-6). The
  remaining misses were on the lane multipliers' low words, which the
  repairs could not bring to the band's target. Since acd5e3b the GDS step
  keeps the fill 1.5 um off every net under 0.8 ns of setup slack. On the
  same engine setup then reads +0.088 ns with grounded fill and +0.197 ns
  with floating fill (estimate), and every density minimum holds, Metal5
  at 35.26% against 35% (fill-keepout-1). No whole build has shown it yet,
  and the top's timing with its fill was never measured.
- **The top's Activ density is under the kit's minimum** (33.23%
  against 35%, flat-timing-13): its rows are mostly filler, which takes no
  Activ fill. Every metal layer and the engine's Activ meet their minimums.
  Since 42536ac the ECO rounds fill the rows with decaps where they fit.
  With them the released layouts read Activ 41.32% (engine) and 41.77%
  (top) and every other minimum met (decap-1), for about 1.08 mW more
  leakage at typical (estimate). The kit's FEOL, Metal1 and Via1 tables
  found no marker on either level with decaps (decap-1, decap-2); no whole
  build has shown them yet.
- Surviving mutants: at a release the engine's own reset synchronizer mutant
  survives, since only the engine's reset bench sees it and a release counts
  the design's own bench alone; the top's new run catches the top's
  synchronizer mutants. Six survivors that no port sees have unit proofs
  (`proofs/`, proofs-1); four others (the sequencer's `beams_finished`, the
  update's `q_round` load, the detection's busy flag and the steering ring
  grant) have reasons only, in `runs/coverage.rst`.
- Repeatability: the release layouts do not repeat. The twin build of
  bf863b3 first differed at the engine's placement (`runs/repeat_builds.rst`).
  The mirroring now runs in a session of its own (f527a93). Two empty builds
  of 42536ac gave equal engines at every stage, the filled GDS and the views
  included (engine-route-15, engine-route-16); their tops were stopped
  before their GDS, so the top's repeat is not shown.
- **No release run has used the fixes yet.** The trial build of 42536ac
  (the band, the third round's antenna changes and the decaps) gave an
  engine whose `--release` run passed every check but the record, whose
  setup slack and excepted endpoints were still those of 1.0: setup
  +0.271 ns, hold +0.050 ns, 75.16 mW, DRC and LVS with decaps
  (signoff-engine-23). The engine's record was renewed on that layout
  (signoff-engine-24). Its top was stopped in its ECO rounds. The release
  of 1.0.1 needs one more empty build at the current commit, with its twin.
- The third ECO round's load repair, after a detailed route in the same
  session, can stop on a stale global route (RSZ-0074); the round logs it
  and goes on, and the cause is not known.
- Design review finding M1: stale denominators suppress a new echo by up to
  38 dB for up to eight snapshots. The refresh rate is the requirements'.

`signoff/pending` holds one row, the project's own, with a `tool:` reason:
with `decks.density` on, `signoff`'s drc check fails on TM2.c, the global
minimum of TopMetal2, which the requirements give to the chip
(signoff-engine-20). The density deck therefore stays off in the sign-off
configurations, and the rules report stands in for it: it runs the same
deck on both levels and leaves TopMetal2's minimum to the chip.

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
| `make proofs` | unit proofs of the mutants that no port sees (2 to 12 minutes) |
| `make proofs-bad` | each unit proof on a bad input that it must reject (about 2 minutes) |
| `make fill-timing`, `make fill-float` | the engine's timing with its fill, grounded and floating (about 35 minutes) |
| `bash .ci/run` | the CI test: function checks, covariance loop check, engine placement, `--early` checks, the unit proofs' bad inputs |

A stage is redone only when the content of its inputs changes. `FLOW_THREADS`
(6 unless given) pins each flow stage to that many cores; the released layouts
were built with 6, and another count gives other layouts. At commit bf863b3,
which built release 1.0.1, two empty builds at one count first differed at
the engine's placement, whose mirroring settled one tie the other way; later
commits mirror in a session of their own, and that stage then repeats
(`runs/repeat_builds.rst`).
Long runs are best started in the background, for example
`nohup make signoff SIGNOFF_FLAGS=--release > build/signoff.log 2>&1 &`; from
an empty build `make all` takes about 3.5 hours and the sign-off runs about
1.5 hours more. Run `make handoff` after `make signoff`, whose rules report it
reads, and never run two makes on one build folder at once: they race on the
stage stamps. Run no other DRC beside a sign-off run: each of the kit deck's
KLayout processes takes up to 15 GB.

## Documents

- `doc/spec.rst`: the specification, with its floorplan and clocking.
- `doc/interface.rst`: ports and registers.
- `doc/design_review.rst`: the review table and the tests that cover it.
- `doc/integration.rst`: what chip integration needs from the hand-off views.
- `doc/release.rst`: the release notes of 1.0.1 and 1.0.
- `runs/`: run records.
