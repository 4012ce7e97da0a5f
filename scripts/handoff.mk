# Hand-off views

HANDOFF_BUILD ?= build
HANDOFF_OUT ?= $(HANDOFF_BUILD)/handoff
HANDOFF_RULES ?= $(HANDOFF_BUILD)/rules
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_THREADS ?= 1
HANDOFF_CPUS ?= 0-$(shell expr $(HANDOFF_THREADS) - 1)
HANDOFF_TIMEOUT ?= 3600
ifndef HANDOFF_COMMIT
HANDOFF_COMMIT := $(shell git rev-parse --short HEAD)$(shell git diff --quiet HEAD -- rtl constraints flow || echo -modified)
endif
HANDOFF_LEVELS := abf_engine abf
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift

# Name the run by the final stage's input stamp unless a run name is given
handoff_stamp = $(shell cut -c1-12 $(HANDOFF_BUILD)/$(1)/final.hash 2>/dev/null)
handoff_run = $(or $(HANDOFF_RUN_$(1)),final-$(call handoff_stamp,$(1)))
handoff_header = vela-ABF $(1) $(2), commit $(HANDOFF_COMMIT), run $(call handoff_run,$(1))

HANDOFF_OPENROAD = timeout $(HANDOFF_TIMEOUT) taskset -c $(HANDOFF_CPUS) openroad -no_init -threads $(HANDOFF_THREADS) -exit

.PHONY: handoff handoff-abf_engine handoff-abf handoff-publish

# Run one OpenROAD step of scripts/handoff.tcl
# $(1) level, $(2) step, $(3) corner or mode, $(4) view named in the header
define handoff_step
	@mkdir -p $(HANDOFF_OUT)/$(1)/work
	@echo "handoff: $(1) $(2) $(3)"
	set -o pipefail; LEVEL=$(1) HANDOFF_STEP=$(2) CORNER=$(3) MODE=$(3) \
	  HANDOFF_BUILD=$(HANDOFF_BUILD) HANDOFF_OUT=$(HANDOFF_OUT) HANDOFF_HEADER="$(call handoff_header,$(1),$(4))" \
	  $(HANDOFF_OPENROAD) scripts/handoff.tcl 2>&1 | tee $(HANDOFF_OUT)/$(1)/work/$(2)$(if $(3),_$(3)).log || { rm -f $@; exit 1; }
endef

# Copy a file with a header line in the format's comment
# $(1) level, $(2) view, $(3) comment leader
define handoff_copy
	@mkdir -p $(dir $@)
	@echo "handoff: $(notdir $@) from $<"
	{ echo '$(3) $(call handoff_header,$(1),$(2))'; cat $<; } > $@.new
	mv $@.new $@
endef

define handoff_level

$(HANDOFF_OUT)/$(1)/$(1).gds: $(HANDOFF_BUILD)/$(1)/final.gds
	@mkdir -p $$(dir $$@)
	cp $$< $$@

$(HANDOFF_OUT)/$(1)/$(1).v: $(HANDOFF_BUILD)/$(1)/final.v
	$$(call handoff_copy,$(1),netlist,//)

$(HANDOFF_OUT)/$(1)/$(1)_pg.v: $(HANDOFF_BUILD)/$(1)/final_pg.v
	$$(call handoff_copy,$(1),netlist with supplies,//)

$(foreach corner,$(HANDOFF_CORNERS),
$(HANDOFF_OUT)/$(1)/$(1)_$(corner).spef: $(HANDOFF_BUILD)/$(1)/final_$(corner).spef
	$$(call handoff_copy,$(1),$(corner) parasitics,//)
)

$(foreach mode,$(HANDOFF_MODES),
$(HANDOFF_OUT)/$(1)/$(1)_$(mode).sdc: $(HANDOFF_BUILD)/$(1)/final.odb $(HANDOFF_OUT)/$(1)/$(1)_slow.spef $(wildcard constraints/$(1)/*.sdc) scripts/handoff.tcl $(if $(filter abf,$(1)),$(HANDOFF_OUT)/abf_engine/abf_engine_slow.lib)
	$$(call handoff_step,$(1),sdc,$(mode),$(mode) constraints)
)

$(foreach corner,$(HANDOFF_CORNERS),
$(HANDOFF_OUT)/$(1)/$(1)_$(corner).lib: $(HANDOFF_BUILD)/$(1)/final.odb $(HANDOFF_OUT)/$(1)/$(1)_$(corner).spef $(HANDOFF_OUT)/$(1)/$(1)_func.sdc scripts/handoff.tcl $(if $(filter abf,$(1)),$(HANDOFF_OUT)/abf_engine/abf_engine_$(corner).lib)
	$$(call handoff_step,$(1),lib,$(corner),$(corner) timing view)
)

$(HANDOFF_OUT)/$(1)/$(1).lef: $(HANDOFF_BUILD)/$(1)/final.odb scripts/handoff.tcl flow/tcl/rules.tcl
	$$(call handoff_step,$(1),lef,,abstract)

# Hand off only a rules report that ran to its end and passed
$(HANDOFF_OUT)/$(1)/$(1)_rules.rpt: $(HANDOFF_RULES)/rules_$(1).rpt
	@tail -n 1 $$< | grep -qx 'rules report $(1): PASS' || \
	  { echo "handoff: $$< does not end in 'rules report $(1): PASS'; run make rules-report again" >&2; exit 1; }
	$$(call handoff_copy,$(1),rules report,#)

# Read the abstract back against the GDS
$(HANDOFF_OUT)/$(1)/$(1)_pins.rpt: $(HANDOFF_OUT)/$(1)/$(1).lef $(HANDOFF_OUT)/$(1)/$(1).gds scripts/check_lef_pins.py flow/tcl/rules.tcl
	set -o pipefail; $(HANDOFF_PYTHON) scripts/check_lef_pins.py $(HANDOFF_OUT)/$(1)/$(1).lef $(HANDOFF_OUT)/$(1)/$(1).gds \
	  --cell $(1) 2>&1 | tee $$@.new || { rm -f $$@.new; exit 1; }
	mv $$@.new $$@

HANDOFF_VIEWS_$(1) = $(addprefix $(HANDOFF_OUT)/$(1)/$(1),.gds .lef .v _pg.v _rules.rpt _pins.rpt \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef _$(corner).lib) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

handoff-$(1): $$(HANDOFF_VIEWS_$(1))
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# Take the rules report only when it is newer than the layout
$(HANDOFF_RULES)/rules_%.rpt: $(HANDOFF_BUILD)/%/final.odb
	@echo "handoff: $@ is missing or older than $<; run make rules-report on the final layouts first" >&2
	@exit 1

# Manifest of every view
$(HANDOFF_OUT)/manifest.csv: $(HANDOFF_VIEWS_abf_engine) $(HANDOFF_VIEWS_abf) scripts/handoff_manifest.py
	$(HANDOFF_PYTHON) scripts/handoff_manifest.py $(HANDOFF_OUT) --commit $(HANDOFF_COMMIT) \
	  $(foreach level,$(HANDOFF_LEVELS),--run $(level)=$(call handoff_run,$(level))) --out $@

handoff: $(HANDOFF_OUT)/manifest.csv

# Copy the small views into handoff/ for the checkout
handoff-publish: $(HANDOFF_OUT)/manifest.csv
	@mkdir -p handoff
	cp $(HANDOFF_OUT)/manifest.csv handoff/
	for level in $(HANDOFF_LEVELS); do \
	  cp $(HANDOFF_OUT)/$$level/$$level.lef $(HANDOFF_OUT)/$$level/$${level}_*.sdc $(HANDOFF_OUT)/$$level/$${level}_rules.rpt \
	    $(HANDOFF_OUT)/$$level/$${level}_pins.rpt $(HANDOFF_OUT)/$$level/$${level}_clocks_*.rpt handoff/ || exit 1; \
	done
	@echo "handoff: small views copied to handoff/"
