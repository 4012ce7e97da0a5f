# vela-ABF

vela-ABF is the Capon adaptive beamformer and bottom detector of a survey
multibeam echosounder. Every 40 kHz sample period it takes a snapshot of 48
beamspace channels, forms 256 beams in four sector engines (`abf_engine`,
hardened once and placed four times), follows a bottom detection in each beam
and sends 256 soundings at the end of a ping. It also carries the recorder's
256-bit water-column bus from its south edge to its north edge. The target is
IHP SG13G2 at 115.2 MHz.

![Routed top](runs/top_layout.png)

The routed top of the repaired RTL (run top-route-27, drawn by
`scripts/layout_image.py`): the four engines (slate)
two by two around the spine, the merge unit (orange) beside the soundings
SRAM at the south of the spine and its detection buffers beside the engines'
pins, the snapshot store (yellow) between its two SRAMs west of the bus lane,
the bus's flop stages (green) at the south and north edges, the ring
interface (sky blue), the top's registers (vermilion) and the engine links (pink, lavender, light green,
salmon). Light grey is logic that neither kept a name nor sits among one
unit's cells. The engine's own picture is `runs/engine_route.png`
(engine-route-20, the repaired RTL).

## Status

**The RTL was repaired after release 1.0.1, and both levels were laid out
again and signed off (SIGNOFF PASS). No release run holds the repaired RTL
yet**
(`runs/rtl_repairs.rst`). Four faults were mended: a ping-first snapshot
cut short no longer opens a ping, `STATUS.SNAP_ERRORS` counts both errors
of one `snap_first` and every beat after a discarded snapshot's 24th,
`NORM_START` written while an engine processes a snapshot waits for it, and
`det_ready` held low near the end of a ping's records no longer deadlocks
an engine (commits 1fc822a and 2ad337b). Each fault has a bench run that
fails on the RTL before the mend and passes after it (4215d04). The first
build of the mended RTL split the update's multiplier across the
covariance SRAM and missed setup by 4.25 ns at global route, so the
engine's placement now keeps cells off a strip under that SRAM and is
timing-driven (e4ef1b5).

The engine was built from an empty build in a clean clone at e4ef1b5
(engine-route-20). Its sign-off ended in SIGNOFF PASS
with 29 checks (signoff-engine-27), run with `--record` since every layout
figure moved, so its record was written rather than compared: setup
+0.379 ns at slow, hold +0.047 ns at fast, 74.98 mW. A `--release` run of
the same layout at 094d7a3 then passed with every record figure matched
(signoff-engine-29), and the project's engine scripts pass on it
(flat-timing-15, fill-timing-9).

The top on that engine was laid out to its filled GDS (top-route-26), and
its placed database passes the top's floorplan and scan check (check-top-1).
Its first sign-off (signoff-top-33) failed on the clock slew at the
typical corner: 24 registers of the merge unit's first detection buffer
read up to 185 ps against 150, on clock leaf nets that spanned up to
420 um. A fourth routed round at the top, the clock leaves round
(`flow/tcl/clock_leaves.tcl`, commit fedcef8), split 10 such nets with a
new buffer each (top-route-27, largest register clock slew 122 ps). The
top's sign-off on that layout ended in SIGNOFF PASS with 30 checks
(signoff-top-34), run with `--record`, so its record was written rather
than compared: setup +0.492 ns at slow, hold +0.011 ns at fast.
Flat timing over both levels, the top's rules report with the density
deck, its scan flush and outline pass on it (flat-timing-16), and
`make handoff` wrote every view of both layouts (handoff-11).

Release 1.0.1 (commit 8d2ffd1) holds the RTL before these repairs: its
engine passed its `--release` run and its top failed on the record alone
(`doc/release.rst`, `runs/release_1_0_1.rst`). Release 1.0 (commit bbd2553,
layouts without fill) stays signed off at both levels. `handoff/` holds
the small views of handoff-11, the repaired RTL's layouts.

