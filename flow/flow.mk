# Physical flow

FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
FLOW_THREADS ?= 6
FLOW_CPUS ?= 0-$(shell expr $(FLOW_THREADS) - 1)

# Tools pinned to the flow's cores
RUN_OPENROAD = taskset -c $(FLOW_CPUS) $(OPENROAD) -no_init -threads $(FLOW_THREADS) -exit
RUN_ORFS = taskset -c $(FLOW_CPUS) $(MAKE) -C $(FLOW_HOME) NUM_CORES=$(FLOW_THREADS)

.PHONY: engine-synth engine-floorplan engine-pdn engine-place engine-cts engine-groute engine-trunk engine-route engine-eco engine-final engine-views engine-check
.PHONY: top-synth top-floorplan top-pdn top-place top-cts top-groute top-trunk top-route top-eco top-final top-check flow-ci
.PHONY: FORCE
FORCE:

# Stamp a stage's inputs
# The stamp holds a hash of the inputs' contents and is rewritten only when
# that hash changes, so make redoes a stage for new content, never for a new
# date alone.
define stamp
	@mkdir -p $(dir $@)
	@cat $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "flow: inputs of $(basename $(notdir $@)) changed"; fi
endef

# Run an OpenROAD stage of a level, at a corner when one is given
define stage
	@mkdir -p build/$(1)
	@echo "flow: $(1) $(2) $(3)"
	set -o pipefail; LEVEL=$(1) CORNER=$(or $(3),slow) /usr/bin/time -f "flow: $(1) $(2) $(3) took %e s" \
	  $(RUN_OPENROAD) flow/tcl/$(2).tcl 2>&1 | tee build/$(1)/$(2)$(if $(3),_$(3)).log || { rm -f $@; exit 1; }
endef

# Run a Python stage of a level on OpenDB
define pystage
	@mkdir -p build/$(1)
	@echo "flow: $(1) $(2)"
	set -o pipefail; /usr/bin/time -f "flow: $(1) $(2) took %e s" \
	  taskset -c $(FLOW_CPUS) $(OPENROAD) -no_init -python flow/$(2).py $(3) 2>&1 | tee build/$(1)/$(2).log || { rm -f $@; exit 1; }
endef

# Run ORFS synthesis of a level into build/LEVEL/synth
define synth
	@echo "flow: $(1) synthesis"
	rm -rf build/$(1)/synth
	set -o pipefail; /usr/bin/time -f "flow: $(1) synthesis took %e s" \
	  $(RUN_ORFS) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	  RESULTS_DIR=$(CURDIR)/build/$(1)/synth LOG_DIR=$(CURDIR)/build/$(1)/synth/logs \
	  OBJECTS_DIR=$(CURDIR)/build/$(1)/synth/objects REPORTS_DIR=$(CURDIR)/build/$(1)/synth/reports \
	  $(CURDIR)/build/$(1)/synth/1_2_yosys.v 2>&1 | tee build/$(1)/synth.log || { rm -f $@; exit 1; }
endef

STAGE_SCRIPTS = flow/tcl/setup.tcl flow/tcl/rules.tcl flow/tcl/repair.tcl
SYNTH_SCRIPTS = flow/synth/synth.tcl flow/synth/abc_map.script

# Engine

