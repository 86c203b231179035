# ----------------------------------------------------------------------------
# trials.mk
# One-lane glitch power trials and the second low-power layouts
# ----------------------------------------------------------------------------

GLITCH_BUILD ?= build/glitch_trials
GLITCH_DIR   := trials/glitch

SHELL       := bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT  ?= /opt/pdk

include tools/trials.mk

glitch-trials: $(GLITCH_BUILD)/table.rst

# ----------------------------------------------------------------------------
# Trials, variants and sources
# ----------------------------------------------------------------------------

GLITCH_TRIALS   := $(shell awk -F'|' '!/^#/ && NF > 1 { print $$2 }' $(GLITCH_DIR)/rows.txt)
GLITCH_VARIANTS := $(sort $(foreach trial,$(GLITCH_TRIALS),$(firstword $(subst -, ,$(trial)))))

GLITCH_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
GLITCH_CELLS    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
GLITCH_COMMON   := $(GLITCH_BUILD)/common
GLITCH_STIM     := $(GLITCH_COMMON)/stim.hex
GLITCH_EXPECTED := $(GLITCH_COMMON)/expected.txt
GLITCH_V0_SUMS  := $(GLITCH_BUILD)/rtl/V0/sums.txt

# The low-power revision's lane. A variant replaces files of the same name
# and adds its own.
GLITCH_BASE_RTL := rtl/lp/lag_multiplier.sv rtl/gate_accumulator.sv rtl/clock_gate.sv