The RTL was frozen at commit 642696f; later RTL changes quote the report
path that they answer in their commit messages (4f1b869, a8759b8, 01365af,
da74e96, 3d2ffe7, 1fc822a, 2ad337b). The table gives the repaired RTL's
figures: the engine's layout at commit e4ef1b5 and its later checks at
094d7a3, whose flow files are the same, and the top's layout and checks at
fedcef8. The repeat record is release 1.0.1's (commit 8d2ffd1), marked as
such. Each figure names its run in [runs/index.rst](runs/index.rst), where
each run gives its commit. Later commits change no RTL or constraint, and
change the flow only in the clock leaves round: a comment (a7ba161), and a
branch that passes the database on unchanged where no leaf net needs the
round (79117be), which top-route-27's database does not take.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Snapshot interval with two lanes | at most 2,400 cycles | 1,647 cycles | signoff-engine-27, signoff-top-34 |
| Coverage, lines and branches | at least 90% | engine 98.1% and 96.3%, top 98.7% and 97.3% | signoff-engine-27, signoff-top-34 |
| Mutants caught | 26 of 30, 14 of 20 in control | engine 28 of 30 and 15 of 20, top 29 of 30 and 20 of 20 | signoff-engine-27, signoff-top-34 |
| Engine cells | about 85,000 (size check: at most 255,000) | 84,527 after synthesis | signoff-engine-27 |
| Engine outline and utilization | 1.15 to 1.25:1 at 47% to 53%, die 3.59 to 4.05 mm2 | 2139.8 x 1780.8 um, 1.20:1, 49.4%, 3.81 mm2 | signoff-engine-27 |
| Engine setup and hold, routed | no negative slack | setup +0.379 ns (slow), hold +0.047 ns (fast), without the fill | signoff-engine-27 |
| Engine electrical rules | slew, load and fanout within the limits | met; largest load 35.0 fF against 64 (SRAM output) | signoff-engine-27 |
| Engine clocks | skew within the limits (plan: 0.4 ns), clock-pin slew at most 150 ps (typical) | insertion 2.04 ns, skew 0.33 ns, slew 91 ps | signoff-engine-27 |
| Engine IR drop and power | as the limits | 1.44 mV (0.12%), 74.98 mW | signoff-engine-27 |
| Engine routing, antennas, DRC, LVS | clean | all pass on the filled GDS with decaps (extra rules left out, as at a release) | signoff-engine-27 |
| Engine density and setup with its fill | the kit's minimums, no negative slack | every one met but TopMetal2's, the chip's; Activ 42.14%, Metal5 36.59%; setup +0.303 ns grounded, +0.306 ns floating (estimate) | flat-timing-15, fill-timing-9, fill-timing-10 |
| Top outline, engines, channels, scan chains, pin edges | about 2:1, die 25.0 to 29.5 mm2 | 7435.9 x 3681.3 um, 2.02:1, 27.37 mm2; every item of the top's floorplan check passes on the placed top | check-top-1 |
| Top cells, timing, rules, clocks, power, decks | as the limits | 30,410 cells; setup +0.492 ns, hold +0.011 ns; largest register clock slew 122 ps at typical against 150; largest load 296.7 fF against 300; 9.53 mV, 367.4 mW (estimates); routing, antennas, DRC and LVS pass | signoff-top-34 |
| Top density and scan chains | the kit's minimums | every one met but TopMetal2's, the chip's; Activ 42.25%, Metal5 38.52%; scan flush passes 22 chains of 47,208 flops, the longest 2,405 | flat-timing-16 |
| Flat clock and timing over both levels | insertion at most 5.1 ns, skew 0.8 ns; no negative slack | 3.964 to 4.566 ns, skew 0.602 ns; setup +0.380 ns, hold +0.011 ns | flat-timing-16 |
| Two empty builds at one commit (release 1.0.1) | equal layouts | every stage and both GDS equal | engine-route-17 and -18, top-route-23 and -24 |
| Sign-off of the repaired RTL | both levels pass | engine SIGNOFF PASS, record written, then `--release` with the record matched; top SIGNOFF PASS, record written | signoff-engine-27, signoff-engine-29, signoff-top-34 |