ENGINE_RTL = $(sort $(wildcard rtl/common/*.sv) $(wildcard rtl/engine/*.sv))
ENGINE_SDC = $(wildcard constraints/abf_engine/*.sdc)

build/abf_engine/synth.hash: FORCE
	$(call stamp,$(ENGINE_RTL) flow/abf_engine/config.mk $(SYNTH_SCRIPTS) constraints/abf_engine/func.sdc)
build/abf_engine/synth/1_2_yosys.v: build/abf_engine/synth.hash
	$(call synth,abf_engine)
engine-synth: build/abf_engine/synth/1_2_yosys.v

build/abf_engine/floorplan.hash: build/abf_engine/synth/1_2_yosys.v FORCE
	$(call stamp,$< $(STAGE_SCRIPTS) $(ENGINE_SDC) flow/tcl/floorplan.tcl flow/tcl/slots.tcl flow/abf_engine/floorplan.tcl)
build/abf_engine/floorplan.odb: build/abf_engine/floorplan.hash
	$(call stage,abf_engine,floorplan)
engine-floorplan: build/abf_engine/floorplan.odb

build/abf_engine/pdn.hash: build/abf_engine/floorplan.odb FORCE
	$(call stamp,$< $(STAGE_SCRIPTS) flow/tcl/pdn.tcl)
build/abf_engine/pdn.odb: build/abf_engine/pdn.hash
	$(call stage,abf_engine,pdn)
engine-pdn: build/abf_engine/pdn.odb

build/abf_engine/place.hash: build/abf_engine/pdn.odb FORCE
	$(call stamp,$< $(STAGE_SCRIPTS) $(ENGINE_SDC) flow/tcl/place.tcl flow/tcl/scan.tcl flow/tcl/mirror.tcl flow/tcl/place_mirror.tcl)
build/abf_engine/place.odb: build/abf_engine/place.hash
	$(call stage,abf_engine,place)
	$(call stage,abf_engine,place_mirror)
engine-place: build/abf_engine/place.odb

build/abf_engine/cts.hash: build/abf_engine/place.odb FORCE
	$(call stamp,$< $(STAGE_SCRIPTS) $(ENGINE_SDC) flow/tcl/cts.tcl flow/tcl/trunk.tcl flow/abf_engine/clock.tcl flow/tcl/mirror.tcl flow/tcl/cts_mirror.tcl)
build/abf_engine/cts.odb: build/abf_engine/cts.hash
	$(call stage,abf_engine,cts)
	$(call stage,abf_engine,cts_mirror)
engine-cts: build/abf_engine/cts.odb

build/abf_engine/groute.hash: build/abf_engine/cts.odb FORCE
	$(call stamp,$< $(STAGE_SCRIPTS) $(ENGINE_SDC) flow/tcl/route.tcl flow/abf_engine/regions.tcl)
build/abf_engine/groute.odb: build/abf_engine/groute.hash
	$(call stage,abf_engine,route)
engine-groute: build/abf_engine/groute.odb

# The clock trunk, drawn on Metal4 and Metal5 before the detailed router
build/abf_engine/trunk.hash: build/abf_engine/groute.odb FORCE
	$(call stamp,$< flow/trunk_route.py)
build/abf_engine/trunk.odb: build/abf_engine/trunk.hash
	$(call pystage,abf_engine,trunk_route,build/abf_engine/groute.odb build/abf_engine/trunk.odb abf_engine)
engine-trunk: build/abf_engine/trunk.odb

build/abf_engine/route.hash: build/abf_engine/trunk.odb FORCE
	$(call stamp,$< $(STAGE_SCRIPTS) $(ENGINE_SDC) flow/tcl/droute.tcl)
build/abf_engine/route.odb: build/abf_engine/route.hash
	$(call stage,abf_engine,droute)
engine-route: build/abf_engine/route.odb

# Repairs on the routed engine
# The extraction runs in a session of its own, because the extractor
# rebuilds the wires that the repairs' router then reads.
build/abf_engine/route_extract.hash: build/abf_engine/route.odb FORCE
	$(call stamp,$< $(STAGE_SCRIPTS) $(ENGINE_SDC) flow/tcl/route_extract.tcl flow/tcl/extract.tcl)
build/abf_engine/route.spef: build/abf_engine/route_extract.hash
	$(call stage,abf_engine,route_extract)

build/abf_engine/eco.hash: build/abf_engine/route.odb build/abf_engine/route.spef FORCE
	$(call stamp,$< build/abf_engine/route.spef $(STAGE_SCRIPTS) $(ENGINE_SDC) flow/tcl/eco.tcl flow/tcl/eco_steps.tcl flow/tcl/extract.tcl)
build/abf_engine/eco.odb: build/abf_engine/eco.hash
	$(call stage,abf_engine,eco)
engine-eco: build/abf_engine/eco3.odb

# A second round on the first round's output and extraction
build/abf_engine/eco2.hash: build/abf_engine/eco.odb FORCE
	$(call stamp,$< build/abf_engine/eco.spef $(STAGE_SCRIPTS) $(ENGINE_SDC) flow/tcl/eco.tcl flow/tcl/eco_steps.tcl flow/tcl/eco2.tcl flow/tcl/extract.tcl)
build/abf_engine/eco2.odb: build/abf_engine/eco2.hash
	$(call stage,abf_engine,eco2)

# A third round on the second round's routed extraction, as at the top
build/abf_engine/eco3.hash: build/abf_engine/eco2.odb FORCE
	$(call stamp,$< build/abf_engine/eco2.spef $(STAGE_SCRIPTS) $(ENGINE_SDC) flow/tcl/eco_steps.tcl flow/tcl/eco3.tcl flow/tcl/extract.tcl)
build/abf_engine/eco3.odb: build/abf_engine/eco3.hash
	$(call stage,abf_engine,eco3)

build/abf_engine/final.hash: build/abf_engine/eco3.odb FORCE
	$(call stamp,$< $(STAGE_SCRIPTS) $(ENGINE_SDC) flow/tcl/final.tcl flow/tcl/trunk.tcl flow/tcl/trunk_check.tcl flow/tcl/extract.tcl)
build/abf_engine/final.odb: build/abf_engine/final.hash
	$(call stage,abf_engine,final)
build/abf_engine/final.gds: build/abf_engine/final.odb flow/gds.sh flow/gds_dates.py flow/fill.py flow/tcl/rules.tcl flow/tcl/fill_keepout.tcl $(STAGE_SCRIPTS) $(ENGINE_SDC)
	FLOW_THREADS=$(FLOW_THREADS) FLOW_CPUS=$(FLOW_CPUS) OPENROAD=$(OPENROAD) flow/gds.sh abf_engine
engine-final: build/abf_engine/final.gds

# Views from the routed, extracted engine
build/abf_engine/views.hash: build/abf_engine/final.gds FORCE
	$(call stamp,build/abf_engine/final.odb build/abf_engine/final_slow.spef $(STAGE_SCRIPTS) $(ENGINE_SDC) flow/tcl/abstract.tcl)
# Write each corner's view in a session of its own, because with several
# corners loaded every view gets the slow clock-to-output.
build/abf_engine/views/abf_engine.lef: build/abf_engine/views.hash
	$(call stage,abf_engine,abstract,fast)
	$(call stage,abf_engine,abstract,typ)
	$(call stage,abf_engine,abstract,slow)
engine-views: build/abf_engine/views/abf_engine.lef

engine-check: build/abf_engine/place.odb
	LEVEL=abf_engine $(RUN_OPENROAD) scripts/check_floorplan.tcl

# Top

TOP_RTL = $(sort $(wildcard rtl/common/*.sv) $(wildcard rtl/top/*.sv) $(wildcard rtl/engine/*.sv))
TOP_SDC = $(wildcard constraints/abf/*.sdc)
ENGINE_VIEWS = build/abf_engine/views/abf_engine.lef build/abf_engine/views/abf_engine_slow.lib

build/abf/synth.hash: FORCE
	$(call stamp,$(TOP_RTL) flow/abf/config.mk $(SYNTH_SCRIPTS) constraints/abf/func.sdc flow/tcl/strip_parameters.tcl)
build/abf/synth/1_2_yosys.v: build/abf/synth.hash
	$(call synth,abf)
	tclsh flow/tcl/strip_parameters.tcl $@
top-synth: build/abf/synth/1_2_yosys.v

build/abf/floorplan.hash: build/abf/synth/1_2_yosys.v build/abf_engine/views/abf_engine.lef FORCE
	$(call stamp,$< $(ENGINE_VIEWS) $(STAGE_SCRIPTS) $(TOP_SDC) flow/tcl/floorplan.tcl flow/tcl/slots.tcl flow/abf/floorplan.tcl)
build/abf/floorplan.odb: build/abf/floorplan.hash
	$(call stage,abf,floorplan)
top-floorplan: build/abf/floorplan.odb

build/abf/pdn.hash: build/abf/floorplan.odb FORCE
	$(call stamp,$< $(STAGE_SCRIPTS) flow/tcl/pdn.tcl)
build/abf/pdn.odb: build/abf/pdn.hash
	$(call stage,abf,pdn)
top-pdn: build/abf/pdn.odb

build/abf/place.hash: build/abf/pdn.odb FORCE
	$(call stamp,$< $(ENGINE_VIEWS) $(STAGE_SCRIPTS) $(TOP_SDC) flow/tcl/place.tcl flow/tcl/scan.tcl flow/tcl/mirror.tcl flow/tcl/place_mirror.tcl)
build/abf/place.odb: build/abf/place.hash
	$(call stage,abf,place)
	$(call stage,abf,place_mirror)
top-place: build/abf/place.odb

build/abf/cts.hash: build/abf/place.odb FORCE
	$(call stamp,$< $(ENGINE_VIEWS) $(STAGE_SCRIPTS) $(TOP_SDC) flow/tcl/cts.tcl flow/tcl/trunk.tcl flow/abf/clock.tcl flow/abf/channels.tcl flow/tcl/mirror.tcl flow/tcl/cts_mirror.tcl)
build/abf/cts.odb: build/abf/cts.hash
	$(call stage,abf,cts)
	$(call stage,abf,cts_mirror)
top-cts: build/abf/cts.odb

build/abf/groute.hash: build/abf/cts.odb FORCE
	$(call stamp,$< $(ENGINE_VIEWS) $(STAGE_SCRIPTS) $(TOP_SDC) flow/tcl/route.tcl flow/abf/regions.tcl)
build/abf/groute.odb: build/abf/groute.hash
	$(call stage,abf,route)
top-groute: build/abf/groute.odb

build/abf/trunk.hash: build/abf/groute.odb FORCE
	$(call stamp,$< flow/trunk_route.py)
build/abf/trunk.odb: build/abf/trunk.hash
	$(call pystage,abf,trunk_route,build/abf/groute.odb build/abf/trunk.odb abf)
top-trunk: build/abf/trunk.odb

build/abf/route.hash: build/abf/trunk.odb FORCE
	$(call stamp,$< $(ENGINE_VIEWS) $(STAGE_SCRIPTS) $(TOP_SDC) flow/tcl/droute.tcl)
build/abf/route.odb: build/abf/route.hash
	$(call stage,abf,droute)
top-route: build/abf/route.odb

# Repairs on the routed top
# The top's antennas are repaired here, on the routed database.
build/abf/route_extract.hash: build/abf/route.odb FORCE
	$(call stamp,$< $(ENGINE_VIEWS) $(STAGE_SCRIPTS) $(TOP_SDC) flow/tcl/route_extract.tcl flow/tcl/extract.tcl)
build/abf/route.spef: build/abf/route_extract.hash
	$(call stage,abf,route_extract)

build/abf/eco.hash: build/abf/route.odb build/abf/route.spef FORCE
	$(call stamp,$< build/abf/route.spef $(ENGINE_VIEWS) $(STAGE_SCRIPTS) $(TOP_SDC) flow/tcl/eco.tcl flow/tcl/eco_steps.tcl flow/tcl/extract.tcl)
build/abf/eco.odb: build/abf/eco.hash
	$(call stage,abf,eco)
top-eco: build/abf/clock_leaves.odb

# A second round on the first round's output and extraction
build/abf/eco2.hash: build/abf/eco.odb FORCE
	$(call stamp,$< build/abf/eco.spef $(ENGINE_VIEWS) $(STAGE_SCRIPTS) $(TOP_SDC) flow/tcl/eco.tcl flow/tcl/eco_steps.tcl flow/tcl/eco2.tcl flow/tcl/extract.tcl)
build/abf/eco2.odb: build/abf/eco2.hash
	$(call stage,abf,eco2)

# A third round at the top on the second round's routed extraction: macro
# inputs near their slew limit and gates over the antenna ratio
build/abf/eco3.hash: build/abf/eco2.odb FORCE
	$(call stamp,$< build/abf/eco2.spef $(ENGINE_VIEWS) $(STAGE_SCRIPTS) $(TOP_SDC) flow/tcl/eco_steps.tcl flow/tcl/eco3.tcl flow/tcl/extract.tcl)
build/abf/eco3.odb: build/abf/eco3.hash
	$(call stage,abf,eco3)

# A fourth round at the top on the third round's routed extraction: leaf
# nets of the clock tree whose far registers see too slow a clock edge
build/abf/clock_leaves.hash: build/abf/eco3.odb FORCE
	$(call stamp,$< build/abf/eco3.spef $(ENGINE_VIEWS) $(STAGE_SCRIPTS) $(TOP_SDC) flow/tcl/eco_steps.tcl flow/tcl/clock_leaves.tcl flow/tcl/extract.tcl)
build/abf/clock_leaves.odb: build/abf/clock_leaves.hash
	$(call stage,abf,clock_leaves)

build/abf/final.hash: build/abf/clock_leaves.odb FORCE
	$(call stamp,$< $(ENGINE_VIEWS) $(STAGE_SCRIPTS) $(TOP_SDC) flow/tcl/final.tcl flow/tcl/trunk.tcl flow/tcl/trunk_check.tcl flow/tcl/extract.tcl)
build/abf/final.odb: build/abf/final.hash
	$(call stage,abf,final)
build/abf/final.gds: build/abf/final.odb build/abf_engine/final.gds $(ENGINE_VIEWS) flow/gds.sh flow/gds_dates.py flow/fill.py flow/tcl/rules.tcl flow/tcl/fill_keepout.tcl $(STAGE_SCRIPTS) $(TOP_SDC)
	FLOW_THREADS=$(FLOW_THREADS) FLOW_CPUS=$(FLOW_CPUS) OPENROAD=$(OPENROAD) flow/gds.sh abf
top-final: build/abf/final.gds

top-check: build/abf/place.odb
	LEVEL=abf $(RUN_OPENROAD) scripts/check_floorplan.tcl

# What CI runs: the engine through global placement and its floorplan check
flow-ci: engine-place engine-check