glitch_rtl = $(foreach file,$(GLITCH_BASE_RTL),$(or $(wildcard $(GLITCH_DIR)/variants/$(1)/$(notdir $(file))),$(file))) \
             $(filter-out $(addprefix $(GLITCH_DIR)/variants/$(1)/,$(notdir $(GLITCH_BASE_RTL))),\
                 $(sort $(wildcard $(GLITCH_DIR)/variants/$(1)/*.sv))) \
             $(GLITCH_DIR)/harness/trial_unit.sv

# Instances of the unit for variants with other ports
GLITCH_WIRING_V1   := sample_next
GLITCH_WIRING_V2   := sample_next
GLITCH_WIRING_V3   := carry_save
GLITCH_WIRING_V3i  := carry_save
GLITCH_WIRING_V3g  := comb_product
GLITCH_WIRING_V3gi := comb_product
GLITCH_WIRING_V5   := fused
GLITCH_WIRING_V5b  := fused

glitch_wiring  = $(if $(GLITCH_WIRING_$(1)),$(GLITCH_DIR)/harness/wiring/$(GLITCH_WIRING_$(1)).svh)
glitch_defines = $(if $(GLITCH_WIRING_$(1)),TRIAL_WIRING=1)

# Options of a trial from its name: $(call glitch_option,NAME,LETTER)
glitch_variant = $(firstword $(subst -, ,$(1)))
glitch_option  = $(patsubst $(2)%,%,$(filter $(2)%,$(wordlist 2,9,$(subst -, ,$(1)))))
glitch_seed    = $(or $(call glitch_option,$(1),s),0)

glitch_plusargs = +stim=$(abspath $(GLITCH_STIM)) +sums=sums.txt +cycles=$$(wc -l < $(abspath $(GLITCH_STIM)))

# ----------------------------------------------------------------------------
# Stimulus and golden sums
# ----------------------------------------------------------------------------

# 20,000 cycles of Gaussian samples from seed 2026, and the model's sums
$(GLITCH_STIM) $(GLITCH_EXPECTED) &: $(GLITCH_DIR)/stimulus.py
	@mkdir -p $(GLITCH_COMMON)
	python3 $(GLITCH_DIR)/stimulus.py --seed 2026 --cycles 20000 --stim $(GLITCH_STIM) --expected $(GLITCH_EXPECTED)

# ----------------------------------------------------------------------------
# RTL run of each variant
# ----------------------------------------------------------------------------

# Every variant must give the model's sums and those of the low-power lane.
define glitch_variant_rules
$(GLITCH_BUILD)/rtl/$(1)/files.f: $(call glitch_rtl,$(1)) $(call glitch_wiring,$(1)) $(GLITCH_DIR)/harness/trial_tb.sv
	rm -rf $$(@D)
	mkdir -p $$(@D)/include
	$(if $(call glitch_wiring,$(1)),cp $(call glitch_wiring,$(1)) $$(@D)/include/trial_wiring.svh)
	printf '%s\n' +incdir+$$(abspath $$(@D)/include) $(addprefix +define+,$(call glitch_defines,$(1))) \
	    $(GLITCH_CELLS)/sg13g2_udp.v $(GLITCH_CELLS)/sg13g2_stdcell.v \
	    $(abspath $(call glitch_rtl,$(1)) $(GLITCH_DIR)/harness/trial_tb.sv) > $$@

$(GLITCH_BUILD)/rtl/$(1)/passed: $(GLITCH_BUILD)/rtl/$(1)/files.f $(GLITCH_STIM) $(GLITCH_EXPECTED) \
        $(GLITCH_DIR)/check_sums.py $(TRIAL_TOOL_SCRIPTS) $(if $(filter V0,$(1)),,$(GLITCH_BUILD)/rtl/V0/passed)
	rm -f $$(@D)/sums.txt
	$$(call trial_simulate,$$(@D),$$(glitch_plusargs)) > $$(@D)/run.log 2>&1 || { tail -20 $$(@D)/run.log; exit 1; }
	python3 $(GLITCH_DIR)/check_sums.py $$(@D)/sums.txt --log $$(@D)/run.log --reference $(GLITCH_EXPECTED) \
	    $(if $(filter V0,$(1)),,--reference $(GLITCH_V0_SUMS))
	touch $$@
endef

$(foreach variant,$(GLITCH_VARIANTS),$(eval $(call glitch_variant_rules,$(variant))))

# ----------------------------------------------------------------------------
# One trial: synthesis, placement, gate-level runs and pricing
# ----------------------------------------------------------------------------

# $(1) trial name, $(2) its variant
define glitch_trial_rules
$(GLITCH_BUILD)/$(1)/synth/netlist.v: $(GLITCH_BUILD)/rtl/$(2)/passed $(GLITCH_DIR)/trial.sdc $(TRIAL_TOOL_SCRIPTS)
	@mkdir -p $$(@D)
	THREADS=1 PLATFORM_DIR=$(GLITCH_PLATFORM) RTL_FILES="$(call glitch_rtl,$(2))" \
	    RTL_INCLUDE=$(GLITCH_BUILD)/rtl/$(2)/include RTL_DEFINES="$(call glitch_defines,$(2))" \
	    SDC=$(GLITCH_DIR)/trial.sdc RESULTS_DIR=$$(@D) NETLIST=$$@ SYNTH_SEED=$(call glitch_seed,$(1)) \
	    SYNTH_POWER_WEIGHT=$(call glitch_option,$(1),p) TRIAL_PERIOD=$(call glitch_option,$(1),t) \
	    $$(trial_synthesize) > $$(@D)/synth.log 2>&1 || { tail -20 $$(@D)/synth.log; exit 1; }

$(GLITCH_BUILD)/$(1)/layout/placed.v: $(GLITCH_BUILD)/$(1)/synth/netlist.v $(GLITCH_DIR)/place.tcl
	@mkdir -p $$(@D)
	PLATFORM_DIR=$(GLITCH_PLATFORM) LAYOUT_DIR=$$(@D) NETLIST=$$< SDC=$(GLITCH_DIR)/trial.sdc TRIAL_PERIOD= \
	    $$(trial_place) $(GLITCH_DIR)/place.tcl > $$(@D)/place.log 2>&1 || { tail -20 $$(@D)/place.log; exit 1; }

# Typical-corner SDF, with the hold report that shows the tree was timed
$(GLITCH_BUILD)/$(1)/layout/typ.sdf: $(GLITCH_BUILD)/$(1)/layout/placed.v $(GLITCH_DIR)/sdf.tcl
	PLATFORM_DIR=$(GLITCH_PLATFORM) LAYOUT_DIR=$$(@D) \
	    $$(trial_timing) $(GLITCH_DIR)/sdf.tcl > $$(@D)/sdf.log 2>&1 || { tail -20 $$(@D)/sdf.log; exit 1; }
	grep -Eq '^ *-?[0-9.]+ +slack' $$(@D)/typ_hold.rpt || { echo "no hold slack in $$(@D)/typ_hold.rpt"; exit 1; }

$(GLITCH_BUILD)/$(1)/zero_delay/passed: $(GLITCH_BUILD)/$(1)/layout/placed.v $(GLITCH_BUILD)/rtl/V0/passed
	@mkdir -p $$(@D)
	rm -f $$(@D)/sums.txt $$(@D)/activity.saif
	printf '%s\n' $(GLITCH_CELLS)/sg13g2_udp.v $(GLITCH_CELLS)/sg13g2_stdcell.v $$(abspath $$<) \
	    $(abspath $(GLITCH_DIR)/harness/trial_tb.sv) > $$(@D)/files.f
	$$(call trial_simulate,$$(@D),$$(glitch_plusargs) $$(trial_zero_delay)) > $$(@D)/run.log 2>&1 \
	    || { tail -20 $$(@D)/run.log; exit 1; }
	python3 $(GLITCH_DIR)/check_sums.py $$(@D)/sums.txt --log $$(@D)/run.log --reference $(GLITCH_EXPECTED) \
	    --reference $(GLITCH_V0_SUMS)
	touch $$@

$(GLITCH_BUILD)/$(1)/delayed/passed: $(GLITCH_BUILD)/$(1)/layout/typ.sdf $(GLITCH_BUILD)/rtl/V0/passed
	@mkdir -p $$(@D)
	rm -f $$(@D)/sums.txt $$(@D)/activity.saif
	printf '%s\n' $(GLITCH_CELLS)/sg13g2_udp.v $(GLITCH_CELLS)/sg13g2_stdcell.v \
	    $$(abspath $(GLITCH_BUILD)/$(1)/layout/placed.v) $(abspath $(GLITCH_DIR)/harness/trial_tb.sv) > $$(@D)/files.f
	$$(call trial_simulate,$$(@D),$$(glitch_plusargs) $$(call trial_delayed,$$(abspath $$<))) > $$(@D)/run.log 2>&1 \
	    || { tail -20 $$(@D)/run.log; exit 1; }
	$$(trial_sdf_check) --log $$(@D)/run.log --sdf $$<
	python3 $(GLITCH_DIR)/check_sums.py $$(@D)/sums.txt --log $$(@D)/run.log --reference $(GLITCH_EXPECTED) \
	    --reference $(GLITCH_V0_SUMS)
	touch $$@

$(GLITCH_BUILD)/$(1)/figures.json: $(GLITCH_BUILD)/$(1)/zero_delay/passed $(GLITCH_BUILD)/$(1)/delayed/passed \
        $(GLITCH_DIR)/price.py $(GLITCH_DIR)/power.tcl
	python3 $(GLITCH_DIR)/price.py --run-dir $(GLITCH_BUILD)/$(1) --timer "$$(trial_timing)" \
	    --platform-dir $(GLITCH_PLATFORM) --rtl-passed $(GLITCH_BUILD)/rtl/$(2)/passed --name $(1) --variant $(2) \
	    --seed $(call glitch_seed,$(1)) --power-weight "$(call glitch_option,$(1),p)" \
	    --period "$(call glitch_option,$(1),t)" > $(GLITCH_BUILD)/$(1)/price.log 2>&1 \
	    || { cat $(GLITCH_BUILD)/$(1)/price.log; exit 1; }
endef

$(foreach trial,$(GLITCH_TRIALS),$(eval $(call glitch_trial_rules,$(trial),$(call glitch_variant,$(trial)))))

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

# Each row's power is the mean over its seeds of the lane with its feeding
# flops and clock tree. A missing or failed trial fails the table.
$(GLITCH_BUILD)/table.rst: $(foreach trial,$(GLITCH_TRIALS),$(GLITCH_BUILD)/$(trial)/figures.json) \
        $(GLITCH_DIR)/rows.txt $(GLITCH_DIR)/trial_table.py
	python3 $(GLITCH_DIR)/trial_table.py --rows $(GLITCH_DIR)/rows.txt --build $(GLITCH_BUILD) --out $@

glitch-trials-test:
	python3 -m pytest -q $(GLITCH_DIR)

.PHONY: glitch-trials glitch-trials-test

# ----------------------------------------------------------------------------
# Layouts 1, 4 and 5 of the second low-power revision
# ----------------------------------------------------------------------------

# Layout 1 is the revision with carry-save products into three-input
# accumulators, synthesized without a power weight. Layouts 4 and 5 are the
# released RTL with power priced at weights 2 and 4. Each runs the
# Makefile's own layout of the revision in a build folder of its own.
LP2_LAYOUTS     ?= build/lp2_layouts
LP2_LAYOUT1_DIR := trials/lp2_layouts/layout1
LP2_LAYOUT1_RTL := rtl/apb_bridge.sv rtl/clock_gate.sv rtl/csr.sv rtl/fit_constant_rom.sv rtl/fit_convert.sv \
                   rtl/fit_damping.sv rtl/fit_operand.sv rtl/fit_program_rom.sv rtl/fit_regfile.sv rtl/fma_fp32.sv \
                   rtl/lp/fit_engine.sv rtl/lp/fit_sequencer.sv rtl/lp/lane.sv \
                   $(addprefix $(LP2_LAYOUT1_DIR)/,carry_save_tree.sv gate_accumulator.sv lag_multiplier.sv \
                       sample_frontend.sv talca_ve.sv) \
                   rtl/reset_sync.sv rtl/result_fifo.sv rtl/sram_512x64.sv rtl/sync_2ff.sv

# The Makefile's target to reach: the routed layout, or lp2-synth for
# synthesis alone
LP2_LAYOUT_GOAL ?= lp2-route

lp2-layout1:
	$(MAKE) -f Makefile LP2_BUILD=$(LP2_LAYOUTS)/layout1 LP2_RTL="$(LP2_LAYOUT1_RTL)" LP2_POWER_WEIGHT= \
	    $(LP2_LAYOUT_GOAL)

lp2-layout4:
	$(MAKE) -f Makefile LP2_BUILD=$(LP2_LAYOUTS)/layout4 LP2_POWER_WEIGHT=2 $(LP2_LAYOUT_GOAL)

lp2-layout5:
	$(MAKE) -f Makefile LP2_BUILD=$(LP2_LAYOUTS)/layout5 LP2_POWER_WEIGHT=4 $(LP2_LAYOUT_GOAL)

.PHONY: lp2-layout1 lp2-layout4 lp2-layout5