## Closed and open

Closed:

- Specification, interface and review table (`doc/`), with the corrected
  sizes, outlines and clock window.
- Reference model with its cases and the precision checks (`make model`,
  `make precision`).
- Full RTL of both levels, bit-exact with the model on every case. The
  bench's twelve runs, the engine's reset and records benches, the mutant
  draws and coverage pass `signoff` at both levels and run in CI, with the
  covariance loop check (`make loop-check`). Every bench run checks the
  ports that a reset clears 0.5 ns after it is asserted, and run
  `reset_edge` asserts each reset between two clock edges.
- The four RTL faults found after release 1.0.1 are mended (snapshot
  framing and its error count, `NORM_START` during a snapshot, `det_ready`
  held low at a ping's end), each with a run that fails on the RTL before
  the mend: the top's run `framing_norm`, the engine's run `norm_start`, and
  the engine-alone runs `norm_start`, `det_stall` and `det_slow` of the
  records bench (`runs/rtl_repairs.rst`).
- The top's floorplan and scan check (`make top-check`) holds the top to
  about 2:1 and the die-area goal, and `make signoff` runs it on the placed
  top.
- Unit proofs of six mutants that no port sees in the two-lane build
  (`make proofs`, `proofs/`), each seen to reject a bad input
  (`make proofs-bad`, proofs-2), which CI runs. The proofs themselves are
  left out of CI, because `abc pdr` took from 32 to 485 s on one of them
  from run to run.
- Constraints for `func` and `shift` at both levels, and the flow's own
  constraints (`flow.sdc`) for repair.
- **The repaired RTL is signed off at both levels**: the engine by a
  `--release` run with its record matched (signoff-engine-29), the top by a
  `--record` run on top-route-27 (signoff-top-34). The project's scripts
  pass on both layouts (flat-timing-15, flat-timing-16), and `handoff/`
  holds the small views of handoff-11.
- **The engine of release 1.0.1 is signed off from an empty build at
  8d2ffd1** (signoff-engine-26, every record figure matched), and every
  check of the top but its record passed (signoff-top-31); the project's
  scripts pass on both layouts (flat-timing-14). Release 1.0's layouts,
  without fill, passed at both levels (signoff-engine-18, signoff-top-23).
- Both GDS carry the fill that the block owns (`flow/fill.py`, added by
  `flow/gds.sh` after the stream), kept 1.5 um off the nets under 0.8 ns of
  setup slack (`flow/tcl/fill_keepout.tcl`), and `signoff`'s DRC and LVS
  read the filled GDS. The rules report checks that Metal5 fill keeps clear
  of the reserved tracks and that nothing is drawn on TopMetal2, and runs
  the kit's density deck on both levels; it ends each level's report with
  its verdict, and `make handoff` takes only a report that passed.
- The flow repairs to guard bands beyond the sign-off bars (setup +0.10 ns,
  hold +0.05 ns, loads and slews at 90%, and 15% more wire capacitance at
  slow in the ECO rounds for the fill, `flow/tcl/repair.tcl`), and checks
  the trunk's cuts before the stream. With its fill extracted, the release
  engine keeps +0.152 ns of setup at slow (fill-timing-7).
- The third ECO round buffers every small gate that an engine drives with a
  `sg13g2_buf_16`, and sizes or buffers every gate within 15% of an antenna
  limit; neither level has a net over the ratio.
- The ECO rounds put decaps in the rows, which bring the top's Activ over
  the kit's minimum.
- The clock trunk is drawn on Metal4 and Metal5 by script
  (`flow/trunk_route.py`), and the ECO rounds keep it. The clock trees of
  both levels are built by script. A last round at the top
  (`flow/tcl/clock_leaves.tcl`) splits each clock leaf net whose far
  registers see over 120 ps of clock slew at the typical corner, and stops
  if any register is left over 135 ps.
- Each level's GDS is streamed with fixed dates, and the placement and
  clock tree stages mirror cells in a session of their own, so two empty
  builds at one commit and thread count give equal files at every stage of
  both levels (`runs/repeat_builds.rst`).
- The project's own scripts: scan flush, four-state, covariance loop, flat
  timing, clock insertion and skew, clock slew, outline, the rules report,
  the fill's timing (`make fill-timing`, `make fill-float`) and the
  comparison of two builds (`scripts/compare_builds.py`).
- Hand-off views by `make handoff`, with the LEF abstract held to the GDS's
  pins, and the integration notes (`doc/integration.rst`).

Open:

- **No release holds the repaired RTL.** The top's sign-off was a
  `--record` run, so its record was written and not compared, and neither
  level's layout of the repaired RTL was built twice or from an empty build
  at one commit in a release run. The top's layout went on from top-route-26
  in the flow's folder: the clock leaves round, the final stage and the
  stream ran from this checkout (top-route-27). A release run from a clean
  clone with an empty build, `make all` then `make signoff
  SIGNOFF_FLAGS=--release` and `make handoff`, is the next step.
- The top's hold margin is thin: flat over both levels +0.011 ns at the
  fast corner, at registers of the merge unit's first detection buffer
  that the clock leaves round clocks later, and +0.013 ns at a snapshot
  store SRAM's data input (flat-timing-16). The round times hold on the
  flow's estimate only before it routes, and does not repair it. The flat
  clock's latest sinks, in the same buffer, lie 0.17 ns past the planned
  window of about 3.6 to 4.4 ns (skew 0.602 ns against 0.8).
- The top's largest load at slow is 296.7 fF against 300 (`wire15035`,
  signoff-top-34), without the fill, which adds about 14% to the engine's
  wire capacitance; the top's loads with the fill were not measured.
