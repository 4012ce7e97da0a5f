# vela-ABF build

PYTHON ?= /usr/bin/python3
SIGNOFF ?= signoff
LEVELS := abf_engine abf

.PHONY: all model precision lock function function-engine function-top early ci clean signoff signoff-engine signoff-top proofs proofs-bad

all: engine-final engine-views top-final

# Reference model and generated cases
model:
	$(PYTHON) model/gen_cases.py

precision:
	$(PYTHON) model/check_precision.py

# Sign-off groups that need only the sources
lock:
	$(SIGNOFF) lock

function-engine:
	$(SIGNOFF) run signoff/abf_engine.toml --only $(FUNCTION_CHECKS) --out build/signoff/function_abf_engine

function-top:
	$(SIGNOFF) run signoff/abf.toml --only $(FUNCTION_CHECKS) --out build/signoff/function_abf

FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

function: function-engine function-top

# Whole sign-off of both levels from the committed files
# SIGNOFF_FLAGS=--release makes these the release verdicts (nothing may be
# open); SIGNOFF_FLAGS=--record records the figures in runs/signoff.csv.
SIGNOFF_FLAGS ?=
# Every level is built to GDS first. Each part runs even when another fails,
# and make's exit status tells whether all of them passed. The top's
# floorplan and scan check reads its placed database.
signoff-engine: build/abf_engine/final.gds
	$(SIGNOFF) run signoff/abf_engine.toml $(SIGNOFF_FLAGS) --out build/signoff/abf_engine

signoff-top: build/abf/final.gds
	$(SIGNOFF) run signoff/abf.toml $(SIGNOFF_FLAGS) --out build/signoff/abf

signoff: build/abf_engine/final.gds build/abf/final.gds
	$(MAKE) -k signoff-engine signoff-top top-check sim-checks sta-checks

# Unit proofs of mutants that no port can observe
proofs:
	bash proofs/run.sh build/proofs

# Unit proofs, each on a bad input that it must reject
proofs-bad:
	bash proofs/run.sh build/proofs-bad --bad

clean:
	rm -rf build/*

-include flow/flow.mk
-include scripts/sim.mk
-include scripts/sta.mk
-include scripts/handoff.mk
