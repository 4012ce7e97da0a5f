# vela-ABF

vela-ABF is the Capon adaptive beamformer and bottom detector of a survey
multibeam echosounder. Every 40 kHz sample period it takes a snapshot of 48
beamspace channels, forms 256 beams in four sector engines (`abf_engine`,
hardened once and placed four times), follows a bottom detection in each beam
and sends 256 soundings at the end of a ping. It also carries the recorder's
256-bit water-column bus from its south edge to its north edge. The target is
IHP SG13G2 at 115.2 MHz.

![Placed engine](runs/engine_place.png)

The placed engine (run engine-place-2, commit 642696f): steering SRAM north,
covariance SRAM in the middle with its pins north, tracking SRAM south, all
signal pins on the west edge. Colours mark the largest units; grey is logic whose name synthesis did not
keep.

## Status

This is the trial netlist. The full RTL, the bit-exact reference model, the
testbench, the constraints of both modes and the flow through placement and
global route exist for both levels. The design is not signed off. Every figure
below names its run in [runs/index.rst](runs/index.rst) and the commit it came
from.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Snapshot interval with two lanes | at most 2,400 cycles | 1,647 cycles | bench, all runs, 642696f |
| Engine cells | about 17,000 (size check: 51,000) | 85,193 | engine-place-2, 642696f |
| Top cells, engines aside | about 11,000 (size check: 33,000) | 36,942 with buffers | top-place-2, 642696f |
| Engine outline | about 1.2:1 at 50% | 1988.6 x 1682.1 um, 1.18:1 | engine-place-2, 642696f |
| Top outline | about 2:1, 4,340 x 2,170 um | 6906.7 x 3433.5 um, 2:1 | top-place-1, 4a5abc3 |
| Engine WNS at placement, slow corner | no worse than -0.43 ns | -2.55 ns (TNS -196 ns) | engine-place-2, 642696f |
| Top WNS at placement, slow corner | no worse than -0.43 ns | -1.28 ns (TNS -13.6 ns, estimate) | top-place-2, 642696f |
| Engine global route overflow | 0 | 0 | engine-groute-1, 4a5abc3 |
| Top global route overflow | 0 | 27 | top-place-1, 4a5abc3 |
| Clock insertion and skew, IR drop, DRC, LVS, rules | as the specification's limits | not run yet | |

## Closed and open

Closed:

- Specification, interface and review table (`doc/`).
- Reference model with its cases, the precision check against a double-precision
  Capon beamformer and the quiet-water check (`make model`, `make precision`).
- Full RTL of both levels, bit-exact with the model on every case; the
  testbench's ten runs and the mutant draws pass `signoff` at both levels.
- Constraints for `func` and `shift` at both levels, and the flow through global
  route, with the floorplan and scan check.

Open:

- Bench survivors: the function checks pass at both levels, but seven engine
  mutants survive (listed in `runs/function_checks.rst`) and want better tests.
- The engine is 4.9 times its planned size and fails the size check, and the
  top is 2.7 times its estimate, so both outlines are larger than planned.
- Placed WNS misses -0.43 ns at both levels (-2.55 ns engine, -1.28 ns top).
- The first top global route had 27 overflows, 10 in the bus lane.
- Design review finding M1: stale denominators suppress a new echo by up to
  38 dB for up to eight snapshots. The refresh rate is the requirements'.
- Clock trees, routing, GDS, hand-off views and every sign-off group past the
  function checks.

`signoff/pending` lists each open item with its figure. Where `signoff`
does not measure a target, the row is the project's own and has no colon.

## Building

You need the tools of this machine: OpenROAD with OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, KLayout, Python 3 with
NumPy, the IHP SG13G2 kit in `$PDK_ROOT`, and `signoff`, the project's sign-off
command, which judges every level and is not part of this repository.

| Command | What it does |
|---|---|
| `make` | synthesizes and places both levels into `build/` |
| `make model` | regenerates `tests/cases` from the reference model |
| `make precision` | compares the model with a double-precision beamformer (about 2 minutes) |
| `make function` | runs `signoff` on the testbench of both levels |
| `make flow-ci` | the engine through placement and its floorplan check |
| `make engine-route`, `make top-route` | global route of each level |
| `bash .ci/run` | the CI test: sign-off function checks, engine placement, `--early` checks |

A stage is redone only when the content of its inputs changes. Long runs are
best started in the background, for example
`nohup make top-place FLOW_THREADS=6 > build/top.log 2>&1 &`.

## Documents

- `doc/spec.rst`: the specification, with its floorplan and clocking.
- `doc/interface.rst`: ports and registers.
- `doc/design_review.rst`: the review table and the tests that cover it.
- `runs/`: run records.