- Neither the flow's repairs nor the project's clock slew script judge the
  clock slew at the typical corner; only `signoff` and the clock leaves
  round's own check do. The top's second ECO round left the reset tree
  from `rst_core_n` to the merge unit at -1.47 ns against its 8.68 ns
  bound once routed, which the third round's sizing brought to +0.11 ns;
  the three rounds took 74, 59 and 98 minutes, and the cause of the longer
  rounds was not studied.
- The sequencer's new wait for `results_busy` before the denominator pass
  never binds, since the beams unit starts no round while the denominators
  unit is busy, so no run tests it and a mutant that removes it would
  survive. A sweep of 748 records-bench runs at two and three lanes found
  no cycle in which it bound (`runs/rtl_repairs.rst`).
- Nothing rejects a `LANES` value other than 2 or 3 at elaboration; with
  four lanes the engine compiles and gives wrong records.
- **Release 1.0.1's top `--release` run failed on its record** (signoff-top-31):
  `setup_slack_ns` read +0.481 ns against the +0.079 ns of 1.0's layout,
  and `excepted_endpoints` 3,772 against 3,710. The bands moved the
  figures, and the top's record had not been renewed since, because no
  layout of the bands had reached the top's sign-off before this run. The
  record was renewed on the release layout (signoff-top-32). Since two
  empty builds of 8d2ffd1 gave equal files, a release run at the renewed
  record's commit should give this layout again; that run was not made.
