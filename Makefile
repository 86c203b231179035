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
PYTHON_EXE ?= python3

# Environment of the synthesis and layout scripts
export LAGS THREADS
export RESULTS_DIR  := $(BUILD)
export NETLIST      := $(BUILD)/synth.v
export SDC_FUNC     := constraints/func.sdc
export PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
export RTL_FILES    := $(sort $(wildcard rtl/*.sv))

include tools/flow.mk

.PHONY: all model synth floorplan place route gds views picture equivalence early bench unit \
        checks scan-sim xprop measure unreset floorplan-check signoff record ci clean FORCE

all: gds views picture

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
                 place:detail_place \
                 cts:cts \
                 global_route:global_route \
                 route:detail_route \
                 eco:eco_timing \
                 final:finish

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

# The last stage also writes final.def, final.v and a SPEF for each corner.
route: $(BUILD)/final.odb

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

VIEW_CORNERS := slow typical fast

gds: $(BUILD)/final.gds

$(BUILD)/final.gds: $(BUILD)/final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(BUILD)/final.def --out $@ 2>&1 | tee $(LOGS)/gds.log

# Each corner's timing view is written in a session of its own, so that
# the fast view cannot take the slow corner's delays.
views: $(foreach corner,$(VIEW_CORNERS),$(BUILD)/views/talca_ve_$(corner).lib)

$(BUILD)/views/talca_ve_%.lib: $(BUILD)/final.odb flow/views.tcl
	VIEW_CORNER=$* $(call layout,flow/views.tcl,$(LOGS)/views_$*.log)

picture: $(BUILD)/place.png $(BUILD)/final.png

$(BUILD)/place.png: $(BUILD)/place.odb flow/picture.tcl
	PICTURE_STAGE=place $(call draw,flow/picture.tcl,$(LOGS)/picture_place.log)

$(BUILD)/final.png: $(BUILD)/final.odb flow/picture.tcl
	PICTURE_STAGE=final $(call draw,flow/picture.tcl,$(LOGS)/picture_final.log)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The placed netlist is the last of the flow that CI runs: scan flops,
# chains, repair buffers and all.
equivalence: $(BUILD)/place.odb
	$(call prove_equal,$(BUILD)/place.v,$(BUILD)/synth_stages,$(BUILD)/equivalence)

early: $(BUILD)/place.odb
	signoff run $(SIGNOFF) --early $(BUILD)/place.def --out $(BUILD)/signoff_early

bench:
	signoff run $(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_bench

# Own tests of the model and of the project's checks, each of which is
# also seen to fail on a bad input
checks:
	python3 -m pytest -q model checks

# Unit testbenches of every RTL unit
unit:
	$(MAKE) -f tb/unit/fit_unit.mk fit-unit UNIT_BUILD=$(abspath $(BUILD))/fit_unit
	$(MAKE) -f tb/unit/units.mk units UNIT_BUILD=$(abspath $(BUILD))/units

floorplan-check: $(BUILD)/place.odb
	python3 checks/floorplan_check.py --def $(BUILD)/place.def

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

scan-sim: $(BUILD)/final.odb
	python3 checks/scan_shift.py $(BUILD)/final.v $(BUILD)/scan_chains.txt --out $(BUILD)/scan_shift --threads $(THREADS)

# Stands in for the mutant check's decision on the sequencer's opcode
# register, which the sign-off command reaches in some runs only.
unreset:
	python3 checks/unreset_register.py --register op_q --out $(BUILD)/unreset

xprop: $(BUILD)/final.odb
	python3 checks/xprop.py --out $(BUILD)/xprop
	python3 checks/xprop.py --netlist $(BUILD)/final.v --out $(BUILD)/xprop_netlist

# The damping loop is timed again on the parasitics that sign-off
# extracted, which a sign-off run must have left in build/signoff.
measure: $(BUILD)/final.gds
	REPORT=$(BUILD)/signoff_damping.rpt openroad -exit -no_init -no_splash -threads $(THREADS) \
	    -log $(LOGS)/signoff_damping.log checks/damping_signoff.tcl
	$(PYTHON_EXE) checks/measure.py $(BUILD)/final.def $(BUILD)/final.gds --floorplan-log $(LOGS)/floorplan.log \
	    --timing-report $(BUILD)/final_timing.rpt --damping-report $(BUILD)/signoff_damping.rpt

# Every level from a clean checkout to GDS, then the sign-off command and
# the project's own scripts. A failing own script fails the target.
signoff: gds views picture
	signoff run $(SIGNOFF) 2>&1 | tee $(LOGS)/signoff.log
	$(MAKE) scan-sim xprop measure unreset

# Renews runs/signoff.csv after a change that moves the main figures
record: gds
	signoff run $(SIGNOFF) --record 2>&1 | tee $(LOGS)/signoff_record.log

# Continuous integration: the unit testbenches, the testbench with
# coverage and mutants, the flow through placement with its own checks,
# equivalence of the placed netlist, the early sign-off of its
# constraints, and last the model and check tests, whose scan shift test
# then also runs on the placed netlist
ci: unit bench unreset place floorplan-check equivalence early checks

clean:
	rm -rf $(BUILD)

FORCE:
