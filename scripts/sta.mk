# Timing and rules checks of the final layouts

CHECK_THREADS ?= 3
CHECK_CPUS ?= 0-$(shell expr $(CHECK_THREADS) - 1)
CHECK_PYTHON ?= $(or $(PYTHON_EXE),python3)
CHECK_TIMEOUT ?= 3600
FLAT_OUT ?= build/sta/flat
RULES_OUT ?= build/rules
CHECK_OPENROAD = taskset -c $(CHECK_CPUS) openroad -no_init -threads $(CHECK_THREADS) -exit

.PHONY: flat-timing clock-tree clock-slew outline outline-engine outline-top rules-report sta-checks fill-timing fill-float

FLAT_INPUTS = $(foreach level,abf abf_engine,build/$(level)/final.v $(foreach corner,slow fast,build/$(level)/final_$(corner).spef))
FLAT_SCRIPTS = scripts/flat_timing.tcl scripts/flat_timing.py scripts/clock_tree.tcl scripts/clock_slew.tcl flow/tcl/setup.tcl

# Run one flat session for each mode and corner
# A session that fails or times out leaves no stamp, so the checks below
# never judge stale results.
$(FLAT_OUT)/sessions.done: $(FLAT_INPUTS) $(FLAT_SCRIPTS) $(wildcard constraints/abf/*.sdc)
	@rm -f $@
	taskset -c $(CHECK_CPUS) $(CHECK_PYTHON) scripts/flat_timing.py --run-only --out $(FLAT_OUT) \
	  --jobs $(CHECK_THREADS) --timeout $(CHECK_TIMEOUT)
	touch $@

flat-timing: $(FLAT_OUT)/sessions.done
	$(CHECK_PYTHON) scripts/flat_timing.py --report-only --out $(FLAT_OUT)

clock-tree: $(FLAT_OUT)/sessions.done
	$(CHECK_PYTHON) scripts/clock_tree.py --out $(FLAT_OUT)

clock-slew: $(FLAT_OUT)/sessions.done
	$(CHECK_PYTHON) scripts/clock_slew.py --out $(FLAT_OUT)

# Outline of each level
outline-engine: build/abf_engine/final.odb
	LEVEL=abf_engine timeout $(CHECK_TIMEOUT) $(CHECK_OPENROAD) scripts/outline.tcl

outline-top: build/abf/final.odb
	LEVEL=abf timeout $(CHECK_TIMEOUT) $(CHECK_OPENROAD) scripts/outline.tcl

outline: outline-engine outline-top

# Rules report of each level, with the fill's checks and the kit's density deck
# The density deck took 35 minutes on the filled top with two threads,
# so the report gets a time-out of its own.
RULES_TIMEOUT ?= 7200
rules-report: build/abf_engine/final.odb build/abf/final.odb build/abf_engine/final.gds build/abf/final.gds
	$(CHECK_PYTHON) scripts/rules_report.py abf_engine abf --density abf_engine abf --out $(RULES_OUT) \
	  --openroad "taskset -c $(CHECK_CPUS) openroad" --threads $(CHECK_THREADS) --timeout $(RULES_TIMEOUT)

# Engine timing with its fill extracted as grounded metal
# It measures and has no limit, so it is not among the checks.
FILL_TIMING_OUT ?= build/fill_timing
fill-timing: build/abf_engine/final.gds build/abf_engine/final.odb flow/fill_timing.py flow/tcl/fill_timing.tcl
	$(CHECK_PYTHON) flow/fill_timing.py --out $(FILL_TIMING_OUT) --threads $(CHECK_THREADS) \
	  --cpus $(CHECK_CPUS) --timeout $(CHECK_TIMEOUT)

# The same with the fill floating, estimated from its geometry
FILL_FLOAT_OUT ?= build/fill_float
fill-float: fill-timing flow/fill_float.py flow/tcl/fill_float.tcl
	$(CHECK_PYTHON) flow/fill_float.py --grounded $(FILL_TIMING_OUT) --out $(FILL_FLOAT_OUT) --threads $(CHECK_THREADS) \
	  --cpus $(CHECK_CPUS)

# Every check, run on with make -k to see all of them
sta-checks: flat-timing clock-tree clock-slew outline rules-report