- **The top's timing with its fill was not measured.** The engine's was
  (fill-timing-9, fill-timing-10 on the repaired RTL's engine); the top's
  nets carry the same band and keep-out.
- **Memory.** `signoff`'s run on the top takes over 38 GB at its peak on
  this machine, and the first try of the top's `--release` run in the
  release run (signoff-top-28) and the rules report beside it were killed
  by the kernel for want of memory, and so was a repeat on 14 cores with
  16 GB of swap (signoff-top-30), which ran its DRC, LVS, IR and routing
  checks at once. The sign-off was run again on the same build with 28 GB
  of swap, eight cores (`-j 8`) and nothing beside it (signoff-top-31,
  `runs/release_1_0_1.rst`). Run nothing beside the top's sign-off, and
  give it at most eight cores on a machine of 48 GB.
- Surviving mutants: at a release the engine's own reset synchronizer mutant
  survives, since only the engine's reset bench sees it and a release counts
  the design's own bench alone; the top's new run catches the top's
  synchronizer mutants. Six survivors that no port sees have unit proofs
  (`proofs/`, proofs-1); four others (the sequencer's `beams_finished`, the
  update's `q_round` load, the detection's busy flag and the steering ring
  grant) have reasons only, in `runs/coverage.rst`.
- The third ECO round's load repair, after a detailed route in the same
  session, can stop on a stale global route (RSZ-0074); the round logs it
  and goes on, and the cause is not known. It was not seen in the second
  release run.
- Design review finding M1: stale denominators suppress a new echo by up to
  38 dB for up to eight snapshots. The refresh rate is the requirements'.
- `doc/integration.rst` gives the figures of the repaired RTL's layouts;
  the few that were not measured again name the earlier layout that they
  come from.

`signoff/pending` holds one row, the project's own, with a `tool:` reason:
with `decks.density` on, `signoff`'s drc check fails on TM2.c, the global
minimum of TopMetal2, which the requirements give to the chip
(signoff-engine-20, and again with signoff 1.6d in signoff-engine-25 and
on the repaired engine in signoff-engine-28). The
density deck therefore stays off in the sign-off configurations, and the
rules report stands in for it: it runs the same deck on both levels and
leaves TopMetal2's minimum to the chip.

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
| `make signoff` | builds both levels and runs `signoff` on each, the top's floorplan and scan check (`make top-check`), then the project's own scripts; `SIGNOFF_FLAGS=--release` makes the two runs release verdicts |
| `make sim-checks`, `make -k sta-checks` | the project's own scripts alone |
| `make handoff` | every hand-off view of both levels, with a manifest, into `build/handoff/` |
| `make proofs` | unit proofs of the mutants that no port sees (2 to 12 minutes) |
| `make proofs-bad` | each unit proof on a bad input that it must reject (about 2 minutes) |
| `make fill-timing`, `make fill-float` | the engine's timing with its fill, grounded and floating (about 35 minutes) |
| `bash .ci/run` | the CI test: function checks, covariance loop check, engine placement, `--early` checks, the unit proofs' bad inputs |

A stage is redone only when the content of its inputs changes. `FLOW_THREADS`
(6 unless given) pins each flow stage to that many cores; the released layouts
were built with 6, and another count gives other layouts. At commit 8d2ffd1,
which built release 1.0.1, two empty builds at one count gave equal files at
every stage of both levels, both GDS included (`runs/repeat_builds.rst`).
Long runs are best started in the background, for example
`nohup make signoff SIGNOFF_FLAGS=--release > build/signoff.log 2>&1 &`; from
an empty build `make all` took 4 hours beside a twin build, and the sign-off
runs about 1.5 hours more. Run `make handoff` after `make signoff`, whose
rules report it reads, and never run two makes on one build folder at once:
they race on the stage stamps. Run nothing beside the top's sign-off run:
it took over 38 GB at its peak, and each of the kit deck's KLayout processes
up to 15 GB.

## Documents

- `doc/spec.rst`: the specification, with its floorplan and clocking.
- `doc/interface.rst`: ports and registers.
- `doc/design_review.rst`: the review table and the tests that cover it.
- `doc/integration.rst`: what chip integration needs from the hand-off views.
- `doc/release.rst`: the release notes of 1.0.1 and 1.0.
- `runs/`: run records.
