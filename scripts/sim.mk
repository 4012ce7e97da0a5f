# Scan and four-state simulations

PYTHON ?= /usr/bin/python3
SIM_JOBS ?= 3

.PHONY: scan-flush scan-flush-engine scan-flush-top four-state loop-check sim-checks

# The final netlists are not prerequisites, so that these checks never start
# the flow. The script fails when a netlist is missing.
scan-flush-engine:
	$(PYTHON) scripts/scan_flush.py build/abf_engine/final.v --work build/scan_flush/abf_engine --jobs $(SIM_JOBS)

scan-flush-top:
	$(PYTHON) scripts/scan_flush.py build/abf/final.v --engine build/abf_engine/final.v --work build/scan_flush/abf --jobs $(SIM_JOBS)

scan-flush: scan-flush-engine scan-flush-top

four-state:
	$(PYTHON) scripts/four_state.py --work build/four_state

# Covariance loop: every word written back within 7 cycles of its read
loop-check:
	$(PYTHON) tb/loop_check.py --work build/loop_check

sim-checks: scan-flush four-state loop-check
