# Engine synthesis

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = abf_engine
export DESIGN_NICKNAME = abf_engine

export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard $(ROOT)/rtl/common/*.sv) $(wildcard $(ROOT)/rtl/engine/*.sv))
export SDC_FILE = $(ROOT)/constraints/abf_engine/func.sdc

# Macros
ENGINE_MACROS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(ENGINE_MACROS),$(SRAM)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(ENGINE_MACROS),$(SRAM)/lib/$(m)_slow_1p08V_125C.lib)

# Map against the slow corner, where setup is judged
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)

# The area script maps for delay here and gives faster logic than the speed script.
export ABC_AREA = 1

# Map with the project's script, which leaves fanout to the placement repair
export SYNTH_SCRIPT = $(ROOT)/flow/synth/synth.tcl
export PROJECT_ABC_SCRIPT = $(ROOT)/flow/synth/abc_map.script
export SYNTH_HIERARCHICAL = 0

# Skip the generic ABC pass ahead of mapping. On this engine it took half an
# hour, against two minutes without it, and the mapping to cells still runs.
export SYNTH_ARGS = -noabc
