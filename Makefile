# ----------------------------------------------------------------------------
# Makefile
# Talca-VE model, synthesis, layout and checks
# ----------------------------------------------------------------------------

LAGS    ?= 8
THREADS ?= 4

SHELL       := bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

BUILD   := build/talca_ve
REPORTS := $(BUILD)/reports
LOGS    := $(BUILD)/logs
SIGNOFF := signoff/talca_ve.toml

FLOW_HOME ?= /opt/orfs/flow

# Environment of the synthesis and layout scripts
export LAGS THREADS
export RESULTS_DIR  := $(BUILD)
export NETLIST      := $(BUILD)/synth.v
export SDC_FUNC     := constraints/func.sdc
export PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
export RTL_FILES    := $(sort $(wildcard rtl/*.sv))

include tools/flow.mk

.PHONY: all model synth floorplan place picture equivalence early bench ci clean FORCE

all: place

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage's hash file is rewritten only when the content of its inputs or
# its parameters change, so a file that is merely touched redoes nothing.
define content_hash
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F:.hash=): inputs changed"; fi
endef

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

# The ROMs and test cases are generated files, so a missing generator
# stops the target instead of leaving the old outputs in place.
model: model/fit_asm.py model/make_cases.py
	python3 model/fit_asm.py --lags $(LAGS)
	python3 model/make_cases.py

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

CONSTRAINTS := constraints/func.sdc constraints/common.sdc

synth: $(NETLIST) $(REPORTS)/synth_cell_counts.rpt

$(BUILD)/synth.hash: $(RTL_FILES) $(CONSTRAINTS) $(SYNTHESIS_SCRIPTS) FORCE
	$(call content_hash,$(filter-out FORCE,$^),LAGS=$(LAGS))

$(NETLIST): $(BUILD)/synth.hash
	@mkdir -p $(LOGS)
	rm -rf $(BUILD)/synth_stages
	$(synthesize) 2>&1 | tee $(LOGS)/synth.log

$(REPORTS)/synth_cell_counts.rpt: $(NETLIST) flow/cell_counts.py
	python3 flow/cell_counts.py --masters $< > $@
	@sed -n "3,/^logic cells/p" $@

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# Stages in order, each as checkpoint:script. A stage reads the checkpoint
# of the one before it and writes its own.
LAYOUT_STAGES := floorplan:floorplan \
                 pins:pins \
                 scan_swap:scan_swap \
                 power:power \
                 global_place:global_place \
                 scan_stitch:scan_stitch \
                 place:detail_place

stage_name   = $(word 1,$(subst :, ,$(1)))
stage_script = flow/$(word 2,$(subst :, ,$(1))).tcl
stage_input  = $(if $(2),$(BUILD)/$(call stage_name,$(2)).odb,$(NETLIST))

# $(1) this stage, $(2) the stage before it or empty
define layout_stage
$(BUILD)/$(call stage_name,$(1)).hash: $(call stage_input,$(1),$(2)) $(call stage_script,$(1)) \
        $(wildcard flow/settings.tcl) $(CONSTRAINTS) $(LAYOUT_SCRIPTS) FORCE
	$$(call content_hash,$$(filter-out FORCE,$$^),)

$(BUILD)/$(call stage_name,$(1)).odb: $(BUILD)/$(call stage_name,$(1)).hash
	@mkdir -p $(LOGS)
	$$(call layout,$(call stage_script,$(1)),$(LOGS)/$(call stage_name,$(1)).log)
endef

previous_stage :=
$(foreach stage,$(LAYOUT_STAGES),\
    $(eval $(call layout_stage,$(stage),$(previous_stage)))\
    $(eval previous_stage := $(stage)))

floorplan: $(BUILD)/floorplan.odb

# Detailed placement also writes place.def and the placed timing report.
place: $(BUILD)/place.odb

picture: $(BUILD)/place.png

$(BUILD)/place.png: $(BUILD)/place.odb flow/picture.tcl
	$(call draw,flow/picture.tcl,$(LOGS)/picture.log)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

equivalence: $(NETLIST)
	$(call prove_equal,$(NETLIST),$(BUILD)/synth_stages,$(BUILD)/equivalence)

early: $(BUILD)/place.odb
	signoff run $(SIGNOFF) --early $(BUILD)/place.def --out $(BUILD)/signoff_early

bench:
	signoff run $(SIGNOFF) --only lock,design,bench --out $(BUILD)/signoff_bench

# Continuous integration: testbench first, then the flow through placement
ci: bench synth equivalence place early

clean:
	rm -rf $(BUILD)

FORCE:
