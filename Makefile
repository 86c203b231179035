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
        eco-leaf-join sp-eco-leaf-join lp2-eco-leaf-join ar-eco-leaf-join \
        checks ci-checks scan-sim xprop measure unreset floorplan-check signoff record ci clean FORCE \
        eco-src eco-route eco-model eco-bench eco-equivalence eco-cells eco-scan-sim eco-xprop eco-measure \
        eco-layout-checks eco-checks eco-unit eco-fit-engine signoff-base signoff-eco record-base record-eco $(BUILD)-handoff $(ECO_BUILD)-handoff \
        budget grade-synth grade-place grade-route grade-equivalence grade-scan-sim grade-xprop grade-measure grade-unreset \
        grade-early grade-floorplan-check grade-layout-checks grade-design grade-final-equivalence signoff-grade record-grade $(GRADE_BUILD)-handoff \
        sp-place sp-route sp-eco-route sp-trial sp-equivalence sp-final-equivalence sp-early sp-floorplan-check \
        sp-design sp-scan-sim sp-xprop sp-unreset sp-measure sp-eco-equivalence sp-eco-scan-sim sp-eco-xprop \
        sp-eco-unreset sp-eco-measure sp-eco-bench sp-layout-checks sp-eco-layout-checks signoff-sp signoff-sp-eco \
        record-sp record-sp-eco sp-sizing sp-flop-check \
        lp-synth lp-place lp-route lp-design-compare lp-design lp-bench lp-lockstep lp-equivalence \
        lp-final-equivalence lp-early lp-floorplan-check lp-scan-sim lp-xprop lp-unreset \
        lp-measure lp-layout-checks power-breakdown power-pictures hold-trace signoff-lp record-lp $(LP_BUILD)-handoff \
        lr-synth lr-place lr-route lr-model lr-profile lr-design lr-bench lr-lockstep lr-mutant-proof lr-equivalence lr-final-equivalence lr-early lr-floorplan-check \
        lr-scan-sim lr-xprop lr-unreset lr-measure lr-layout-checks signoff-lr record-lr $(LR_BUILD)-handoff \
        lp2-eco-src lp2-eco-synth lp2-eco-route lp2-eco-design lp2-eco-bench lp2-eco-model lp2-eco-lockstep lp2-eco-rule-off-lockstep lp2-eco-equivalence lp2-eco-cells \
        lp2-eco-scan-sim lp2-eco-xprop lp2-eco-unreset lp2-eco-measure lp2-eco-decision-ends lp2-eco-layout-checks signoff-lp2-eco \
        record-lp2-eco $(L2E_BUILD)-handoff release power-gaps power-gaps-lp2-eco \
        ar-place ar-global-route ar-route ar-design ar-equivalence ar-final-equivalence ar-early ar-floorplan-check \
        ar-scan-sim ar-xprop ar-unreset ar-cells ar-areas ar-wire-classes ar-measure ar-layout-checks ar-trials signoff-ar record-ar \
        $(AR_BUILD)-handoff ar-eco-synth ar-eco-change ar-eco-route ar-eco-design ar-eco-early ar-eco-equivalence ar-eco-cells \
        ar-eco-scan-sim ar-eco-xprop ar-eco-unreset ar-eco-measure ar-eco-layout-checks ar-eco-decision-ends signoff-ar-eco \
        record-ar-eco $(AE_BUILD)-handoff ar-eco-places ar-eco-rule-off-power ar-eco-congestion ar-eco-leaf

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
stage_input  = $(if $(3),$(1)/$(call stage_name,$(3)).odb,$(1)/synth.v)

# $(1) build folder, $(2) this stage, $(3) the stage before it or empty,
# $(4) environment of the layout tool, $(5) settings files
define layout_stage
$(1)/$(call stage_name,$(2)).hash: $(call stage_input,$(1),$(2),$(3)) $(call stage_script,$(2)) \
        $(5) $(CONSTRAINTS) $(LAYOUT_SCRIPTS) FORCE
	$$(call content_hash,$$(filter-out FORCE,$$^),$(4))

$(1)/$(call stage_name,$(2)).odb: $(1)/$(call stage_name,$(2)).hash
	@mkdir -p $(1)/logs
	$(4) $$(call layout,$(call stage_script,$(2)),$(1)/logs/$(call stage_name,$(2)).log)
endef

# $(1) build folder, $(2) environment, $(3) settings files, $(4) stages if
# not LAYOUT_STAGES
define layout_stages
previous_stage :=
$$(foreach stage,$(if $(4),$(4),$(LAYOUT_STAGES)),\
    $$(eval $$(call layout_stage,$(1),$$(stage),$$(previous_stage),$(2),$(3)))\
    $$(eval previous_stage := $$(stage)))
endef

$(eval $(call layout_stages,$(BUILD),,flow/settings.tcl))

floorplan: $(BUILD)/floorplan.odb

# Detailed placement also writes place.def and the placed timing report.
place: $(BUILD)/place.odb

# The last stage also writes final.def, final.v and a SPEF for each corner.
route: $(BUILD)/final.odb

# ----------------------------------------------------------------------------
# ECO revision sources
# ----------------------------------------------------------------------------

# The ECO revision is the frozen revision with the patches of eco/ applied
# to a copy of its RTL, model and testbenches, so the base still builds
# unchanged.
ECO_BUILD   := build/talca_ve_eco
ECO_SRC     := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED  := $(RTL_FILES) $(wildcard model/*.py model/*.s) $(wildcard tb/*.sv tb/unit/* tb/xprop/* tb/scan/*)

eco-src: $(ECO_SRC)/patched

$(ECO_SRC)/patched: $(ECO_PATCHES) $(ECO_COPIED)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	rm -rf $(ECO_SRC)/model/__pycache__
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch; done
	touch $@

# ----------------------------------------------------------------------------
# ECO revision layout
# ----------------------------------------------------------------------------

# The ECO starts from the base's routed database, so the base's layout
# stages come first. Its own stages are synthesis of the patched RTL, the
# scan-ready target netlist, the change on the routed database and the
# same finishing stage as the base.
ECO_LOGS    := $(ECO_BUILD)/logs
ECO_SIGNOFF := signoff/talca_ve_eco.toml
eco_rtl      = $(sort $(wildcard $(ECO_SRC)/rtl/*.sv))
eco_env      = RESULTS_DIR=$(ECO_BUILD) NETLIST=$(ECO_BUILD)/synth.v BASE_RESULTS_DIR=$(BUILD) \
               ECO_NETLIST=$(ECO_BUILD)/eco_target.v ECO_SIZE_LOOP=$(ECO_SIZE_LOOP)

$(ECO_BUILD)/synth.hash: $(ECO_SRC)/patched $(CONSTRAINTS) $(SYNTHESIS_SCRIPTS) FORCE
	$(call content_hash,$(eco_rtl) $(CONSTRAINTS) $(SYNTHESIS_SCRIPTS),LAGS=$(LAGS))

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.hash
	@mkdir -p $(ECO_LOGS)
	rm -rf $(ECO_BUILD)/synth_stages
	$(eco_env) RTL_FILES="$(eco_rtl)" $(synthesize) 2>&1 | tee $(ECO_LOGS)/synth.log

# The target netlist takes the base's scan flops and chain order, with the
# new flop behind ctrl_q in its chain.
$(ECO_BUILD)/eco_target.v: $(ECO_BUILD)/synth.v $(BUILD)/final.odb flow/eco_netlist.py flow/settings.tcl
	python3 flow/eco_netlist.py --netlist $(ECO_BUILD)/synth.v --base $(BUILD)/final.v \
	    --chains $(BUILD)/scan_chains.txt --settings flow/settings.tcl \
	    --after 'u_csr.ctrl_q$$_DFFE_PP0P_' --out $@ --chains-out $(ECO_BUILD)/scan_chains.txt

# The change stage sizes up its own cells on the damping loop. Without it,
# the loop kept +0.417 ns at placement but fell to -0.269 ns once routed
# on the base layout of release 1.9.
ECO_SIZE_LOOP := 1

$(ECO_BUILD)/eco.hash: $(ECO_BUILD)/eco_target.v $(BUILD)/eco.odb flow/eco_function.tcl flow/eco_size_loop.tcl \
        flow/settings.tcl $(CONSTRAINTS) $(LAYOUT_SCRIPTS) $(LAYOUT_HOOKS) FORCE
	$(call content_hash,$(filter-out FORCE,$^),ECO_SIZE_LOOP=$(ECO_SIZE_LOOP))

$(ECO_BUILD)/eco.odb: $(ECO_BUILD)/eco.hash
	@mkdir -p $(ECO_LOGS)
	$(eco_env) $(call layout,flow/eco_function.tcl,$(ECO_LOGS)/eco.log)

$(ECO_BUILD)/final.hash: $(ECO_BUILD)/eco.odb flow/finish.tcl flow/settings.tcl $(CONSTRAINTS) $(LAYOUT_SCRIPTS) FORCE
	$(call content_hash,$(filter-out FORCE,$^),)

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/final.hash
	$(eco_env) $(call layout,flow/finish.tcl,$(ECO_LOGS)/final.log)

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(ECO_BUILD)/final.def --out $@ 2>&1 | tee $(ECO_LOGS)/gds.log

$(ECO_BUILD)/views/talca_ve_%.lib: $(ECO_BUILD)/final.odb flow/views.tcl
	$(eco_env) VIEW_CORNER=$* $(call layout,flow/views.tcl,$(ECO_LOGS)/views_$*.log)

$(ECO_BUILD)/final.png: $(ECO_BUILD)/final.odb flow/picture.tcl
	$(eco_env) PICTURE_STAGE=final $(call draw,flow/picture.tcl,$(ECO_LOGS)/picture_final.log)

# The damping region with the cells that the ECO added in red
$(ECO_BUILD)/eco_cells.png: $(ECO_BUILD)/final.odb flow/eco_picture.py checks/eco_cells.py
	python3 checks/eco_cells.py $(BUILD)/final.def $(ECO_BUILD)/final.def --limit 300 --list $(ECO_BUILD)/eco_cells.txt
	$(PYTHON_EXE) flow/eco_picture.py --def $(ECO_BUILD)/final.def --changes $(ECO_BUILD)/eco_cells.txt \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --out $@

eco-route: $(ECO_BUILD)/final.odb

# ----------------------------------------------------------------------------
# 133 MHz speed grade
# ----------------------------------------------------------------------------

# The grade is the base's frozen RTL, outline and pins, synthesized and
# laid out at a 7.50 ns core clock by the same stage scripts with the
# settings of flow/settings_133.tcl.
GRADE_BUILD    := build/talca_ve_133
GRADE_LOGS     := $(GRADE_BUILD)/logs
GRADE_SIGNOFF  := signoff/talca_ve_133.toml
GRADE_PERIOD   := 7.50
GRADE_SETTINGS := flow/settings_133.tcl
grade_env       = RESULTS_DIR=$(GRADE_BUILD) NETLIST=$(GRADE_BUILD)/synth.v CORE_PERIOD=$(GRADE_PERIOD) \
                  REVISION_SETTINGS=$(GRADE_SETTINGS) BASE_RESULTS_DIR=$(BUILD)

$(GRADE_BUILD)/synth.hash: $(RTL_FILES) $(CONSTRAINTS) $(SYNTHESIS_SCRIPTS) FORCE
	$(call content_hash,$(filter-out FORCE,$^),LAGS=$(LAGS) CORE_PERIOD=$(GRADE_PERIOD))

$(GRADE_BUILD)/synth.v: $(GRADE_BUILD)/synth.hash
	@mkdir -p $(GRADE_LOGS)
	rm -rf $(GRADE_BUILD)/synth_stages
	$(grade_env) $(synthesize) 2>&1 | tee $(GRADE_LOGS)/synth.log

# The base's pins stage writes the pin placement that the grade replays.
$(BUILD)/pin_placement.tcl: $(BUILD)/pins.odb

$(eval $(call layout_stages,$(GRADE_BUILD),$(grade_env),flow/settings.tcl $(GRADE_SETTINGS) $(BUILD)/pin_placement.tcl))

$(GRADE_BUILD)/final.gds: $(GRADE_BUILD)/final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(GRADE_BUILD)/final.def --out $@ 2>&1 | tee $(GRADE_LOGS)/gds.log

$(GRADE_BUILD)/views/talca_ve_%.lib: $(GRADE_BUILD)/final.odb flow/views.tcl
	$(grade_env) VIEW_CORNER=$* $(call layout,flow/views.tcl,$(GRADE_LOGS)/views_$*.log)

$(GRADE_BUILD)/place.png: $(GRADE_BUILD)/place.odb flow/picture.tcl
	$(grade_env) PICTURE_STAGE=place $(call draw,flow/picture.tcl,$(GRADE_LOGS)/picture_place.log)

$(GRADE_BUILD)/final.png: $(GRADE_BUILD)/final.odb flow/picture.tcl
	$(grade_env) PICTURE_STAGE=final $(call draw,flow/picture.tcl,$(GRADE_LOGS)/picture_final.log)

# Endpoints of the base layout at the grade's period, grouped by class, on
# the parasitics of the base's last sign-off run
budget:
	@mkdir -p $(GRADE_LOGS)
	SIGNOFF_DIR=build/signoff/talca_ve CORE_PERIOD=$(GRADE_PERIOD) SLACK_MAX=1.5 PATHS=$(GRADE_BUILD)/budget_paths.tsv \
	    openroad -exit -no_init -no_splash -threads $(THREADS) -log $(GRADE_LOGS)/budget.log checks/endpoint_paths.tcl
	python3 checks/endpoint_classes.py $(GRADE_BUILD)/budget_paths.tsv | tee $(GRADE_BUILD)/budget.rpt

grade-synth: $(GRADE_BUILD)/synth.v
grade-place: $(GRADE_BUILD)/place.odb
grade-route: $(GRADE_BUILD)/final.odb

# ----------------------------------------------------------------------------
# Spare-cell base revision
# ----------------------------------------------------------------------------

# The spare base is the base's netlist, outline and pins, laid out again
# with clusters of spare cells added after global placement by the stage
# script flow/spares.tcl and the settings of flow/settings_sp.tcl.
SP_BUILD    := build/talca_ve_sp
# Damping loop slack that the metal-only change needs of the spare base
# (block specification, section 14.8)
SP_DAMPING_NEED := 3.5
SP_LOGS     := $(SP_BUILD)/logs
SP_SIGNOFF  := signoff/talca_ve_sp.toml
SP_SETTINGS := flow/settings_sp.tcl
SP_STAGES   := $(wordlist 1,5,$(LAYOUT_STAGES)) spares:spares $(wordlist 6,99,$(LAYOUT_STAGES))
sp_env       = RESULTS_DIR=$(SP_BUILD) NETLIST=$(SP_BUILD)/synth.v REVISION_SETTINGS=$(SP_SETTINGS) \
               BASE_RESULTS_DIR=$(BUILD) STITCH_INPUT=spares

$(SP_BUILD)/synth.v: $(NETLIST)
	@mkdir -p $(SP_LOGS)
	cp $< $@

$(eval $(call layout_stages,$(SP_BUILD),$(sp_env),flow/settings.tcl $(SP_SETTINGS) $(BUILD)/pin_placement.tcl,$(SP_STAGES)))

$(SP_BUILD)/final.gds: $(SP_BUILD)/final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(SP_BUILD)/final.def --out $@ 2>&1 | tee $(SP_LOGS)/gds.log

$(SP_BUILD)/views/talca_ve_%.lib: $(SP_BUILD)/final.odb flow/views.tcl
	$(sp_env) VIEW_CORNER=$* $(call layout,flow/views.tcl,$(SP_LOGS)/views_$*.log)

$(SP_BUILD)/place.png: $(SP_BUILD)/place.odb flow/picture.tcl
	$(sp_env) PICTURE_STAGE=place $(call draw,flow/picture.tcl,$(SP_LOGS)/picture_place.log)

$(SP_BUILD)/final.png: $(SP_BUILD)/final.odb flow/picture.tcl
	$(sp_env) PICTURE_STAGE=final $(call draw,flow/picture.tcl,$(SP_LOGS)/picture_final.log)

sp-place: $(SP_BUILD)/place.odb
sp-route: $(SP_BUILD)/final.odb

# ----------------------------------------------------------------------------
# Metal-only change on the spare base
# ----------------------------------------------------------------------------

# The improvement rule of the ECO revision, made on the spare base's routed
# database from its spare cells alone. A scratch session takes the spare
# base onto the ECO netlist to find the cells and connections that the rule
# needs, synthesis maps the added logic onto the spare types, and the
# change stage connects spares to carry it and routes the touched nets.
SPE_BUILD    := build/talca_ve_sp_eco
SPE_LOGS     := $(SPE_BUILD)/logs
SPE_SIGNOFF  := signoff/talca_ve_sp_eco.toml
SPE_CHANGE   := $(SPE_BUILD)/change
SLOW_LIB     := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SPARE_PLACES := --anchor 'rom=.*u_sequencer\.(fields_q|op_q).*' --anchor 'csr=u_csr\.ctrl_q.*'
CTRL_FLOP    := u_csr.ctrl_q$$_DFFE_PP0P_
IMPROVE_FLOP := u_csr.improve_q$$_DFFE_PP1P_
spe_env       = RESULTS_DIR=$(SPE_BUILD) NETLIST=$(SPE_BUILD)/synth.v BASE_RESULTS_DIR=$(SP_BUILD) \
                ECO_NETLIST=$(SPE_BUILD)/eco_target.v SPARE_PATCH=$(SPE_BUILD)/spare_patch.tcl

$(SPE_BUILD)/synth.v: $(ECO_BUILD)/synth.v
	@mkdir -p $(SPE_LOGS)
	cp $< $@

# The new register is the spare flop on the clock leaf of ctrl_q.
$(SPE_BUILD)/spare_flop.txt: $(SP_BUILD)/final.odb flow/spare_change.py
	@mkdir -p $(SPE_LOGS)
	python3 flow/spare_change.py flop --def $(SP_BUILD)/final.def --register '$(CTRL_FLOP)' > $@

$(SPE_BUILD)/eco_target.v: $(SPE_BUILD)/synth.v $(SPE_BUILD)/spare_flop.txt flow/eco_netlist.py flow/settings.tcl
	python3 flow/eco_netlist.py --netlist $(SPE_BUILD)/synth.v --base $(SP_BUILD)/final.v \
	    --chains $(SP_BUILD)/scan_chains.txt --settings flow/settings.tcl \
	    --rename '$(IMPROVE_FLOP)='$$(cat $(SPE_BUILD)/spare_flop.txt) --drop 'spare_.*' \
	    --out $@ --chains-out $(SPE_BUILD)/eco_target_chains.txt
	cp $(SP_BUILD)/scan_chains.txt $(SPE_BUILD)/scan_chains.txt

$(SPE_BUILD)/eco_diff.txt: $(SPE_BUILD)/eco_target.v flow/spare_eco_diff.tcl flow/settings.tcl $(LAYOUT_SCRIPTS) $(LAYOUT_HOOKS)
	$(spe_env) SPARE_FLOP=$$(cat $(SPE_BUILD)/spare_flop.txt) $(call layout,flow/spare_eco_diff.tcl,$(SPE_LOGS)/eco_diff.log)

$(SPE_CHANGE)/mapped.txt: $(SPE_BUILD)/eco_diff.txt flow/spare_change.py $(SP_SETTINGS) tools/spare_map.tcl
	rm -rf $(SPE_CHANGE)
	python3 flow/spare_change.py extract-diff --diff $< --def $(SP_BUILD)/final.def \
	    --spare-flop $$(cat $(SPE_BUILD)/spare_flop.txt) $(SPARE_PLACES) --liberty $(SLOW_LIB) --out $(SPE_CHANGE)
	types="$$(python3 flow/spare_change.py types --settings $(SP_SETTINGS))"; \
	for module in $(SPE_CHANGE)/change_*.v; do \
	    region=$$(basename $$module .v); region=$${region#change_}; \
	    $(call map_spares,$$module,change_$$region,$(SPE_CHANGE)/mapped_$$region.v,$$types,$(SPE_CHANGE)/map_$$region.log); \
	    echo "$$region=$(SPE_CHANGE)/mapped_$$region.v" >> $@.tmp; \
	done
	mv $@.tmp $@
	python3 flow/spare_change.py count --change $(SPE_CHANGE)/change.json $$(cat $@) | tee $(SPE_CHANGE)/counts.txt

# The change is made in three passes. The first assigns spares by distance
# alone, the damping region's first. Each later pass gives the cells whose
# spares lay on paths near failing in the passes before it the nearest
# spares.
spare_patch = python3 flow/spare_change.py patch --diff $(SPE_BUILD)/eco_diff.txt --def $(SP_BUILD)/final.def \
              --spare-flop $$(cat $(SPE_BUILD)/spare_flop.txt) --change $(SPE_CHANGE)/change.json \
              --places $(SPE_CHANGE)/places.json --chains $(SP_BUILD)/scan_chains.txt
spare_eco_pass = $(spe_env) SPARE_PATCH=$(1) SPARE_ECO_STAGE=$(2) $(call layout,flow/spare_eco.tcl,$(SPE_LOGS)/$(2).log)
SPARE_PASS_INPUTS := $(SP_BUILD)/final.odb flow/spare_eco.tcl flow/settings.tcl $(CONSTRAINTS) $(LAYOUT_SCRIPTS) \
                     $(LAYOUT_HOOKS)

$(SPE_BUILD)/spare_patch_first.tcl: $(SPE_CHANGE)/mapped.txt flow/spare_change.py
	$(spare_patch) --out $@ --report $(SPE_BUILD)/spare_assignment_first.rpt $$(cat $<)

$(SPE_BUILD)/eco_first.odb: $(SPE_BUILD)/spare_patch_first.tcl $(SPARE_PASS_INPUTS)
	$(call spare_eco_pass,$<,eco_first)

$(SPE_BUILD)/spare_patch_second.tcl: $(SPE_BUILD)/eco_first.odb
	$(spare_patch) --slack $(SPE_BUILD)/eco_first_slack.txt --previous $(SPE_BUILD)/spare_assignment_first.rpt \
	    --out $@ --report $(SPE_BUILD)/spare_assignment_second.rpt $$(cat $(SPE_CHANGE)/mapped.txt)

$(SPE_BUILD)/eco_second.odb: $(SPE_BUILD)/spare_patch_second.tcl $(SPARE_PASS_INPUTS)
	$(call spare_eco_pass,$<,eco_second)

$(SPE_BUILD)/spare_patch.tcl: $(SPE_BUILD)/eco_second.odb
	$(spare_patch) --slack $(SPE_BUILD)/eco_first_slack.txt --previous $(SPE_BUILD)/spare_assignment_first.rpt \
	    --slack $(SPE_BUILD)/eco_second_slack.txt --previous $(SPE_BUILD)/spare_assignment_second.rpt \
	    --out $@ --report $(SPE_BUILD)/spare_assignment.rpt $$(cat $(SPE_CHANGE)/mapped.txt)

$(SPE_BUILD)/eco.hash: $(SPE_BUILD)/spare_patch.tcl $(SP_BUILD)/final.odb flow/spare_eco.tcl \
        flow/settings.tcl $(CONSTRAINTS) $(LAYOUT_SCRIPTS) $(LAYOUT_HOOKS) FORCE
	$(call content_hash,$(filter-out FORCE,$^),)

$(SPE_BUILD)/eco.odb: $(SPE_BUILD)/eco.hash
	$(spe_env) SPARE_ECO_FINAL=1 $(call layout,flow/spare_eco.tcl,$(SPE_LOGS)/eco.log)

$(SPE_BUILD)/final.hash: $(SPE_BUILD)/eco.odb flow/finish.tcl flow/settings.tcl $(CONSTRAINTS) $(LAYOUT_SCRIPTS) FORCE
	$(call content_hash,$(filter-out FORCE,$^),)

$(SPE_BUILD)/final.odb: $(SPE_BUILD)/final.hash
	$(spe_env) $(call layout,flow/finish.tcl,$(SPE_LOGS)/final.log)

$(SPE_BUILD)/final.gds: $(SPE_BUILD)/final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(SPE_BUILD)/final.def --out $@ 2>&1 | tee $(SPE_LOGS)/gds.log

$(SPE_BUILD)/views/talca_ve_%.lib: $(SPE_BUILD)/final.odb flow/views.tcl
	$(spe_env) VIEW_CORNER=$* $(call layout,flow/views.tcl,$(SPE_LOGS)/views_$*.log)

$(SPE_BUILD)/final.png: $(SPE_BUILD)/final.odb flow/picture.tcl
	$(spe_env) PICTURE_STAGE=final $(call draw,flow/picture.tcl,$(SPE_LOGS)/picture_final.log)

sp-eco-route: $(SPE_BUILD)/final.odb

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

VIEW_CORNERS := slow typical fast

gds: $(BUILD)/final.gds $(ECO_BUILD)/final.gds $(GRADE_BUILD)/final.gds $(SP_BUILD)/final.gds $(SPE_BUILD)/final.gds

$(BUILD)/final.gds: $(BUILD)/final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(BUILD)/final.def --out $@ 2>&1 | tee $(LOGS)/gds.log

# Each corner's timing view is written in a session of its own, so that
# the fast view cannot take the slow corner's delays, and the three views
# are then compared: every delay arc must be faster at the fast corner than
# at the typical, and there faster than at the slow. Each revision's
# folder also gets its GDS, the SPEF of each corner and the SDC of each
# mode. A mode's SDC is written out by a session on the layout, which
# names the register nearest the mean clock arrival, and is then read from
# its own folder with the environment's CORE_PERIOD set wrong. Its worst
# slacks must equal those of the project's constraints.
MODE_SDCS := constraints/func.sdc constraints/shift.sdc

define handoff
$(1)/views/talca_ve.gds: $(1)/final.gds
	cp $$< $$@

$(1)/views/talca_ve_typical.spef: $(1)/final.odb
	cp $(1)/final.spef $$@

$(1)/views/talca_ve_%.spef: $(1)/final.odb
	cp $(1)/final_$$*.spef $$@

$(1)/views/talca_ve_%.sdc: $(1)/final.odb constraints/%.sdc $(CONSTRAINTS) flow/mode_view.tcl
	$$($(2)) MODE_SDC=constraints/$$*.sdc MODE_VIEW=$$@ $$(call layout,flow/mode_view.tcl,$(3)/mode_view_$$*.log)

$(1)/views/mode_%.rpt: $(1)/views/talca_ve_%.sdc $(1)/views/talca_ve_slow.lib $(1)/views/talca_ve_slow.spef \
        checks/mode_view.py checks/mode_view_timing.tcl
	$$($(2)) VIEW_DIR=$(1)/views MODE_SDC=constraints/$$*.sdc BUILT_TREE=1 FIGURES=$$@.project \
	    $$(call layout,checks/mode_view_timing.tcl,$(3)/mode_timing_$$*_project.log)
	$$($(2)) CORE_PERIOD=1.0 VIEW_DIR=$(1)/views MODE_SDC=talca_ve_$$*.sdc BUILT_TREE=0 FIGURES=$$@.view \
	    $$(call layout,checks/mode_view_timing.tcl,$(3)/mode_timing_$$*_view.log)
	python3 checks/mode_view.py --view $$< --source-figures $$@.project --view-figures $$@.view > $$@.tmp \
	    || { cat $$@.tmp; rm -f $$@.tmp; exit 1; }
	mv $$@.tmp $$@
	cat $$@

$(1)/views/corners.rpt: $(foreach corner,$(VIEW_CORNERS),$(1)/views/talca_ve_$(corner).lib) checks/view_corners.py
	python3 checks/view_corners.py $(foreach corner,$(VIEW_CORNERS),--$(corner) $(1)/views/talca_ve_$(corner).lib) > $$@.tmp \
	    || { cat $$@.tmp; rm -f $$@.tmp; exit 1; }
	mv $$@.tmp $$@
	tail -1 $$@

$(1)-handoff: $(foreach corner,$(VIEW_CORNERS),$(1)/views/talca_ve_$(corner).lib $(1)/views/talca_ve_$(corner).spef) \
        $(1)/views/talca_ve.gds $(1)/views/talca_ve_func.sdc $(1)/views/talca_ve_shift.sdc $(1)/views/corners.rpt \
        $(1)/views/mode_func.rpt $(1)/views/mode_shift.rpt \
        $(if $(filter $(BUILD),$(1)),,$(1)/views/abstract.rpt)
endef

# Every configuration that can take the base's place in the chip shows the
# same abstract: size, pins and their shapes, and obstructions by layer.
# The slow corner's session writes the abstract LEF.
$(foreach config,$(ECO_BUILD) $(GRADE_BUILD) $(SP_BUILD) $(SPE_BUILD),\
    $(eval $(config)/views/abstract.rpt: $(BUILD)/views/talca_ve_slow.lib $(config)/views/talca_ve_slow.lib \
        checks/lef_compare.py ; \
	python3 checks/lef_compare.py --base $(BUILD)/views/talca_ve.lef --other $(config)/views/talca_ve.lef \
	    --name $(notdir $(config)) > $$@.tmp || { cat $$@.tmp; rm -f $$@.tmp; exit 1; } ; \
	mv $$@.tmp $$@ ; tail -1 $$@))

$(eval $(call handoff,$(BUILD),,$(LOGS)))
$(eval $(call handoff,$(ECO_BUILD),eco_env,$(ECO_LOGS)))
$(eval $(call handoff,$(GRADE_BUILD),grade_env,$(GRADE_LOGS)))
$(eval $(call handoff,$(SP_BUILD),sp_env,$(SP_LOGS)))
$(eval $(call handoff,$(SPE_BUILD),spe_env,$(SPE_LOGS)))

views: $(BUILD)-handoff $(ECO_BUILD)-handoff $(GRADE_BUILD)-handoff $(SP_BUILD)-handoff $(SPE_BUILD)-handoff

$(BUILD)/views/talca_ve_%.lib: $(BUILD)/final.odb flow/views.tcl
	VIEW_CORNER=$* $(call layout,flow/views.tcl,$(LOGS)/views_$*.log)

picture: $(BUILD)/place.png $(BUILD)/final.png $(ECO_BUILD)/final.png $(ECO_BUILD)/eco_cells.png \
         $(GRADE_BUILD)/place.png $(GRADE_BUILD)/final.png $(SP_BUILD)/final.png $(SP_BUILD)/spares.png \
         $(SP_BUILD)/spares_damping.png $(SPE_BUILD)/final.png $(SPE_BUILD)/spares_used.png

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
	python3 -m pytest -q model checks trials/glitch tools/test_trial_sdf_check.py

# In CI the tests run after placement, so that the scan shift test also
# runs on the placed netlist and fails if it is missing.
ci-checks: $(BUILD)/place.odb
	REQUIRE_PLACED=1 python3 -m pytest -q model checks trials/glitch tools/test_trial_sdf_check.py

# Unit testbenches of every RTL unit
unit:
	$(MAKE) -f tb/unit/fit_unit.mk fit-unit UNIT_BUILD=$(abspath $(BUILD))/fit_unit
	$(MAKE) -f tb/unit/units.mk units UNIT_BUILD=$(abspath $(BUILD))/units

floorplan-check: $(BUILD)/place.odb
	python3 checks/floorplan_check.py --def $(BUILD)/place.def

# ----------------------------------------------------------------------------
# ECO revision checks
# ----------------------------------------------------------------------------

# Cases of the ECO revision, generated by its patched model
eco-model: $(ECO_SRC)/patched
	python3 $(ECO_SRC)/model/make_cases.py --out tests/cases/eco

# Tests of the ECO revision's model, its cases among them
eco-checks: $(ECO_SRC)/patched
	python3 -m pytest -q $(ECO_SRC)/model

# Unit testbench of the improvement rule
eco-unit: $(ECO_SRC)/patched
	$(MAKE) -f $(ECO_SRC)/tb/unit/eco_unit.mk eco-unit UNIT_BUILD=$(abspath $(ECO_BUILD))/unit

eco-bench: $(ECO_SRC)/patched
	signoff run $(ECO_SIGNOFF) --only lock,design,bench,coverage,mutants --out $(ECO_BUILD)/signoff_bench

# The routed ECO netlist holds cells of both syntheses, so both give hints.
eco-equivalence: $(ECO_BUILD)/final.odb
	RTL_FILES="$(eco_rtl)" $(call prove_equal,$(ECO_BUILD)/final.v,$(ECO_BUILD)/synth_stages $(BUILD)/synth_stages,$(ECO_BUILD)/equivalence)

# Added and moved cells against the base layout, at most 300
eco-cells: $(ECO_BUILD)/final.odb
	python3 checks/eco_cells.py $(BUILD)/final.def $(ECO_BUILD)/final.def --limit 300 --list $(ECO_BUILD)/eco_cells.txt

eco-scan-sim: $(ECO_BUILD)/final.odb
	python3 checks/scan_shift.py $(ECO_BUILD)/final.v $(ECO_BUILD)/scan_chains.txt --out $(ECO_BUILD)/scan_shift --threads $(THREADS)

eco-xprop: $(ECO_BUILD)/final.odb
	python3 checks/xprop.py --rtl $(ECO_SRC)/rtl --out $(ECO_BUILD)/xprop
	python3 checks/xprop.py --rtl $(ECO_SRC)/rtl --netlist $(ECO_BUILD)/final.v --out $(ECO_BUILD)/xprop_netlist

eco-measure: $(ECO_BUILD)/final.gds
	SIGNOFF_DIR=build/signoff/talca_ve_eco REPORT=$(ECO_BUILD)/signoff_damping.rpt openroad -exit -no_init -no_splash \
	    -threads $(THREADS) -log $(ECO_LOGS)/signoff_damping.log checks/damping_signoff.tcl
	$(PYTHON_EXE) checks/measure.py $(ECO_BUILD)/final.def $(ECO_BUILD)/final.gds --floorplan-log $(LOGS)/floorplan.log \
	    --timing-report $(ECO_BUILD)/final_timing.rpt --damping-report $(ECO_BUILD)/signoff_damping.rpt \
	    --damping-least-ns 0.0

# The new flop on ctrl_q's clock leaf, within the fanout limit
# (specification, section 12.5)
eco-leaf-join: $(ECO_BUILD)/final.odb checks/eco_leaf.py
	python3 checks/eco_leaf.py join --def $(ECO_BUILD)/final.def --register '$(CTRL_FLOP)' --flop '$(IMPROVE_FLOP)'

eco-layout-checks: eco-equivalence eco-cells eco-scan-sim eco-xprop eco-leaf-join

# ----------------------------------------------------------------------------
# Speed grade checks
# ----------------------------------------------------------------------------

# Lock and configuration of the grade. Its bench is the base's: the same
# RTL, testbench and cases, which the base's bench target runs.
grade-design:
	signoff run $(GRADE_SIGNOFF) --only lock,design --out $(GRADE_BUILD)/signoff_design

grade-equivalence: $(GRADE_BUILD)/place.odb
	$(call prove_equal,$(GRADE_BUILD)/place.v,$(GRADE_BUILD)/synth_stages,$(GRADE_BUILD)/equivalence)

grade-final-equivalence: $(GRADE_BUILD)/final.odb
	$(call prove_equal,$(GRADE_BUILD)/final.v,$(GRADE_BUILD)/synth_stages,$(GRADE_BUILD)/equivalence_final)

grade-early: $(GRADE_BUILD)/place.odb
	signoff run $(GRADE_SIGNOFF) --early $(GRADE_BUILD)/place.def --out $(GRADE_BUILD)/signoff_early

grade-floorplan-check: $(GRADE_BUILD)/place.odb
	python3 checks/floorplan_check.py --def $(GRADE_BUILD)/place.def --grade-settings $(GRADE_SETTINGS)

grade-scan-sim: $(GRADE_BUILD)/final.odb
	python3 checks/scan_shift.py $(GRADE_BUILD)/final.v $(GRADE_BUILD)/scan_chains.txt --out $(GRADE_BUILD)/scan_shift \
	    --threads $(THREADS)

# The grade's RTL is the base's, so the four-state run of the RTL is the
# base's own, and only the grade's netlist is simulated here.
grade-xprop: $(GRADE_BUILD)/final.odb
	python3 checks/xprop.py --netlist $(GRADE_BUILD)/final.v --out $(GRADE_BUILD)/xprop_netlist

grade-unreset:
	python3 checks/unreset_register.py --register op_q --out $(GRADE_BUILD)/unreset

grade-measure: $(GRADE_BUILD)/final.gds
	SIGNOFF_DIR=build/signoff/talca_ve_133 CORE_PERIOD=$(GRADE_PERIOD) REPORT=$(GRADE_BUILD)/signoff_damping.rpt \
	    openroad -exit -no_init -no_splash -threads $(THREADS) -log $(GRADE_LOGS)/signoff_damping.log checks/damping_signoff.tcl
	$(PYTHON_EXE) checks/measure.py $(GRADE_BUILD)/final.def $(GRADE_BUILD)/final.gds --floorplan-log $(GRADE_LOGS)/floorplan.log \
	    --timing-report $(GRADE_BUILD)/final_timing.rpt --damping-report $(GRADE_BUILD)/signoff_damping.rpt \
	    --damping-least-ns 0.0

grade-layout-checks: grade-final-equivalence grade-scan-sim grade-xprop grade-unreset

# ----------------------------------------------------------------------------
# Spare base and metal-only change checks
# ----------------------------------------------------------------------------

# Sizing of the spares: release 1.0's change (the cells that the ECO
# revision added on the base), cut out by place and mapped onto the spare
# types alone, counted by type and place
SP_SIZING := build/talca_ve_sp_sizing

sp-sizing: $(ECO_BUILD)/eco_cells.png flow/spare_change.py $(SP_SETTINGS) tools/spare_map.tcl
	rm -rf $(SP_SIZING)
	mkdir -p $(SP_SIZING)
	python3 flow/spare_change.py added --changes $(ECO_BUILD)/eco_cells.txt --def $(ECO_BUILD)/final.def \
	    $(SPARE_PLACES) --out $(SP_SIZING)/added.json
	python3 flow/spare_change.py extract --netlist $(ECO_BUILD)/final.v --added $(SP_SIZING)/added.json \
	    --liberty $(SLOW_LIB) --out $(SP_SIZING)
	types="$$(python3 flow/spare_change.py types --settings $(SP_SETTINGS))"; \
	for module in $(SP_SIZING)/change_*.v; do \
	    region=$$(basename $$module .v); region=$${region#change_}; \
	    $(call map_spares,$$module,change_$$region,$(SP_SIZING)/mapped_$$region.v,$$types,$(SP_SIZING)/map_$$region.log); \
	    echo "$$region=$(SP_SIZING)/mapped_$$region.v" >> $(SP_SIZING)/mapped.txt; \
	done
	python3 flow/spare_change.py count --change $(SP_SIZING)/change.json $$(cat $(SP_SIZING)/mapped.txt) \
	    | tee $(SP_SIZING)/counts.txt

# The trial that chose a new placement for the spares over the released
# base's: the same spare stage on the base's placed database, every base
# cell locked while the spares are made legal.
SP_TRIAL := build/talca_ve_sp_trial

sp-trial: $(BUILD)/place.odb $(SP_BUILD)/place.odb flow/spares.tcl flow/spare_trial.tcl
	@mkdir -p $(SP_TRIAL)/logs
	cp $(BUILD)/place.odb $(SP_TRIAL)/global_place.odb
	RESULTS_DIR=$(SP_TRIAL) REVISION_SETTINGS=$(SP_SETTINGS) BASE_RESULTS_DIR=$(BUILD) \
	    $(call layout,flow/spares.tcl,$(SP_TRIAL)/logs/spares.log)
	RESULTS_DIR=$(SP_TRIAL) REVISION_SETTINGS=$(SP_SETTINGS) TRIAL_INPUT=spares TRIAL_LOCK=1 \
	    $(call layout,flow/spare_trial.tcl,$(SP_TRIAL)/logs/trial_locked.log)
	$(sp_env) TRIAL_INPUT=place $(call layout,flow/spare_trial.tcl,$(SP_TRIAL)/logs/trial_new.log)
	grep -h "^Spare displacement\|^Damping region density\|^Placed timing" $(SP_TRIAL)/logs/trial_locked.log \
	    $(SP_TRIAL)/logs/trial_new.log

sp-equivalence: $(SP_BUILD)/place.odb
	$(call prove_equal,$(SP_BUILD)/place.v,$(BUILD)/synth_stages,$(SP_BUILD)/equivalence)

sp-final-equivalence: $(SP_BUILD)/final.odb
	$(call prove_equal,$(SP_BUILD)/final.v,$(BUILD)/synth_stages,$(SP_BUILD)/equivalence_final)

sp-early: $(SP_BUILD)/place.odb
	signoff run $(SP_SIGNOFF) --early $(SP_BUILD)/place.def --out $(SP_BUILD)/signoff_early

sp-floorplan-check: $(SP_BUILD)/place.odb
	python3 checks/floorplan_check.py --def $(SP_BUILD)/place.def --grade-settings $(SP_SETTINGS)

sp-design:
	signoff run $(SP_SIGNOFF) --only lock,design --out $(SP_BUILD)/signoff_design

sp-scan-sim: $(SP_BUILD)/final.odb
	python3 checks/scan_shift.py $(SP_BUILD)/final.v $(SP_BUILD)/scan_chains.txt --out $(SP_BUILD)/scan_shift \
	    --threads $(THREADS)

sp-xprop: $(SP_BUILD)/final.odb
	python3 checks/xprop.py --netlist $(SP_BUILD)/final.v --out $(SP_BUILD)/xprop_netlist

sp-unreset:
	python3 checks/unreset_register.py --register op_q --out $(SP_BUILD)/unreset

sp-measure: $(SP_BUILD)/final.gds
	SIGNOFF_DIR=build/signoff/talca_ve_sp REPORT=$(SP_BUILD)/signoff_damping.rpt openroad -exit -no_init -no_splash \
	    -threads $(THREADS) -log $(SP_LOGS)/signoff_damping.log checks/damping_signoff.tcl
	$(PYTHON_EXE) checks/measure.py $(SP_BUILD)/final.def $(SP_BUILD)/final.gds --floorplan-log $(SP_LOGS)/floorplan.log \
	    --timing-report $(SP_BUILD)/final_timing.rpt --damping-report $(SP_BUILD)/signoff_damping.rpt \
	    --damping-least-ns $(SP_DAMPING_NEED)

# Every spare with type and place, counted by place, free or put to use
$(SP_BUILD)/spares.rpt: $(SP_BUILD)/final.odb checks/spare_report.py
	python3 checks/spare_report.py --def $(SP_BUILD)/final.def --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	    --out $@ --json $(SP_BUILD)/spares.json

$(SPE_BUILD)/spares.rpt: $(SPE_BUILD)/final.odb checks/spare_report.py
	python3 checks/spare_report.py --def $(SPE_BUILD)/final.def --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	    --out $@ --json $(SPE_BUILD)/spares.json

SPARE_PICTURE := $(PYTHON_EXE) flow/spare_picture.py --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                 --lef $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

$(SP_BUILD)/spares.png: $(SP_BUILD)/final.odb flow/spare_picture.py checks/spare_report.py
	$(SPARE_PICTURE) --def $(SP_BUILD)/final.def --out $@

$(SP_BUILD)/spares_damping.png: $(SP_BUILD)/final.odb flow/spare_picture.py checks/spare_report.py
	$(SPARE_PICTURE) --def $(SP_BUILD)/final.def --window 1307 101 1808 439 --out $@

$(SPE_BUILD)/spares_used.png: $(SPE_BUILD)/final.odb flow/spare_picture.py checks/spare_report.py
	$(SPARE_PICTURE) --def $(SPE_BUILD)/final.def --used --out $@

# The masks that the change needs: every layer of the two GDS compared, the
# front-end layers required identical
$(SPE_BUILD)/masks.rpt: $(SP_BUILD)/final.gds $(SPE_BUILD)/final.gds checks/mask_compare.py
	$(PYTHON_EXE) checks/mask_compare.py --base $(SP_BUILD)/final.gds --other $(SPE_BUILD)/final.gds \
	    --top talca_ve --threads $(THREADS) --report $@.tmp --json $(SPE_BUILD)/masks.json
	mv $@.tmp $@

# The routed netlist holds cells of the spare base's synthesis and spares
# that carry the ECO synthesis's logic, so both give hints.
sp-eco-equivalence: $(SPE_BUILD)/final.odb
	RTL_FILES="$(eco_rtl)" $(call prove_equal,$(SPE_BUILD)/final.v,$(ECO_BUILD)/synth_stages $(BUILD)/synth_stages,$(SPE_BUILD)/equivalence)

sp-eco-scan-sim: $(SPE_BUILD)/final.odb
	python3 checks/scan_shift.py $(SPE_BUILD)/final.v $(SPE_BUILD)/scan_chains.txt --out $(SPE_BUILD)/scan_shift \
	    --threads $(THREADS)

sp-eco-xprop: $(SPE_BUILD)/final.odb
	python3 checks/xprop.py --rtl $(ECO_SRC)/rtl --netlist $(SPE_BUILD)/final.v --out $(SPE_BUILD)/xprop_netlist

sp-eco-unreset: $(ECO_SRC)/patched
	python3 checks/unreset_register.py --register op_q --source $(ECO_SRC) --out $(SPE_BUILD)/unreset

sp-eco-measure: $(SPE_BUILD)/final.gds
	SIGNOFF_DIR=build/signoff/talca_ve_sp_eco REPORT=$(SPE_BUILD)/signoff_damping.rpt openroad -exit -no_init -no_splash \
	    -threads $(THREADS) -log $(SPE_LOGS)/signoff_damping.log checks/damping_signoff.tcl
	$(PYTHON_EXE) checks/measure.py $(SPE_BUILD)/final.def $(SPE_BUILD)/final.gds --floorplan-log $(SP_LOGS)/floorplan.log \
	    --timing-report $(SPE_BUILD)/final_timing.rpt --damping-report $(SPE_BUILD)/signoff_damping.rpt \
	    --damping-least-ns 0.0

# The ECO revision's cases, unit bench and edge cases of the rule on the
# routed netlist, as the sign-off bench runs a netlist
sp-eco-bench: $(ECO_SRC)/patched $(SPE_BUILD)/final.odb
	signoff run $(SPE_SIGNOFF) --only lock,design,bench --out $(SPE_BUILD)/signoff_bench

# A spare flop must share ctrl_q's clock leaf, or the rule cannot be made
# without a change to the tree.
sp-flop-check: $(SP_BUILD)/final.odb
	python3 flow/spare_change.py flop --def $(SP_BUILD)/final.def --register '$(CTRL_FLOP)'

sp-layout-checks: sp-final-equivalence sp-scan-sim sp-xprop sp-unreset $(SP_BUILD)/spares.rpt sp-flop-check
# The spare flop that became the new register stays on ctrl_q's leaf.
sp-eco-leaf-join: $(SPE_BUILD)/final.odb $(SPE_BUILD)/spare_flop.txt checks/eco_leaf.py
	python3 checks/eco_leaf.py join --def $(SPE_BUILD)/final.def --register '$(CTRL_FLOP)' \
	    --flop "$$(cat $(SPE_BUILD)/spare_flop.txt)"

sp-eco-layout-checks: sp-eco-equivalence sp-eco-scan-sim sp-eco-xprop sp-eco-unreset $(SPE_BUILD)/spares.rpt \
        $(SPE_BUILD)/masks.rpt sp-eco-leaf-join

# ----------------------------------------------------------------------------
# Low-power revision
# ----------------------------------------------------------------------------

# The low-power revision is the base's RTL with the power changes of
# rtl/lp/, which replace the base's files of the same names, laid out in
# the base's outline and pins with the settings of flow/settings_lp.tcl.
LP_BUILD    := build/talca_ve_lp
LP_LOGS     := $(LP_BUILD)/logs
LP_SRC      := $(LP_BUILD)/src
LP_SIGNOFF  := signoff/talca_ve_lp.toml
LP_SETTINGS := flow/settings_lp.tcl
# Damping loop slack that the improvement rule needs of the revision
# (block specification, section 15)
LP_DAMPING_NEED := 1.7
LP_CHANGED  := $(sort $(wildcard rtl/lp/*.sv))
LP_RTL      := $(sort $(filter-out $(patsubst rtl/lp/%,rtl/%,$(LP_CHANGED)),$(RTL_FILES)) $(LP_CHANGED))
lp_env       = RESULTS_DIR=$(LP_BUILD) NETLIST=$(LP_BUILD)/synth.v REVISION_SETTINGS=$(LP_SETTINGS) \
               BASE_RESULTS_DIR=$(BUILD) RTL_FILES="$(LP_RTL)"

$(LP_BUILD)/synth.hash: $(LP_RTL) $(CONSTRAINTS) $(SYNTHESIS_SCRIPTS) FORCE
	$(call content_hash,$(filter-out FORCE,$^),LAGS=$(LAGS))

$(LP_BUILD)/synth.v: $(LP_BUILD)/synth.hash
	@mkdir -p $(LP_LOGS)
	rm -rf $(LP_BUILD)/synth_stages
	$(lp_env) $(synthesize) 2>&1 | tee $(LP_LOGS)/synth.log

# The revision's sources in one folder, for the checks that read a folder
$(LP_SRC)/copied: $(LP_RTL) tb/talca_ve_tb.sv
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)/rtl $(LP_SRC)/tb
	cp $(LP_RTL) $(LP_SRC)/rtl/
	cp tb/talca_ve_tb.sv $(LP_SRC)/tb/
	touch $@

$(eval $(call layout_stages,$(LP_BUILD),$(lp_env),flow/settings.tcl $(LP_SETTINGS) $(BUILD)/pin_placement.tcl))

$(LP_BUILD)/final.gds: $(LP_BUILD)/final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(LP_BUILD)/final.def --out $@ 2>&1 | tee $(LP_LOGS)/gds.log

$(LP_BUILD)/views/talca_ve_%.lib: $(LP_BUILD)/final.odb flow/views.tcl
	$(lp_env) VIEW_CORNER=$* $(call layout,flow/views.tcl,$(LP_LOGS)/views_$*.log)

$(LP_BUILD)/place.png: $(LP_BUILD)/place.odb flow/picture.tcl
	$(lp_env) PICTURE_STAGE=place $(call draw,flow/picture.tcl,$(LP_LOGS)/picture_place.log)

$(LP_BUILD)/final.png: $(LP_BUILD)/final.odb flow/picture.tcl
	$(lp_env) PICTURE_STAGE=final $(call draw,flow/picture.tcl,$(LP_LOGS)/picture_final.log)

$(eval $(call handoff,$(LP_BUILD),lp_env,$(LP_LOGS)))

$(LP_BUILD)/views/abstract.rpt: $(BUILD)/views/talca_ve_slow.lib $(LP_BUILD)/views/talca_ve_slow.lib checks/lef_compare.py
	python3 checks/lef_compare.py --base $(BUILD)/views/talca_ve.lef --other $(LP_BUILD)/views/talca_ve.lef \
	    --name $(notdir $(LP_BUILD)) > $@.tmp || { cat $@.tmp; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@
	tail -1 $@

lp-synth: $(LP_BUILD)/synth.v
lp-place: $(LP_BUILD)/place.odb
lp-route: $(LP_BUILD)/final.odb

gds: $(LP_BUILD)/final.gds
views: $(LP_BUILD)-handoff
picture: $(LP_BUILD)/place.png $(LP_BUILD)/final.png

# ----------------------------------------------------------------------------
# Low-power revision checks
# ----------------------------------------------------------------------------

# The revision keeps the base's bench, runs, plusargs, clocks and resets,
# so its power comes from the base's workload.
lp-design-compare:
	python3 checks/design_compare.py --base design.json --other design_lp.json --folder rtl/lp

lp-design: lp-design-compare
	signoff run $(LP_SIGNOFF) --only lock,design --out $(LP_BUILD)/signoff_design

lp-bench:
	signoff run $(LP_SIGNOFF) --only lock,design,bench,coverage,mutants --out $(LP_BUILD)/signoff_bench

# Every output port of the base and the revision, side by side under the
# top testbench in all twelve runs
lp-lockstep:
	python3 checks/lockstep.py --out $(LP_BUILD)/lockstep

lp-equivalence: $(LP_BUILD)/place.odb
	RTL_FILES="$(LP_RTL)" $(call prove_equal,$(LP_BUILD)/place.v,$(LP_BUILD)/synth_stages,$(LP_BUILD)/equivalence)

lp-final-equivalence: $(LP_BUILD)/final.odb
	RTL_FILES="$(LP_RTL)" $(call prove_equal,$(LP_BUILD)/final.v,$(LP_BUILD)/synth_stages,$(LP_BUILD)/equivalence_final)

lp-early: $(LP_BUILD)/place.odb
	signoff run $(LP_SIGNOFF) --early $(LP_BUILD)/place.def --out $(LP_BUILD)/signoff_early

# The SRAMs are fixed at the floorplan, so the placed DEFs show their
# final places, and the revision's must be the base's.
lp-floorplan-check: $(LP_BUILD)/place.odb $(BUILD)/place.odb
	python3 checks/floorplan_check.py --def $(LP_BUILD)/place.def --grade-settings $(LP_SETTINGS) \
	    --base-def $(BUILD)/place.def

lp-scan-sim: $(LP_BUILD)/final.odb
	python3 checks/scan_shift.py $(LP_BUILD)/final.v $(LP_BUILD)/scan_chains.txt --out $(LP_BUILD)/scan_shift \
	    --threads $(THREADS)

lp-xprop: $(LP_BUILD)/final.odb $(LP_SRC)/copied
	python3 checks/xprop.py --rtl $(LP_SRC)/rtl --out $(LP_BUILD)/xprop
	python3 checks/xprop.py --netlist $(LP_BUILD)/final.v --out $(LP_BUILD)/xprop_netlist

lp-unreset: $(LP_SRC)/copied
	python3 checks/unreset_register.py --register op_q --source $(LP_SRC) --out $(LP_BUILD)/unreset

lp-measure: $(LP_BUILD)/final.gds
	SIGNOFF_DIR=build/signoff/talca_ve_lp REPORT=$(LP_BUILD)/signoff_damping.rpt openroad -exit -no_init -no_splash \
	    -threads $(THREADS) -log $(LP_LOGS)/signoff_damping.log checks/damping_signoff.tcl
	$(PYTHON_EXE) checks/measure.py $(LP_BUILD)/final.def $(LP_BUILD)/final.gds --floorplan-log $(LP_LOGS)/floorplan.log \
	    --timing-report $(LP_BUILD)/final_timing.rpt --damping-report $(LP_BUILD)/signoff_damping.rpt \
	    --damping-least-ns $(LP_DAMPING_NEED)

# Power by class, unit and clock gate, from a sign-off run's per-instance
# power and activity
power_breakdown = python3 checks/power_breakdown.py --instances build/signoff/$(1)/power/instances.tsv \
	--activity build/signoff/$(1)/activity/activity.tcl --netlist $(2)/final.v \
	--liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib --signoff build/signoff/$(1)/report.json --out $(3)

power-breakdown: $(BUILD)/final.odb $(LP_BUILD)/final.odb $(LR_BUILD)/final.odb $(LP2_BUILD)/final.odb \
                 $(L2E_BUILD)/final.odb checks/power_breakdown.py
	$(call power_breakdown,talca_ve,$(BUILD),runs/talca_ve_power.rpt)
	$(call power_breakdown,talca_ve_lp,$(LP_BUILD),runs/talca_ve_lp_power.rpt)
	$(call power_breakdown,talca_ve_lr,$(LR_BUILD),runs/talca_ve_lr_power.rpt)
	$(call power_breakdown,talca_ve_lp2,$(LP2_BUILD),runs/talca_ve_lp2_power.rpt)
	$(call power_breakdown,talca_ve_lp2_eco,$(L2E_BUILD),runs/talca_ve_lp2_eco_power.rpt)

# Per-instance power of each sign-off run on its placement, both on one
# scale of 0 to 80 mW per mm2
POWER_SCALE := 80
power-pictures: $(BUILD)/final.odb $(LP_BUILD)/final.odb $(LP2_BUILD)/final.odb flow/power_picture.py
	$(PYTHON_EXE) flow/power_picture.py --def $(BUILD)/final.def --instances build/signoff/talca_ve/power/instances.tsv \
	    --name "Talca-VE base" --max $(POWER_SCALE) --out $(BUILD)/power_density.png
	$(PYTHON_EXE) flow/power_picture.py --def $(LP_BUILD)/final.def --instances build/signoff/talca_ve_lp/power/instances.tsv \
	    --name "Talca-VE low-power revision" --max $(POWER_SCALE) --out $(LP_BUILD)/power_density.png
	$(PYTHON_EXE) flow/power_picture.py --def $(LP2_BUILD)/final.def \
	    --instances build/signoff/talca_ve_lp2/power/instances.tsv \
	    --name "Talca-VE second low-power revision" --max $(POWER_SCALE) --out $(LP2_BUILD)/power_density.png

lp-layout-checks: lp-final-equivalence lp-floorplan-check lp-scan-sim lp-xprop lp-unreset lp-lockstep

# ----------------------------------------------------------------------------
# Power that sign-off leaves out: glitches and the sample bus held
# ----------------------------------------------------------------------------

# The released layouts are read, never rebuilt. Each simulation takes one
# thread: make -j8 power-gaps runs eight at once. A delayed run takes about
# an hour.
GAPS_BUILD ?= build/power_gaps
GAPS_SIM   := checks/power_sim.py checks/simulator.py tb/power/talca_ve_power.sv tb/talca_ve_tb.sv \
              tools/power_sim_commands
GAPS_TIMEOUT := 10800

# $(1) layout name, $(2) routed layout folder, $(3) sign-off's power breakdown
define power_gaps_layout
$(GAPS_BUILD)/$(1)/final_typ.sdf: $(2)/final.odb flow/glitch_sdf.tcl
	@mkdir -p $$(@D)
	LAYOUT_DIR=$(2) SDF_OUT=$$@ LATENCY_OUT=$(GAPS_BUILD)/$(1)/latency.rpt openroad -exit -no_init -no_splash \
	    -threads 1 -log $(GAPS_BUILD)/$(1)/sdf.log flow/glitch_sdf.tcl

$(GAPS_BUILD)/$(1)/zero_delay/run.json: $(2)/final.odb $(GAPS_SIM)
	python3 checks/power_sim.py --netlist $(2)/final.v --out $$(@D) --threads 1

$(GAPS_BUILD)/$(1)/held_bus/run.json: $(2)/final.odb $(GAPS_SIM)
	python3 checks/power_sim.py --netlist $(2)/final.v --out $$(@D) --threads 1 --hold-bus

$(GAPS_BUILD)/$(1)/delayed/run.json: $(GAPS_BUILD)/$(1)/final_typ.sdf $(GAPS_SIM)
	python3 checks/power_sim.py --netlist $(2)/final.v --out $$(@D) --threads 1 \
	    --sdf $$< --latency $(GAPS_BUILD)/$(1)/latency.rpt --delays max --timeout $(GAPS_TIMEOUT)

$(GAPS_BUILD)/$(1)/delayed_min/run.json: $(GAPS_BUILD)/$(1)/final_typ.sdf $(GAPS_SIM)
	python3 checks/power_sim.py --netlist $(2)/final.v --out $$(@D) --threads 1 \
	    --sdf $$< --latency $(GAPS_BUILD)/$(1)/latency.rpt --delays min --timeout $(GAPS_TIMEOUT)

$(GAPS_BUILD)/$(1)/delayed_held/run.json: $(GAPS_BUILD)/$(1)/final_typ.sdf $(GAPS_SIM)
	python3 checks/power_sim.py --netlist $(2)/final.v --out $$(@D) --threads 1 --hold-bus \
	    --sdf $$< --latency $(GAPS_BUILD)/$(1)/latency.rpt --delays max --timeout $(GAPS_TIMEOUT)

$(GAPS_BUILD)/$(1)/delayed_held_min/run.json: $(GAPS_BUILD)/$(1)/final_typ.sdf $(GAPS_SIM)
	python3 checks/power_sim.py --netlist $(2)/final.v --out $$(@D) --threads 1 --hold-bus \
	    --sdf $$< --latency $(GAPS_BUILD)/$(1)/latency.rpt --delays min --timeout $(GAPS_TIMEOUT)

$(GAPS_BUILD)/$(1)/power/figures.json: $(foreach run,zero_delay held_bus delayed delayed_min,$(GAPS_BUILD)/$(1)/$(run)/run.json)
	python3 checks/glitch_power.py layout --netlist $(2)/final.v --spef $(2)/final.spef \
	    --runs $(GAPS_BUILD)/$(1) --min-delays --signoff-breakdown $(3) --out $$(@D)

$(GAPS_BUILD)/$(1)/power_held/figures.json: \
        $(foreach run,zero_delay held_bus delayed_held delayed_held_min,$(GAPS_BUILD)/$(1)/$(run)/run.json)
	python3 checks/glitch_power.py layout --held --netlist $(2)/final.v --spef $(2)/final.spef \
	    --runs $(GAPS_BUILD)/$(1) --min-delays --signoff-breakdown $(3) --out $$(@D)
endef

$(eval $(call power_gaps_layout,base,$(BUILD),runs/talca_ve_power.rpt))
$(eval $(call power_gaps_layout,lp,$(LP_BUILD),runs/talca_ve_lp_power.rpt))
$(eval $(call power_gaps_layout,lp2,$(LP2_BUILD),runs/talca_ve_lp2_power.rpt))

# Run 21's glitch and held-bus figures of the base and the low-power
# revision, then the whole block with delays and the bus held in all three
# layouts, which fails when the second low-power revision misses its goal
power-gaps: $(GAPS_BUILD)/base/power/figures.json $(GAPS_BUILD)/lp/power/figures.json \
            $(foreach layout,base lp lp2,$(GAPS_BUILD)/$(layout)/power_held/figures.json)
	python3 checks/glitch_power.py summary --base $(GAPS_BUILD)/base/power --lp $(GAPS_BUILD)/lp/power \
	    --out $(GAPS_BUILD)/summary.rpt
	python3 checks/glitch_power.py goal --base $(GAPS_BUILD)/base/power_held --lp $(GAPS_BUILD)/lp/power_held \
	    --lp2 $(GAPS_BUILD)/lp2/power_held --out $(GAPS_BUILD)/goal.rpt

# Hold cells traced to their end pins, flops and clock leaves
hold-trace: $(BUILD)/final.odb $(SP_BUILD)/final.odb $(LP_BUILD)/final.odb flow/hold_trace.tcl
	$(foreach config,$(BUILD) $(SP_BUILD) $(LP_BUILD),\
	    RESULTS_DIR=$(config) HOLD_REPORT=$(config)/hold_trace.rpt \
	    $(call layout,flow/hold_trace.tcl,$(config)/logs/hold_trace.log) &&) true

# ----------------------------------------------------------------------------
# Long-range derivative
# ----------------------------------------------------------------------------

# The derivative is the low-power revision with 1024x64 SRAMs and 9-bit gate
# indexes: rtl/lr/ replaces the files of the same names in rtl/lp/ and
# rtl/, and its SRAM wrapper replaces the 512x64's. It keeps the base's
# ports, height and pin order in a wider outline (flow/settings_lr.tcl).
LR_BUILD    := build/talca_ve_lr
LR_LOGS     := $(LR_BUILD)/logs
LR_SRC      := $(LR_BUILD)/src
LR_SIGNOFF  := signoff/talca_ve_lr.toml
LR_SETTINGS := flow/settings_lr.tcl
LR_SRAM     := RM_IHPSG13_1P_1024x64_c2_bm_bist
LR_DIE_MAX  := 5030000
LR_DIE_HEIGHT := 1054.62
LR_DAMPING_NEED := 1.7
LR_CHANGED  := $(sort $(wildcard rtl/lr/*.sv))
LR_RTL      := $(sort $(filter-out $(patsubst rtl/lr/%,rtl/%,$(LR_CHANGED)) $(patsubst rtl/lr/%,rtl/lp/%,$(LR_CHANGED)) \
                   rtl/sram_512x64.sv,$(LP_RTL)) $(LR_CHANGED))
lr_env       = RESULTS_DIR=$(LR_BUILD) NETLIST=$(LR_BUILD)/synth.v REVISION_SETTINGS=$(LR_SETTINGS) \
               BASE_RESULTS_DIR=$(BUILD) RTL_FILES="$(LR_RTL)" SRAM_MASTER=$(LR_SRAM)

$(LR_BUILD)/synth.hash: $(LR_RTL) $(CONSTRAINTS) $(SYNTHESIS_SCRIPTS) FORCE
	$(call content_hash,$(filter-out FORCE,$^),LAGS=$(LAGS) SRAM_MASTER=$(LR_SRAM))

$(LR_BUILD)/synth.v: $(LR_BUILD)/synth.hash
	@mkdir -p $(LR_LOGS)
	rm -rf $(LR_BUILD)/synth_stages
	$(lr_env) $(synthesize) 2>&1 | tee $(LR_LOGS)/synth.log

# The derivative's sources in one folder, its bench under the top bench's
# name, for the checks that read a folder
$(LR_SRC)/copied: $(LR_RTL) tb/talca_ve_lr_tb.sv
	rm -rf $(LR_SRC)
	mkdir -p $(LR_SRC)/rtl $(LR_SRC)/tb
	cp $(LR_RTL) $(LR_SRC)/rtl/
	cp tb/talca_ve_lr_tb.sv $(LR_SRC)/tb/talca_ve_tb.sv
	touch $@

# A shift-mode hold ECO follows the timing ECO, since the flow times the
# functional mode only.
LR_STAGES := $(filter-out final:finish,$(LAYOUT_STAGES)) eco_shift:eco_shift_hold final:finish

$(eval $(call layout_stages,$(LR_BUILD),$(lr_env),flow/settings.tcl $(LR_SETTINGS) $(BUILD)/pin_placement.tcl,$(LR_STAGES)))

$(LR_BUILD)/final.gds: $(LR_BUILD)/final.odb flow/gds.py
	SRAM_MASTER=$(LR_SRAM) $(PYTHON_EXE) flow/gds.py --def $(LR_BUILD)/final.def --out $@ 2>&1 | tee $(LR_LOGS)/gds.log

$(LR_BUILD)/views/talca_ve_%.lib: $(LR_BUILD)/final.odb flow/views.tcl
	$(lr_env) VIEW_CORNER=$* $(call layout,flow/views.tcl,$(LR_LOGS)/views_$*.log)

$(LR_BUILD)/place.png: $(LR_BUILD)/place.odb flow/picture.tcl
	$(lr_env) PICTURE_STAGE=place $(call draw,flow/picture.tcl,$(LR_LOGS)/picture_place.log)

$(LR_BUILD)/final.png: $(LR_BUILD)/final.odb flow/picture.tcl
	$(lr_env) PICTURE_STAGE=final $(call draw,flow/picture.tcl,$(LR_LOGS)/picture_final.log)

$(eval $(call handoff,$(LR_BUILD),lr_env,$(LR_LOGS)))

# The derivative's abstract is wider than the base's, so only its pins'
# names, edges and order are held to the base's.
$(LR_BUILD)/views/abstract.rpt: $(BUILD)/views/talca_ve_slow.lib $(LR_BUILD)/views/talca_ve_slow.lib checks/lef_compare.py
	python3 checks/lef_compare.py --base $(BUILD)/views/talca_ve.lef --other $(LR_BUILD)/views/talca_ve.lef \
	    --name $(notdir $(LR_BUILD)) --pin-order-only > $@.tmp || { cat $@.tmp; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@
	tail -1 $@

# The base's final layout without its SRAMs, the start of the
# derivative's [frozen] check, which loads the derivative's SRAM alone.
$(BUILD)/final_no_sram.def: $(BUILD)/final.odb flow/strip_macros.py
	python3 flow/strip_macros.py --def $(BUILD)/final.def --macro RM_IHPSG13_1P_512x64_c2_bm_bist --out $@

lr-synth: $(LR_BUILD)/synth.v
lr-place: $(LR_BUILD)/place.odb
lr-route: $(LR_BUILD)/final.odb

gds: $(LR_BUILD)/final.gds
views: $(LR_BUILD)-handoff
picture: $(LR_BUILD)/place.png $(LR_BUILD)/final.png

# Cases of the long-range derivative, generated by the model at 512 gates
lr-model: model/make_cases_lr.py
	python3 model/make_cases_lr.py

# Two 512-gate batches of 256 shots at 7 kHz, a test of the derivative's
# bench outside the sign-off runs
PDK_ROOT   ?= /opt/pdk
LR_PROFILE := $(LR_BUILD)/profile
LR_MODELS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$(LR_SRAM).v

$(LR_PROFILE)/bench: $(LR_RTL) tb/talca_ve_lr_tb.sv
	@mkdir -p $(LR_PROFILE)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
	    --x-initial unique --x-assign unique --top-module talca_ve_tb --Mdir $(LR_PROFILE)/obj -o ../bench \
	    -j $(THREADS) -MAKEFLAGS OPT_FAST=-O2 $(LR_MODELS) $(LR_RTL) tb/talca_ve_lr_tb.sv > $(LR_PROFILE)/build.log 2>&1

# A host that takes one result in 8,400 cycles keeps every batch; one that
# takes one in 8,700 loses the second batch to OVERRUN, as it must. The last
# run lowers the fit's goal to 3,875 cycles, one below the longest fit, and
# must fail on that check alone.
lr-profile: $(LR_PROFILE)/bench tests/cases/lr/profile_7khz.stim tests/cases/lr/profile_7khz.exp
	$(LR_PROFILE)/bench +test=profile +seed=13 +period_ns=8.47 2>&1 | tee $(LR_PROFILE)/profile.log
	grep -q "^BENCH PASS" $(LR_PROFILE)/profile.log
	$(LR_PROFILE)/bench +test=profile +seed=13 +period_ns=8.47 +host_interval=8400 2>&1 \
	    | tee $(LR_PROFILE)/profile_host_8400.log
	grep -q "^BENCH PASS" $(LR_PROFILE)/profile_host_8400.log
	$(LR_PROFILE)/bench +test=profile +seed=13 +period_ns=8.47 +host_interval=8700 +expect_overrun=1 2>&1 \
	    | tee $(LR_PROFILE)/profile_host_8700.log
	grep -q "^BENCH PASS" $(LR_PROFILE)/profile_host_8700.log
	! $(LR_PROFILE)/bench +test=profile +seed=13 +period_ns=8.47 +fit_goal=3875 > $(LR_PROFILE)/profile_goal_3875.log 2>&1
	! grep -q "BENCH PASS" $(LR_PROFILE)/profile_goal_3875.log
	grep "Error: .*profile: the longest gate fit takes 3876 cycles, above 3875$$" $(LR_PROFILE)/profile_goal_3875.log
	test $$(grep -c "Assertion failed" $(LR_PROFILE)/profile_goal_3875.log) -eq 1

lr-design:
	python3 checks/design_compare.py --base design_lp.json --other design_lr.json --folder rtl/lr \
	    --renamed rtl/sram_512x64.sv=rtl/lr/sram_1024x64.sv --macro RM_IHPSG13_1P_512x64_c2_bm_bist=$(LR_SRAM) --own-bench
	signoff run $(LR_SIGNOFF) --only lock,design --out $(LR_BUILD)/signoff_design

lr-bench:
	signoff run $(LR_SIGNOFF) --only lock,design,bench,coverage,mutants --out $(LR_BUILD)/signoff_bench

# Low-power and long-range RTL side by side under the top testbench. The
# derivative takes GATES bit 8, so the batch_max case's write of
# 0xFFFF_FF00 sets 257 gates there and one in the low-power revision, and
# that case is left out.
lr-lockstep:
	python3 checks/lockstep.py --pair lr --without-case batch_max --out $(LR_BUILD)/lockstep

# Stands in for the mutant check's undecided proof of mutant 23, the fit
# count's clock-gate enable with batch_end stuck at 1.
lr-mutant-proof: rtl/lr/sample_frontend.sv rtl/clock_gate.sv tb/formal/frontend_miter.sv \
                 tb/formal/frontend_mutant.sby tb/formal/mutant_proof.py
	python3 tb/formal/mutant_proof.py --out $(LR_BUILD)/formal

lr-equivalence: $(LR_BUILD)/place.odb
	RTL_FILES="$(LR_RTL)" SRAM_MASTER=$(LR_SRAM) \
	    $(call prove_equal,$(LR_BUILD)/place.v,$(LR_BUILD)/synth_stages,$(LR_BUILD)/equivalence)

lr-final-equivalence: $(LR_BUILD)/final.odb
	RTL_FILES="$(LR_RTL)" SRAM_MASTER=$(LR_SRAM) \
	    $(call prove_equal,$(LR_BUILD)/final.v,$(LR_BUILD)/synth_stages,$(LR_BUILD)/equivalence_final)

lr-early: $(LR_BUILD)/place.odb
	signoff run $(LR_SIGNOFF) --early $(LR_BUILD)/place.def --out $(LR_BUILD)/signoff_early

lr-floorplan-check: $(LR_BUILD)/place.odb $(BUILD)/place.odb
	python3 checks/floorplan_check.py --def $(LR_BUILD)/place.def --grade-settings $(LR_SETTINGS) \
	    --base-outline $(BUILD)/place.def --max-die-area $(LR_DIE_MAX)

lr-scan-sim: $(LR_BUILD)/final.odb
	python3 checks/scan_shift.py $(LR_BUILD)/final.v $(LR_BUILD)/scan_chains.txt --out $(LR_BUILD)/scan_shift \
	    --threads $(THREADS)

lr-xprop: $(LR_BUILD)/final.odb $(LR_SRC)/copied
	python3 checks/xprop.py --rtl $(LR_SRC)/rtl --out $(LR_BUILD)/xprop
	python3 checks/xprop.py --netlist $(LR_BUILD)/final.v --out $(LR_BUILD)/xprop_netlist

lr-unreset: $(LR_SRC)/copied
	python3 checks/unreset_register.py --register op_q --source $(LR_SRC) --out $(LR_BUILD)/unreset

lr-measure: $(LR_BUILD)/final.gds
	SIGNOFF_DIR=build/signoff/talca_ve_lr SRAM_MASTER=$(LR_SRAM) REPORT=$(LR_BUILD)/signoff_damping.rpt \
	    openroad -exit -no_init -no_splash -threads $(THREADS) -log $(LR_LOGS)/signoff_damping.log checks/damping_signoff.tcl
	SRAM_MASTER=$(LR_SRAM) $(PYTHON_EXE) checks/measure.py $(LR_BUILD)/final.def $(LR_BUILD)/final.gds \
	    --floorplan-log $(LR_LOGS)/floorplan.log --timing-report $(LR_BUILD)/final_timing.rpt \
	    --damping-report $(LR_BUILD)/signoff_damping.rpt --damping-least-ns $(LR_DAMPING_NEED) \
	    --die-height-um $(LR_DIE_HEIGHT)

lr-layout-checks: lr-final-equivalence lr-floorplan-check lr-scan-sim lr-xprop lr-unreset lr-lockstep lr-mutant-proof

# ----------------------------------------------------------------------------
# Second low-power revision
# ----------------------------------------------------------------------------

# The second low-power revision is the low-power revision with the files of
# rtl/lp2/, which replace those of the same names in rtl/lp/ and rtl/, laid
# out in the base's outline and pins with flow/settings_lp2.tcl.
LP2_BUILD    := build/talca_ve_lp2
LP2_LOGS     := $(LP2_BUILD)/logs
LP2_SRC      := $(LP2_BUILD)/src
LP2_SIGNOFF  := signoff/talca_ve_lp2.toml
LP2_SETTINGS := flow/settings_lp2.tcl
LP2_DAMPING_NEED := 1.7
LP2_CHANGED  := $(sort $(wildcard rtl/lp2/*.sv))
LP2_RTL      := $(sort $(filter-out $(patsubst rtl/lp2/%,rtl/%,$(LP2_CHANGED)) $(patsubst rtl/lp2/%,rtl/lp/%,$(LP2_CHANGED)),\
                    $(LP_RTL)) $(LP2_CHANGED))
# Synthesis prices power, with glitches, at a weight of 1% of power for 1%
# of area.
LP2_POWER_WEIGHT := 1
lp2_env       = RESULTS_DIR=$(LP2_BUILD) NETLIST=$(LP2_BUILD)/synth.v REVISION_SETTINGS=$(LP2_SETTINGS) \
                BASE_RESULTS_DIR=$(BUILD) RTL_FILES="$(LP2_RTL)" SYNTH_POWER_WEIGHT=$(LP2_POWER_WEIGHT)

$(LP2_BUILD)/synth.hash: $(LP2_RTL) $(CONSTRAINTS) $(SYNTHESIS_SCRIPTS) FORCE
	$(call content_hash,$(filter-out FORCE,$^),LAGS=$(LAGS) SYNTH_POWER_WEIGHT=$(LP2_POWER_WEIGHT))

$(LP2_BUILD)/synth.v: $(LP2_BUILD)/synth.hash
	@mkdir -p $(LP2_LOGS)
	rm -rf $(LP2_BUILD)/synth_stages
	$(lp2_env) $(synthesize) 2>&1 | tee $(LP2_LOGS)/synth.log

$(LP2_SRC)/copied: $(LP2_RTL) tb/talca_ve_tb.sv
	rm -rf $(LP2_SRC)
	mkdir -p $(LP2_SRC)/rtl $(LP2_SRC)/tb
	cp $(LP2_RTL) $(LP2_SRC)/rtl/
	cp tb/talca_ve_tb.sv $(LP2_SRC)/tb/
	touch $@

# Shift hold is repaired with functional timing before detailed routing,
# and checked again after the timing ECO.
LP2_STAGES := $(patsubst global_route:global_route,global_route:global_route hold_both:hold_both_modes,\
                  $(filter-out final:finish,$(LAYOUT_STAGES))) eco_shift:eco_shift_hold final:finish

$(eval $(call layout_stages,$(LP2_BUILD),$(lp2_env),flow/settings.tcl $(LP2_SETTINGS) $(BUILD)/pin_placement.tcl,$(LP2_STAGES)))

$(LP2_BUILD)/final.gds: $(LP2_BUILD)/final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(LP2_BUILD)/final.def --out $@ 2>&1 | tee $(LP2_LOGS)/gds.log

$(LP2_BUILD)/views/talca_ve_%.lib: $(LP2_BUILD)/final.odb flow/views.tcl
	$(lp2_env) VIEW_CORNER=$* $(call layout,flow/views.tcl,$(LP2_LOGS)/views_$*.log)

$(LP2_BUILD)/place.png: $(LP2_BUILD)/place.odb flow/picture.tcl
	$(lp2_env) PICTURE_STAGE=place $(call draw,flow/picture.tcl,$(LP2_LOGS)/picture_place.log)

$(LP2_BUILD)/final.png: $(LP2_BUILD)/final.odb flow/picture.tcl
	$(lp2_env) PICTURE_STAGE=final $(call draw,flow/picture.tcl,$(LP2_LOGS)/picture_final.log)

$(eval $(call handoff,$(LP2_BUILD),lp2_env,$(LP2_LOGS)))

$(LP2_BUILD)/views/abstract.rpt: $(BUILD)/views/talca_ve_slow.lib $(LP2_BUILD)/views/talca_ve_slow.lib checks/lef_compare.py
	python3 checks/lef_compare.py --base $(BUILD)/views/talca_ve.lef --other $(LP2_BUILD)/views/talca_ve.lef \
	    --name $(notdir $(LP2_BUILD)) > $@.tmp || { cat $@.tmp; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@
	tail -1 $@

lp2-synth: $(LP2_BUILD)/synth.v
lp2-place: $(LP2_BUILD)/place.odb
lp2-route: $(LP2_BUILD)/final.odb

gds: $(LP2_BUILD)/final.gds
views: $(LP2_BUILD)-handoff
picture: $(LP2_BUILD)/place.png $(LP2_BUILD)/final.png

lp2-design-compare:
	python3 checks/design_compare.py --base design_lp.json --other design_lp2.json --folder rtl/lp2

lp2-design: lp2-design-compare
	signoff run $(LP2_SIGNOFF) --only lock,design --out $(LP2_BUILD)/signoff_design

lp2-bench:
	signoff run $(LP2_SIGNOFF) --only lock,design,bench,coverage,mutants --out $(LP2_BUILD)/signoff_bench

lp2-lockstep:
	python3 checks/lockstep.py --pair lp2 --out $(LP2_BUILD)/lockstep

lp2-equivalence: $(LP2_BUILD)/place.odb
	RTL_FILES="$(LP2_RTL)" $(call prove_equal,$(LP2_BUILD)/place.v,$(LP2_BUILD)/synth_stages,$(LP2_BUILD)/equivalence)

lp2-final-equivalence: $(LP2_BUILD)/final.odb
	RTL_FILES="$(LP2_RTL)" $(call prove_equal,$(LP2_BUILD)/final.v,$(LP2_BUILD)/synth_stages,$(LP2_BUILD)/equivalence_final)

lp2-early: $(LP2_BUILD)/place.odb
	signoff run $(LP2_SIGNOFF) --early $(LP2_BUILD)/place.def --out $(LP2_BUILD)/signoff_early

lp2-floorplan-check: $(LP2_BUILD)/place.odb $(BUILD)/place.odb
	python3 checks/floorplan_check.py --def $(LP2_BUILD)/place.def --grade-settings $(LP2_SETTINGS) \
	    --base-def $(BUILD)/place.def

lp2-scan-sim: $(LP2_BUILD)/final.odb
	python3 checks/scan_shift.py $(LP2_BUILD)/final.v $(LP2_BUILD)/scan_chains.txt --out $(LP2_BUILD)/scan_shift \
	    --threads $(THREADS)

lp2-xprop: $(LP2_BUILD)/final.odb $(LP2_SRC)/copied
	python3 checks/xprop.py --rtl $(LP2_SRC)/rtl --out $(LP2_BUILD)/xprop
	python3 checks/xprop.py --netlist $(LP2_BUILD)/final.v --out $(LP2_BUILD)/xprop_netlist

lp2-unreset: $(LP2_SRC)/copied
	python3 checks/unreset_register.py --register op_q --source $(LP2_SRC) --out $(LP2_BUILD)/unreset

lp2-measure: $(LP2_BUILD)/final.gds
	SIGNOFF_DIR=build/signoff/talca_ve_lp2 REPORT=$(LP2_BUILD)/signoff_damping.rpt openroad -exit -no_init -no_splash \
	    -threads $(THREADS) -log $(LP2_LOGS)/signoff_damping.log checks/damping_signoff.tcl
	$(PYTHON_EXE) checks/measure.py $(LP2_BUILD)/final.def $(LP2_BUILD)/final.gds --floorplan-log $(LP2_LOGS)/floorplan.log \
	    --timing-report $(LP2_BUILD)/final_timing.rpt --damping-report $(LP2_BUILD)/signoff_damping.rpt \
	    --damping-least-ns $(LP2_DAMPING_NEED)

lp2-layout-checks: lp2-final-equivalence lp2-floorplan-check lp2-scan-sim lp2-xprop lp2-unreset lp2-lockstep

# ----------------------------------------------------------------------------
# ECO of the second low-power revision
# ----------------------------------------------------------------------------

# The improvement rule on the second low-power revision: the ECO revision's
# RTL patch, applied without fuzz to a flat copy of the revision's sources,
# with the ECO revision's patched testbench, model and cases. The change is
# made on the revision's routed database, as the ECO revision's on the
# base's.
L2E_BUILD   := build/talca_ve_lp2_eco
L2E_LOGS    := $(L2E_BUILD)/logs
L2E_SRC     := $(L2E_BUILD)/src
L2E_SIGNOFF := signoff/talca_ve_lp2_eco.toml
L2E_PATCH   := eco/rtl.patch
L2E_RTL     := $(sort $(addprefix $(L2E_SRC)/rtl/,$(notdir $(LP2_RTL))))
l2e_env      = RESULTS_DIR=$(L2E_BUILD) NETLIST=$(L2E_BUILD)/synth.v REVISION_SETTINGS=$(LP2_SETTINGS) \
               BASE_RESULTS_DIR=$(LP2_BUILD) ECO_START=eco_shift ECO_NETLIST=$(L2E_BUILD)/eco_target.v ECO_FROZEN=1 \
               ECO_SIZE_LOOP=$(L2E_SIZE_LOOP) RTL_FILES="$(L2E_RTL)" SYNTH_POWER_WEIGHT=$(LP2_POWER_WEIGHT)

lp2-eco-src: $(L2E_SRC)/patched

# The lockstep tests call make for both patched source folders, which must
# already stand, since other jobs read them.
checks ci-checks: $(ECO_SRC)/patched $(L2E_SRC)/patched

$(L2E_SRC)/patched: $(LP2_RTL) $(L2E_PATCH) $(ECO_SRC)/patched
	rm -rf $(L2E_SRC)
	mkdir -p $(L2E_SRC)/rtl $(L2E_SRC)/tb
	cp $(LP2_RTL) $(L2E_SRC)/rtl/
	patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $(L2E_SRC) < $(L2E_PATCH)
	cp $(ECO_SRC)/tb/talca_ve_tb.sv $(L2E_SRC)/tb/
	touch $@

$(L2E_BUILD)/synth.hash: $(L2E_SRC)/patched $(CONSTRAINTS) $(SYNTHESIS_SCRIPTS) FORCE
	$(call content_hash,$(L2E_RTL) $(CONSTRAINTS) $(SYNTHESIS_SCRIPTS),LAGS=$(LAGS) SYNTH_POWER_WEIGHT=$(LP2_POWER_WEIGHT))

$(L2E_BUILD)/synth.v: $(L2E_BUILD)/synth.hash
	@mkdir -p $(L2E_LOGS)
	rm -rf $(L2E_BUILD)/synth_stages
	$(l2e_env) $(synthesize) 2>&1 | tee $(L2E_LOGS)/synth.log

# The target netlist takes the revision's scan flops and chain order, with
# the new flop behind ctrl_q in its chain.
$(L2E_BUILD)/eco_target.v: $(L2E_BUILD)/synth.v $(LP2_BUILD)/final.odb flow/eco_netlist.py flow/settings.tcl
	python3 flow/eco_netlist.py --netlist $(L2E_BUILD)/synth.v --base $(LP2_BUILD)/final.v \
	    --chains $(LP2_BUILD)/scan_chains.txt --settings flow/settings.tcl \
	    --after 'u_csr.ctrl_q$$_DFFE_PP0P_' --out $@ --chains-out $(L2E_BUILD)/scan_chains.txt

# The change starts from the revision's last routed checkpoint before its
# finish. Scan shift hold is timed again after it, as in the revision.
# The change stage also sizes up its own cells on the damping loop, which
# the ECO revision's stage leaves at the sizes that synthesis gave.
L2E_SIZE_LOOP := 1

$(L2E_BUILD)/eco.hash: $(L2E_BUILD)/eco_target.v $(LP2_BUILD)/eco_shift.odb flow/eco_function.tcl \
        flow/eco_size_loop.tcl flow/settings.tcl $(LP2_SETTINGS) $(CONSTRAINTS) $(LAYOUT_SCRIPTS) $(LAYOUT_HOOKS) FORCE
	$(call content_hash,$(filter-out FORCE,$^),ECO_SIZE_LOOP=$(L2E_SIZE_LOOP))

$(L2E_BUILD)/eco.odb: $(L2E_BUILD)/eco.hash
	@mkdir -p $(L2E_LOGS)
	$(l2e_env) $(call layout,flow/eco_function.tcl,$(L2E_LOGS)/eco.log)

$(L2E_BUILD)/eco_shift.hash: $(L2E_BUILD)/eco.odb flow/eco_shift_hold.tcl flow/settings.tcl $(LP2_SETTINGS) \
        $(CONSTRAINTS) $(LAYOUT_SCRIPTS) FORCE
	$(call content_hash,$(filter-out FORCE,$^),)

$(L2E_BUILD)/eco_shift.odb: $(L2E_BUILD)/eco_shift.hash
	$(l2e_env) $(call layout,flow/eco_shift_hold.tcl,$(L2E_LOGS)/eco_shift.log)

$(L2E_BUILD)/final.hash: $(L2E_BUILD)/eco_shift.odb flow/finish.tcl flow/settings.tcl $(LP2_SETTINGS) \
        $(CONSTRAINTS) $(LAYOUT_SCRIPTS) FORCE
	$(call content_hash,$(filter-out FORCE,$^),)

$(L2E_BUILD)/final.odb: $(L2E_BUILD)/final.hash
	$(l2e_env) $(call layout,flow/finish.tcl,$(L2E_LOGS)/final.log)

$(L2E_BUILD)/final.gds: $(L2E_BUILD)/final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(L2E_BUILD)/final.def --out $@ 2>&1 | tee $(L2E_LOGS)/gds.log

$(L2E_BUILD)/views/talca_ve_%.lib: $(L2E_BUILD)/final.odb flow/views.tcl
	$(l2e_env) VIEW_CORNER=$* $(call layout,flow/views.tcl,$(L2E_LOGS)/views_$*.log)

$(L2E_BUILD)/final.png: $(L2E_BUILD)/final.odb flow/picture.tcl
	$(l2e_env) PICTURE_STAGE=final $(call draw,flow/picture.tcl,$(L2E_LOGS)/picture_final.log)

# The damping region with the cells that the change added, moved or resized
$(L2E_BUILD)/eco_cells.png: $(L2E_BUILD)/final.odb flow/eco_picture.py checks/eco_cells.py
	python3 checks/eco_cells.py $(LP2_BUILD)/final.def $(L2E_BUILD)/final.def --limit 300 --list $(L2E_BUILD)/eco_cells.txt
	$(PYTHON_EXE) flow/eco_picture.py --def $(L2E_BUILD)/final.def --changes $(L2E_BUILD)/eco_cells.txt \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --out $@

# The whole die, each changed cell drawn at least 12 um wide
$(L2E_BUILD)/eco_cells_die.png: $(L2E_BUILD)/eco_cells.png
	$(PYTHON_EXE) flow/eco_picture.py --def $(L2E_BUILD)/final.def --changes $(L2E_BUILD)/eco_cells.txt \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --region die --margin 0 --mark 12 --width 1600 --out $@

$(eval $(call handoff,$(L2E_BUILD),l2e_env,$(L2E_LOGS)))

# The ECO keeps the revision's abstract, which is the base's but for
# antenna figures.
$(L2E_BUILD)/views/abstract.rpt: $(LP2_BUILD)/views/talca_ve_slow.lib $(L2E_BUILD)/views/talca_ve_slow.lib \
        checks/lef_compare.py
	python3 checks/lef_compare.py --base $(LP2_BUILD)/views/talca_ve.lef --other $(L2E_BUILD)/views/talca_ve.lef \
	    --name $(notdir $(L2E_BUILD)) > $@.tmp || { cat $@.tmp; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@
	tail -1 $@

# Power that sign-off leaves out, beside the revision's, reported with no
# goal. The power bench is the base's, which writes CTRL = 1, so the rule
# is off in these runs, and they are priced against sign-off's power of
# the same layout under the revision's bench. The ECO's own sign-off runs
# the ECO bench, with the rule on.
L2E_RULE_OFF := $(L2E_BUILD)/signoff_rule_off

$(L2E_RULE_OFF)/report.json: $(L2E_BUILD)/final.gds signoff/talca_ve_lp2_eco_rule_off.toml design_lp2_eco_rule_off.json
	signoff run signoff/talca_ve_lp2_eco_rule_off.toml --only power --out $(L2E_RULE_OFF)

runs/talca_ve_lp2_eco_rule_off_power.rpt: $(L2E_RULE_OFF)/report.json checks/power_breakdown.py
	python3 checks/power_breakdown.py --instances $(L2E_RULE_OFF)/power/instances.tsv \
	    --activity $(L2E_RULE_OFF)/activity/activity.tcl --netlist $(L2E_BUILD)/final.v \
	    --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib --signoff $< --out $@

$(eval $(call power_gaps_layout,lp2_eco,$(L2E_BUILD),runs/talca_ve_lp2_eco_rule_off_power.rpt))

power-gaps-lp2-eco: $(foreach layout,base lp2 lp2_eco,$(GAPS_BUILD)/$(layout)/power_held/figures.json)
	python3 checks/glitch_power.py compare --base $(GAPS_BUILD)/base/power_held \
	    --layout lp2=$(GAPS_BUILD)/lp2/power_held --layout lp2_eco=$(GAPS_BUILD)/lp2_eco/power_held \
	    --out $(GAPS_BUILD)/lp2_eco_compare.rpt

lp2-eco-synth: $(L2E_BUILD)/synth.v
lp2-eco-route: $(L2E_BUILD)/final.odb

gds: $(L2E_BUILD)/final.gds
views: $(L2E_BUILD)-handoff
picture: $(L2E_BUILD)/final.png $(L2E_BUILD)/eco_cells.png $(L2E_BUILD)/eco_cells_die.png

lp2-eco-design: $(L2E_SRC)/patched
	signoff run $(L2E_SIGNOFF) --only lock,design --out $(L2E_BUILD)/signoff_design

lp2-eco-bench: $(L2E_SRC)/patched
	signoff run $(L2E_SIGNOFF) --only lock,design,bench,coverage,mutants --out $(L2E_BUILD)/signoff_bench

# Cases of this revision alone, from the ECO revision's model
lp2-eco-model: $(ECO_SRC)/patched
	python3 tests/cases/lp2_eco/make_cases_lp2_eco.py

# Beside the ECO revision's RTL, under the ECO revision's bench and runs
lp2-eco-lockstep: $(ECO_SRC)/patched $(L2E_SRC)/patched
	python3 checks/lockstep.py --pair lp2_eco --out $(L2E_BUILD)/lockstep

# With the rule off, beside the revision's RTL under the revision's bench
lp2-eco-rule-off-lockstep: $(L2E_SRC)/patched
	python3 checks/lockstep.py --pair lp2_rule_off --out $(L2E_BUILD)/lockstep_rule_off

# The fit engine's unit bench, patched to drive IMPROVE, on the RTL of both
# ECO revisions with the rule off and on, four fits each
ECO_FIT_BUILD := build
ECO_FIT_RUN   := FITS=5,1,12 RESET_CHECKS=1

eco-fit-engine: $(ECO_SRC)/patched $(L2E_SRC)/patched
	for improve in 0 1; do \
	    $(MAKE) -f $(ECO_SRC)/tb/unit/fit_unit.mk fit-engine $(ECO_FIT_RUN) IMPROVE=$$improve \
	        UNIT_BUILD=$(abspath $(ECO_FIT_BUILD))/talca_ve_eco/fit_engine_$$improve; \
	    $(MAKE) -f $(ECO_SRC)/tb/unit/fit_unit.mk fit-engine $(ECO_FIT_RUN) IMPROVE=$$improve \
	        RTL=$(abspath $(L2E_SRC))/rtl UNIT_BUILD=$(abspath $(ECO_FIT_BUILD))/talca_ve_lp2_eco/fit_engine_$$improve; \
	done

# The routed netlist holds cells of both syntheses, so both give hints.
lp2-eco-equivalence: $(L2E_BUILD)/final.odb
	RTL_FILES="$(L2E_RTL)" $(call prove_equal,$(L2E_BUILD)/final.v,$(L2E_BUILD)/synth_stages $(LP2_BUILD)/synth_stages,$(L2E_BUILD)/equivalence)

# Added, moved and resized cells against the revision's layout, at most 300
lp2-eco-cells: $(L2E_BUILD)/final.odb
	python3 checks/eco_cells.py $(LP2_BUILD)/final.def $(L2E_BUILD)/final.def --limit 300 --list $(L2E_BUILD)/eco_cells.txt

lp2-eco-scan-sim: $(L2E_BUILD)/final.odb
	python3 checks/scan_shift.py $(L2E_BUILD)/final.v $(L2E_BUILD)/scan_chains.txt --out $(L2E_BUILD)/scan_shift \
	    --threads $(THREADS)

lp2-eco-xprop: $(L2E_BUILD)/final.odb $(L2E_SRC)/patched
	python3 checks/xprop.py --rtl $(L2E_SRC)/rtl --out $(L2E_BUILD)/xprop
	python3 checks/xprop.py --rtl $(L2E_SRC)/rtl --netlist $(L2E_BUILD)/final.v --out $(L2E_BUILD)/xprop_netlist

lp2-eco-unreset: $(L2E_SRC)/patched
	python3 checks/unreset_register.py --register op_q --source $(L2E_SRC) --out $(L2E_BUILD)/unreset

lp2-eco-measure: $(L2E_BUILD)/final.gds
	SIGNOFF_DIR=build/signoff/talca_ve_lp2_eco REPORT=$(L2E_BUILD)/signoff_damping.rpt openroad -exit -no_init -no_splash \
	    -threads $(THREADS) -log $(L2E_LOGS)/signoff_damping.log checks/damping_signoff.tcl
	$(PYTHON_EXE) checks/measure.py $(L2E_BUILD)/final.def $(L2E_BUILD)/final.gds --floorplan-log $(LP2_LOGS)/floorplan.log \
	    --timing-report $(L2E_BUILD)/final_timing.rpt --damping-report $(L2E_BUILD)/signoff_damping.rpt \
	    --damping-least-ns 0.0

lp2-eco-leaf-join: $(L2E_BUILD)/final.odb checks/eco_leaf.py
	python3 checks/eco_leaf.py join --def $(L2E_BUILD)/final.def --register '$(CTRL_FLOP)' --flop '$(IMPROVE_FLOP)'

lp2-eco-layout-checks: lp2-eco-equivalence lp2-eco-cells lp2-eco-scan-sim lp2-eco-xprop lp2-eco-unreset lp2-eco-lockstep \
        lp2-eco-rule-off-lockstep lp2-eco-leaf-join

# The accept decision's ends beside the damping loop, the compare into
# u_convert.less1_q and the damping unit's clock gates, on the revision's
# and the ECO's sign-off parasitics
lp2-eco-decision-ends:
	SIGNOFF_DIR=build/signoff/talca_ve_lp2 REPORT=$(LP2_BUILD)/signoff_decision_ends.rpt openroad -exit -no_init -no_splash \
	    -threads $(THREADS) -log $(LP2_LOGS)/signoff_decision_ends.log checks/decision_ends.tcl
	SIGNOFF_DIR=build/signoff/talca_ve_lp2_eco REPORT=$(L2E_BUILD)/signoff_decision_ends.rpt openroad -exit -no_init -no_splash \
	    -threads $(THREADS) -log $(L2E_LOGS)/signoff_decision_ends.log checks/decision_ends.tcl

# ----------------------------------------------------------------------------
# Area-recovered base
# ----------------------------------------------------------------------------

# The base's netlist on a narrower die at the base's height, with the base's
# pins in the base's order, laid out with flow/settings_ar.tcl and the
# stages of the second low-power revision.
AR_BUILD    := build/talca_ve_ar
AR_LOGS     := $(AR_BUILD)/logs
AR_SIGNOFF  := signoff/talca_ve_ar.toml
AR_SETTINGS := flow/settings_ar.tcl
AR_DIE_MAX  := 2793400
AR_DIE_HEIGHT := 1054.62
AR_DAMPING_NEED := 1.7
ar_env       = RESULTS_DIR=$(AR_BUILD) NETLIST=$(AR_BUILD)/synth.v REVISION_SETTINGS=$(AR_SETTINGS) \
               BASE_RESULTS_DIR=$(BUILD)

# The base's RTL and synthesis give the base's netlist, so it is copied.
$(AR_BUILD)/synth.v: $(NETLIST)
	@mkdir -p $(@D)
	cp $< $@

$(eval $(call layout_stages,$(AR_BUILD),$(ar_env),flow/settings.tcl $(AR_SETTINGS) $(BUILD)/pin_placement.tcl,$(LP2_STAGES)))

$(AR_BUILD)/final.gds: $(AR_BUILD)/final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(AR_BUILD)/final.def --out $@ 2>&1 | tee $(AR_LOGS)/gds.log

$(AR_BUILD)/views/talca_ve_%.lib: $(AR_BUILD)/final.odb flow/views.tcl
	$(ar_env) VIEW_CORNER=$* $(call layout,flow/views.tcl,$(AR_LOGS)/views_$*.log)

$(AR_BUILD)/place.png: $(AR_BUILD)/place.odb flow/picture.tcl
	$(ar_env) PICTURE_STAGE=place $(call draw,flow/picture.tcl,$(AR_LOGS)/picture_place.log)

$(AR_BUILD)/final.png: $(AR_BUILD)/final.odb flow/picture.tcl
	$(ar_env) PICTURE_STAGE=final $(call draw,flow/picture.tcl,$(AR_LOGS)/picture_final.log)

$(AR_BUILD)/congestion.png: $(AR_BUILD)/global_route.odb flow/congestion_picture.py
	$(PYTHON_EXE) flow/congestion_picture.py --def $(AR_BUILD)/place.def \
	    --report $(AR_BUILD)/global_route_congestion.rpt --name "Talca-VE area-recovered base" --out $@

$(eval $(call handoff,$(AR_BUILD),ar_env,$(AR_LOGS)))

# The abstract is narrower than the base's, so only its pins' names,
# edges and order are held to the base's.
$(AR_BUILD)/views/abstract.rpt: $(BUILD)/views/talca_ve_slow.lib $(AR_BUILD)/views/talca_ve_slow.lib checks/lef_compare.py
	python3 checks/lef_compare.py --base $(BUILD)/views/talca_ve.lef --other $(AR_BUILD)/views/talca_ve.lef \
	    --name $(notdir $(AR_BUILD)) --pin-order-only > $@.tmp || { cat $@.tmp; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@
	tail -1 $@

ar-place: $(AR_BUILD)/place.odb
ar-global-route: $(AR_BUILD)/global_route.odb $(AR_BUILD)/congestion.png
ar-route: $(AR_BUILD)/final.odb

# The base's design file, bench and sign-off limits with the new outline
ar-design:
	signoff run $(AR_SIGNOFF) --only lock,design --out $(AR_BUILD)/signoff_design

ar-equivalence: $(AR_BUILD)/place.odb
	$(call prove_equal,$(AR_BUILD)/place.v,$(BUILD)/synth_stages,$(AR_BUILD)/equivalence)

ar-final-equivalence: $(AR_BUILD)/final.odb
	$(call prove_equal,$(AR_BUILD)/final.v,$(BUILD)/synth_stages,$(AR_BUILD)/equivalence_final)

ar-early: $(AR_BUILD)/place.odb
	signoff run $(AR_SIGNOFF) --early $(AR_BUILD)/place.def --out $(AR_BUILD)/signoff_early

# The floorplan holds 63.4% of cells and SRAMs; scan twins add about two
# points and placement repair up to six more.
ar-floorplan-check: $(AR_BUILD)/place.odb $(BUILD)/place.odb
	python3 checks/floorplan_check.py --def $(AR_BUILD)/place.def --grade-settings $(AR_SETTINGS) \
	    --base-outline $(BUILD)/place.def --max-die-area $(AR_DIE_MAX) --utilization-band 63 71

ar-scan-sim: $(AR_BUILD)/final.odb
	python3 checks/scan_shift.py $(AR_BUILD)/final.v $(AR_BUILD)/scan_chains.txt --out $(AR_BUILD)/scan_shift \
	    --threads $(THREADS)

ar-xprop: $(AR_BUILD)/final.odb
	python3 checks/xprop.py --netlist $(AR_BUILD)/final.v --out $(AR_BUILD)/xprop_netlist

ar-unreset:
	python3 checks/unreset_register.py --register op_q --out $(AR_BUILD)/unreset

ar-cells: $(AR_BUILD)/final.odb flow/cell_counts.py
	python3 flow/cell_counts.py $(AR_BUILD)/final.v > $(AR_BUILD)/cell_counts.rpt
	cat $(AR_BUILD)/cell_counts.rpt

# Cell area by kind and row density by region, beside the base's
ar-areas: $(AR_BUILD)/final.odb $(BUILD)/final.odb $(AR_BUILD)/synth.v checks/area_report.py
	python3 checks/area_report.py $(BUILD)/final.def $(AR_BUILD)/final.def --netlist $(AR_BUILD)/synth.v \
	    > $(AR_BUILD)/areas.rpt.tmp || { cat $(AR_BUILD)/areas.rpt.tmp; rm -f $(AR_BUILD)/areas.rpt.tmp; exit 1; }
	mv $(AR_BUILD)/areas.rpt.tmp $(AR_BUILD)/areas.rpt
	sed -n '/side by side, um2/,$$p' $(AR_BUILD)/areas.rpt

# Routed wire by net class, layer and region, beside the base's
ar-wire-classes: $(AR_BUILD)/wire_classes.rpt

$(AR_BUILD)/wire_classes.rpt: $(BUILD)/final.odb $(AR_BUILD)/final.odb checks/wire_classes.py
	python3 checks/wire_classes.py $(BUILD)/final.def $(AR_BUILD)/final.def \
	    > $@.tmp || { cat $@.tmp; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@
	cat $@

ar-measure: $(AR_BUILD)/final.gds
	SIGNOFF_DIR=build/signoff/talca_ve_ar REPORT=$(AR_BUILD)/signoff_damping.rpt openroad -exit -no_init -no_splash \
	    -threads $(THREADS) -log $(AR_LOGS)/signoff_damping.log checks/damping_signoff.tcl
	$(PYTHON_EXE) checks/measure.py $(AR_BUILD)/final.def $(AR_BUILD)/final.gds --floorplan-log $(AR_LOGS)/floorplan.log \
	    --timing-report $(AR_BUILD)/final_timing.rpt --damping-report $(AR_BUILD)/signoff_damping.rpt \
	    --damping-least-ns $(AR_DAMPING_NEED) --die-height-um $(AR_DIE_HEIGHT) --start-utilization-pct 63.4

ar-layout-checks: ar-final-equivalence ar-floorplan-check ar-scan-sim ar-xprop ar-unreset ar-cells

gds: $(AR_BUILD)/final.gds
views: $(AR_BUILD)-handoff
picture: $(AR_BUILD)/place.png $(AR_BUILD)/final.png $(AR_BUILD)/congestion.png

# Floorplan trials, judged at placement and global route. Each trial's
# settings file sources the revision's and replaces the lane sizes or adds
# a placement region.
AR_TRIALS       := a b c d
AR_TRIAL_STAGES := $(wordlist 1,9,$(LAYOUT_STAGES))

define ar_trial
$(AR_BUILD)_trial_$(1)/synth.v: $(NETLIST)
	@mkdir -p $$(@D)
	cp $$< $$@

$$(eval $$(call layout_stages,$(AR_BUILD)_trial_$(1),RESULTS_DIR=$(AR_BUILD)_trial_$(1) NETLIST=$(AR_BUILD)_trial_$(1)/synth.v \
    REVISION_SETTINGS=trials/ar/floorplan_$(1).tcl BASE_RESULTS_DIR=$(BUILD),flow/settings.tcl $(AR_SETTINGS) \
    trials/ar/floorplan_$(1).tcl $(BUILD)/pin_placement.tcl,$(AR_TRIAL_STAGES)))

$(AR_BUILD)_trial_$(1)/place.png: $(AR_BUILD)_trial_$(1)/place.odb flow/picture.tcl
	RESULTS_DIR=$(AR_BUILD)_trial_$(1) REVISION_SETTINGS=trials/ar/floorplan_$(1).tcl PICTURE_STAGE=place \
	    $$(call draw,flow/picture.tcl,$(AR_BUILD)_trial_$(1)/logs/picture_place.log)

$(AR_BUILD)_trial_$(1)/congestion.png: $(AR_BUILD)_trial_$(1)/global_route.odb flow/congestion_picture.py
	$(PYTHON_EXE) flow/congestion_picture.py --def $(AR_BUILD)_trial_$(1)/place.def \
	    --report $(AR_BUILD)_trial_$(1)/global_route_congestion.rpt --name "Area-recovered trial $(1)" --out $$@

ar-trial-$(1): $(AR_BUILD)_trial_$(1)/global_route.odb $(AR_BUILD)_trial_$(1)/place.png $(AR_BUILD)_trial_$(1)/congestion.png
endef

$(foreach trial,$(AR_TRIALS),$(eval $(call ar_trial,$(trial))))

ar-trials: $(foreach trial,$(AR_TRIALS),ar-trial-$(trial))

# ----------------------------------------------------------------------------
# ECO of the area-recovered base
# ----------------------------------------------------------------------------

# The improvement rule on the area-recovered base: the ECO revision's RTL,
# netlist, testbench, model and cases, since the area-recovered base takes
# the base's RTL and netlist. The change is made on the revision's routed
# database, from its last routed checkpoint before its finish, as the
# second low-power ECO's on its revision.
AE_BUILD    := build/talca_ve_ar_eco
AE_LOGS     := $(AE_BUILD)/logs
AE_SIGNOFF  := signoff/talca_ve_ar_eco.toml
AE_SIZE_LOOP := 1
AE_PLACE_REFINE := 1
AE_MOVED_MAX := 0
AE_DAMPING_NEED := 1.05
ae_env       = RESULTS_DIR=$(AE_BUILD) NETLIST=$(AE_BUILD)/synth.v REVISION_SETTINGS=$(AR_SETTINGS) \
               BASE_RESULTS_DIR=$(AR_BUILD) ECO_START=eco_shift ECO_NETLIST=$(AE_BUILD)/eco_target.v ECO_FROZEN=1 \
               ECO_SIZE_LOOP=$(AE_SIZE_LOOP) ECO_PLACE_REFINE=$(AE_PLACE_REFINE) ECO_MOVED_MAX=$(AE_MOVED_MAX) \
               RTL_FILES="$(eco_rtl)"

# The ECO revision's RTL and synthesis give the ECO revision's netlist, so
# it is copied.
$(AE_BUILD)/synth.v: $(ECO_BUILD)/synth.v
	@mkdir -p $(@D)
	cp $< $@

# The target netlist takes the revision's scan flops and chain order, with
# the new flop behind ctrl_q in its chain.
$(AE_BUILD)/eco_target.v: $(AE_BUILD)/synth.v $(AR_BUILD)/final.odb flow/eco_netlist.py flow/settings.tcl
	python3 flow/eco_netlist.py --netlist $(AE_BUILD)/synth.v --base $(AR_BUILD)/final.v \
	    --chains $(AR_BUILD)/scan_chains.txt --settings flow/settings.tcl \
	    --after 'u_csr.ctrl_q$$_DFFE_PP0P_' --out $@ --chains-out $(AE_BUILD)/scan_chains.txt

# The change stage puts the new flop beside ctrl_q, draws its added cells
# on the damping loop toward their pins and sizes them from the start
# (specification, sections 17.7 and 19.3), and moves no cell of the
# revision.
$(AE_BUILD)/eco.hash: $(AE_BUILD)/eco_target.v $(AR_BUILD)/eco_shift.odb flow/eco_function.tcl \
        flow/eco_place_refine.tcl flow/eco_size_loop.tcl flow/settings.tcl $(AR_SETTINGS) $(CONSTRAINTS) \
        $(LAYOUT_SCRIPTS) $(LAYOUT_HOOKS) FORCE
	$(call content_hash,$(filter-out FORCE,$^),ECO_SIZE_LOOP=$(AE_SIZE_LOOP) ECO_PLACE_REFINE=$(AE_PLACE_REFINE) ECO_MOVED_MAX=$(AE_MOVED_MAX))

$(AE_BUILD)/eco.odb: $(AE_BUILD)/eco.hash
	@mkdir -p $(AE_LOGS)
	$(ae_env) $(call layout,flow/eco_function.tcl,$(AE_LOGS)/eco.log)

$(AE_BUILD)/eco_shift.hash: $(AE_BUILD)/eco.odb flow/eco_shift_hold.tcl flow/settings.tcl $(AR_SETTINGS) \
        $(CONSTRAINTS) $(LAYOUT_SCRIPTS) FORCE
	$(call content_hash,$(filter-out FORCE,$^),)

$(AE_BUILD)/eco_shift.odb: $(AE_BUILD)/eco_shift.hash
	$(ae_env) $(call layout,flow/eco_shift_hold.tcl,$(AE_LOGS)/eco_shift.log)

$(AE_BUILD)/final.hash: $(AE_BUILD)/eco_shift.odb flow/finish.tcl flow/settings.tcl $(AR_SETTINGS) \
        $(CONSTRAINTS) $(LAYOUT_SCRIPTS) FORCE
	$(call content_hash,$(filter-out FORCE,$^),)

$(AE_BUILD)/final.odb: $(AE_BUILD)/final.hash
	$(ae_env) $(call layout,flow/finish.tcl,$(AE_LOGS)/final.log)

$(AE_BUILD)/final.gds: $(AE_BUILD)/final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(AE_BUILD)/final.def --out $@ 2>&1 | tee $(AE_LOGS)/gds.log

$(AE_BUILD)/views/talca_ve_%.lib: $(AE_BUILD)/final.odb flow/views.tcl
	$(ae_env) VIEW_CORNER=$* $(call layout,flow/views.tcl,$(AE_LOGS)/views_$*.log)

$(AE_BUILD)/final.png: $(AE_BUILD)/final.odb flow/picture.tcl
	$(ae_env) PICTURE_STAGE=final $(call draw,flow/picture.tcl,$(AE_LOGS)/picture_final.log)

# The damping region with the cells that the change added, moved or resized
$(AE_BUILD)/eco_cells.png: $(AE_BUILD)/final.odb flow/eco_picture.py checks/eco_cells.py
	python3 checks/eco_cells.py $(AR_BUILD)/final.def $(AE_BUILD)/final.def --limit 300 --list $(AE_BUILD)/eco_cells.txt \
	    --fixed 'RM_IHPSG13_.*'
	$(PYTHON_EXE) flow/eco_picture.py --def $(AE_BUILD)/final.def --changes $(AE_BUILD)/eco_cells.txt \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --out $@

# The whole die, each changed cell drawn at least 12 um wide
$(AE_BUILD)/eco_cells_die.png: $(AE_BUILD)/eco_cells.png
	$(PYTHON_EXE) flow/eco_picture.py --def $(AE_BUILD)/final.def --changes $(AE_BUILD)/eco_cells.txt \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --region die --margin 0 --mark 12 --width 1600 --out $@

$(eval $(call handoff,$(AE_BUILD),ae_env,$(AE_LOGS)))

# The ECO keeps the revision's abstract.
$(AE_BUILD)/views/abstract.rpt: $(AR_BUILD)/views/talca_ve_slow.lib $(AE_BUILD)/views/talca_ve_slow.lib \
        checks/lef_compare.py
	python3 checks/lef_compare.py --base $(AR_BUILD)/views/talca_ve.lef --other $(AE_BUILD)/views/talca_ve.lef \
	    --name $(notdir $(AE_BUILD)) > $@.tmp || { cat $@.tmp; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@
	tail -1 $@

ar-eco-synth: $(AE_BUILD)/synth.v
ar-eco-change: $(AE_BUILD)/eco.odb
ar-eco-route: $(AE_BUILD)/final.odb

gds: $(AE_BUILD)/final.gds
views: $(AE_BUILD)-handoff
picture: $(AE_BUILD)/final.png $(AE_BUILD)/eco_cells.png $(AE_BUILD)/eco_cells_die.png $(AE_BUILD)/congestion.png

ar-eco-design: $(ECO_SRC)/patched
	signoff run $(AE_SIGNOFF) --only lock,design --out $(AE_BUILD)/signoff_design

ar-eco-early: $(AE_BUILD)/eco.odb
	signoff run $(AE_SIGNOFF) --early $(AE_BUILD)/eco.def --out $(AE_BUILD)/signoff_early

# The routed netlist holds cells of both syntheses, so both give hints.
ar-eco-equivalence: $(AE_BUILD)/final.odb
	RTL_FILES="$(eco_rtl)" $(call prove_equal,$(AE_BUILD)/final.v,$(ECO_BUILD)/synth_stages $(BUILD)/synth_stages,$(AE_BUILD)/equivalence)

# Added, moved and resized cells against the revision's layout, at most 300
ar-eco-cells: $(AE_BUILD)/final.odb
	python3 checks/eco_cells.py $(AR_BUILD)/final.def $(AE_BUILD)/final.def --limit 300 --list $(AE_BUILD)/eco_cells.txt \
	    --fixed 'RM_IHPSG13_.*'

ar-eco-scan-sim: $(AE_BUILD)/final.odb
	python3 checks/scan_shift.py $(AE_BUILD)/final.v $(AE_BUILD)/scan_chains.txt --out $(AE_BUILD)/scan_shift \
	    --threads $(THREADS)

ar-eco-xprop: $(AE_BUILD)/final.odb $(ECO_SRC)/patched
	python3 checks/xprop.py --rtl $(ECO_SRC)/rtl --netlist $(AE_BUILD)/final.v --out $(AE_BUILD)/xprop_netlist

ar-eco-unreset: $(ECO_SRC)/patched
	python3 checks/unreset_register.py --register op_q --source $(ECO_SRC) --out $(AE_BUILD)/unreset

ar-eco-measure: $(AE_BUILD)/final.gds
	SIGNOFF_DIR=build/signoff/talca_ve_ar_eco REPORT=$(AE_BUILD)/signoff_damping.rpt openroad -exit -no_init -no_splash \
	    -threads $(THREADS) -log $(AE_LOGS)/signoff_damping.log checks/damping_signoff.tcl
	$(PYTHON_EXE) checks/measure.py $(AE_BUILD)/final.def $(AE_BUILD)/final.gds --floorplan-log $(AR_LOGS)/floorplan.log \
	    --timing-report $(AE_BUILD)/final_timing.rpt --damping-report $(AE_BUILD)/signoff_damping.rpt \
	    --damping-least-ns $(AE_DAMPING_NEED) --die-height-um $(AR_DIE_HEIGHT) --start-utilization-pct 63.4

ar-eco-leaf-join: $(AE_BUILD)/final.odb checks/eco_leaf.py
	python3 checks/eco_leaf.py join --def $(AE_BUILD)/final.def --register '$(CTRL_FLOP)' --flop '$(IMPROVE_FLOP)'

ar-eco-layout-checks: ar-eco-equivalence ar-eco-cells ar-eco-scan-sim ar-eco-xprop ar-eco-unreset ar-eco-leaf-join

# Clock arrival and slew at ctrl_q's clock leaf, which improve_q joins, on
# the revision's and the ECO's sign-off parasitics, functional at the slow
# corner and shift at the fast. The revision's sinks may arrive at most
# 10 ps later in the ECO at the slow corner (specification, section 19.3).
ar-eco-leaf:
	for run in talca_ve_ar talca_ve_ar_eco; do \
	    for view in func:slow shift:fast; do \
	        SIGNOFF_DIR=build/signoff/$$run LEAF_REGISTER='$(CTRL_FLOP)' MODE=$${view%:*} CORNER=$${view#*:} \
	        REPORT=$(AE_BUILD)/leaf_$${run}_$${view%:*}.rpt openroad -exit -no_init -no_splash -threads $(THREADS) \
	            -log $(AE_LOGS)/leaf_$${run}_$${view%:*}.log checks/leaf_arrival.tcl || exit 1; \
	        cat $(AE_BUILD)/leaf_$${run}_$${view%:*}.rpt; \
	    done; \
	done
	python3 checks/eco_leaf.py shift --before $(AE_BUILD)/leaf_talca_ve_ar_func.rpt \
	    --after $(AE_BUILD)/leaf_talca_ve_ar_eco_func.rpt --bound-ps 10

# Changed cells by kind and place, and cell density before and after, in
# the damping region and at the three other places that the change
# touches (specification, section 19.2)
AE_WINDOWS := --region damping --window "csr south band=500,0,860,136.08" \
              --window "compare select=1060,290,1153.44,360" --window "ROM field bit=2300,40,2400,100"

ar-eco-places: $(AE_BUILD)/final.odb checks/eco_places.py
	python3 checks/eco_cells.py $(AR_BUILD)/final.def $(AE_BUILD)/final.def --limit 300 --list $(AE_BUILD)/eco_cells.txt \
	    --fixed 'RM_IHPSG13_.*'
	python3 checks/eco_places.py --base $(AR_BUILD)/final.def --eco $(AE_BUILD)/final.def \
	    --changes $(AE_BUILD)/eco_cells.txt --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	    --lef $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(AE_WINDOWS) | tee $(AE_BUILD)/eco_places.rpt

# Sign-off's power of the ECO's layout under the base's bench, whose
# workload writes CTRL = 1, so the rule is off. Reported with no goal.
AE_RULE_OFF := $(AE_BUILD)/signoff_rule_off

$(AE_RULE_OFF)/report.json: $(AE_BUILD)/final.gds signoff/talca_ve_ar_eco_rule_off.toml design_ar_eco_rule_off.json
	signoff run signoff/talca_ve_ar_eco_rule_off.toml --only power --out $(AE_RULE_OFF)

ar-eco-rule-off-power: $(AE_RULE_OFF)/report.json

# The accept decision's ends beside the damping loop, on the revision's
# and the ECO's sign-off parasitics
ar-eco-decision-ends:
	SIGNOFF_DIR=build/signoff/talca_ve_ar REPORT=$(AR_BUILD)/signoff_decision_ends.rpt openroad -exit -no_init -no_splash \
	    -threads $(THREADS) -log $(AR_LOGS)/signoff_decision_ends.log checks/decision_ends.tcl
	SIGNOFF_DIR=build/signoff/talca_ve_ar_eco REPORT=$(AE_BUILD)/signoff_decision_ends.rpt openroad -exit -no_init -no_splash \
	    -threads $(THREADS) -log $(AE_LOGS)/signoff_decision_ends.log checks/decision_ends.tcl

# Fresh global routes of the revision's and the ECO's final placements with
# the revision's settings, summed over the die and around the change. Both
# reports go to the ECO's folder.
AE_CONGESTION_WINDOWS := --window "damping region=1153.44,181.44,1494.72,359.1" \
                         --window "compare select=1060,290,1153.44,360" \
                         --window "csr south band=500,0,860,136.08" \
                         --window "ROM field bit=2300,40,2400,100" \
                         --window "south band=0,0,2648.64,136.08"

$(AE_BUILD)/revision_congestion.rpt: $(AR_BUILD)/final.odb flow/eco_congestion.tcl flow/settings.tcl $(AR_SETTINGS)
	@mkdir -p $(AE_LOGS)
	RESULTS_DIR=$(AR_BUILD) REVISION_SETTINGS=$(AR_SETTINGS) REPORT=$@ \
	    $(call layout,flow/eco_congestion.tcl,$(AE_LOGS)/revision_congestion.log)

$(AE_BUILD)/eco_congestion.rpt: $(AE_BUILD)/final.odb flow/eco_congestion.tcl flow/settings.tcl $(AR_SETTINGS)
	@mkdir -p $(AE_LOGS)
	RESULTS_DIR=$(AE_BUILD) REVISION_SETTINGS=$(AR_SETTINGS) REPORT=$@ \
	    $(call layout,flow/eco_congestion.tcl,$(AE_LOGS)/eco_congestion.log)

ar-eco-congestion: $(AE_BUILD)/revision_congestion.rpt $(AE_BUILD)/eco_congestion.rpt checks/congestion_windows.py
	python3 checks/congestion_windows.py $(AE_BUILD)/revision_congestion.rpt $(AE_BUILD)/eco_congestion.rpt \
	    --label revision --label ECO $(AE_CONGESTION_WINDOWS) > $(AE_BUILD)/congestion_windows.rpt.tmp \
	    || { cat $(AE_BUILD)/congestion_windows.rpt.tmp; rm -f $(AE_BUILD)/congestion_windows.rpt.tmp; exit 1; }
	mv $(AE_BUILD)/congestion_windows.rpt.tmp $(AE_BUILD)/congestion_windows.rpt
	cat $(AE_BUILD)/congestion_windows.rpt

$(AE_BUILD)/congestion.png: $(AE_BUILD)/eco_congestion.rpt flow/congestion_picture.py
	$(PYTHON_EXE) flow/congestion_picture.py --def $(AE_BUILD)/final.def \
	    --report $(AE_BUILD)/eco_congestion.rpt --name "Talca-VE area-recovered ECO" --out $@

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

# Every level from a clean checkout to GDS, then the sign-off command on
# each revision and the project's own scripts. A failing own script fails
# the target. With make -j2 the ECO's layout and its sign-off run beside
# the base's sign-off.
signoff: signoff-lr signoff-base signoff-eco signoff-grade signoff-sp signoff-sp-eco signoff-lp signoff-lp2 signoff-lp2-eco \
         signoff-ar signoff-ar-eco
	$(MAKE) scan-sim xprop measure unreset
	$(MAKE) eco-layout-checks eco-measure
	$(MAKE) grade-layout-checks grade-measure
	$(MAKE) sp-layout-checks sp-measure
	$(MAKE) sp-eco-layout-checks sp-eco-measure
	$(MAKE) lp-layout-checks lp-measure
	$(MAKE) lr-layout-checks lr-measure
	$(MAKE) lp2-layout-checks lp2-measure
	$(MAKE) lp2-eco-layout-checks lp2-eco-measure lp2-eco-decision-ends
	$(MAKE) ar-layout-checks ar-measure ar-areas
	$(MAKE) ar-eco-layout-checks ar-eco-measure ar-eco-decision-ends ar-eco-leaf

signoff-base: $(BUILD)/final.gds $(BUILD)-handoff $(BUILD)/place.png $(BUILD)/final.png
	signoff run $(SIGNOFF) 2>&1 | tee $(LOGS)/signoff.log

signoff-eco: $(ECO_SRC)/patched $(ECO_BUILD)/final.gds $(ECO_BUILD)-handoff $(ECO_BUILD)/final.png
	signoff run $(ECO_SIGNOFF) 2>&1 | tee $(ECO_LOGS)/signoff.log

signoff-grade: $(GRADE_BUILD)/final.gds $(GRADE_BUILD)-handoff $(GRADE_BUILD)/place.png $(GRADE_BUILD)/final.png \
        $(BUILD)/final.odb
	signoff run $(GRADE_SIGNOFF) 2>&1 | tee $(GRADE_LOGS)/signoff.log

signoff-sp: $(SP_BUILD)/final.gds $(SP_BUILD)-handoff $(SP_BUILD)/final.png $(SP_BUILD)/spares.png \
        $(SP_BUILD)/spares_damping.png $(BUILD)/final.odb
	signoff run $(SP_SIGNOFF) 2>&1 | tee $(SP_LOGS)/signoff.log

signoff-sp-eco: $(ECO_SRC)/patched $(SPE_BUILD)/final.gds $(SPE_BUILD)-handoff $(SPE_BUILD)/final.png \
        $(SPE_BUILD)/spares_used.png
	signoff run $(SPE_SIGNOFF) 2>&1 | tee $(SPE_LOGS)/signoff.log

signoff-lp: $(LP_BUILD)/final.gds $(LP_BUILD)-handoff $(LP_BUILD)/views/abstract.rpt $(LP_BUILD)/place.png \
        $(LP_BUILD)/final.png $(BUILD)/final.odb
	signoff run $(LP_SIGNOFF) 2>&1 | tee $(LP_LOGS)/signoff.log

signoff-lr: $(LR_BUILD)/final.gds $(LR_BUILD)-handoff $(LR_BUILD)/place.png $(LR_BUILD)/final.png $(BUILD)/final_no_sram.def
	signoff run $(LR_SIGNOFF) 2>&1 | tee $(LR_LOGS)/signoff.log

signoff-lp2: $(LP2_BUILD)/final.gds $(LP2_BUILD)-handoff $(LP2_BUILD)/views/abstract.rpt $(LP2_BUILD)/place.png \
        $(LP2_BUILD)/final.png $(BUILD)/final.odb
	signoff run $(LP2_SIGNOFF) 2>&1 | tee $(LP2_LOGS)/signoff.log

signoff-lp2-eco: $(L2E_SRC)/patched $(L2E_BUILD)/final.gds $(L2E_BUILD)-handoff $(L2E_BUILD)/views/abstract.rpt \
        $(L2E_BUILD)/final.png $(L2E_BUILD)/eco_cells.png $(L2E_BUILD)/eco_cells_die.png $(LP2_BUILD)/final.odb
	signoff run $(L2E_SIGNOFF) 2>&1 | tee $(L2E_LOGS)/signoff.log

signoff-ar: $(AR_BUILD)/final.gds $(AR_BUILD)-handoff $(AR_BUILD)/views/abstract.rpt $(AR_BUILD)/place.png \
        $(AR_BUILD)/final.png $(AR_BUILD)/congestion.png $(BUILD)/final.odb
	signoff run $(AR_SIGNOFF) 2>&1 | tee $(AR_LOGS)/signoff.log

signoff-ar-eco: $(ECO_SRC)/patched $(AE_BUILD)/final.gds $(AE_BUILD)-handoff $(AE_BUILD)/views/abstract.rpt \
        $(AE_BUILD)/final.png $(AE_BUILD)/eco_cells.png $(AE_BUILD)/eco_cells_die.png $(AR_BUILD)/final.odb
	signoff run $(AE_SIGNOFF) 2>&1 | tee $(AE_LOGS)/signoff.log

# Release run from a clean checkout: the layouts three at a time, then the
# sign-off two at a time. A sign-off run holds about 15 GB while its DRC
# runs, and three side by side left 3.6 GB of 47 free (run 27). Memory is
# sampled every 5 s, and the run fails when less than RELEASE_MARGIN_GB
# stayed available.
RELEASE_MARGIN_GB ?= 8

release:
	python3 checks/memory_watch.py --interval 5 --margin-gb $(RELEASE_MARGIN_GB) --folder build/ \
	    --log build/release_memory.log -- bash -c '$(MAKE) -j3 gds views picture && $(MAKE) -j2 signoff'

# Renews runs/signoff.csv after a change that moves the main figures
record: record-base record-eco record-grade record-sp record-sp-eco record-lp record-lr record-lp2 record-lp2-eco record-ar \
        record-ar-eco

record-base: $(BUILD)/final.gds
	signoff run $(SIGNOFF) --record 2>&1 | tee $(LOGS)/signoff_record.log

record-eco: $(ECO_SRC)/patched $(ECO_BUILD)/final.gds
	signoff run $(ECO_SIGNOFF) --record 2>&1 | tee $(ECO_LOGS)/signoff_record.log

record-grade: $(GRADE_BUILD)/final.gds $(BUILD)/final.odb
	signoff run $(GRADE_SIGNOFF) --record 2>&1 | tee $(GRADE_LOGS)/signoff_record.log

record-sp: $(SP_BUILD)/final.gds $(BUILD)/final.odb
	signoff run $(SP_SIGNOFF) --record 2>&1 | tee $(SP_LOGS)/signoff_record.log

record-sp-eco: $(ECO_SRC)/patched $(SPE_BUILD)/final.gds
	signoff run $(SPE_SIGNOFF) --record 2>&1 | tee $(SPE_LOGS)/signoff_record.log

record-lp: $(LP_BUILD)/final.gds $(BUILD)/final.odb
	signoff run $(LP_SIGNOFF) --record 2>&1 | tee $(LP_LOGS)/signoff_record.log

record-lr: $(LR_BUILD)/final.gds $(BUILD)/final_no_sram.def
	signoff run $(LR_SIGNOFF) --record 2>&1 | tee $(LR_LOGS)/signoff_record.log

record-lp2: $(LP2_BUILD)/final.gds $(BUILD)/final.odb
	signoff run $(LP2_SIGNOFF) --record 2>&1 | tee $(LP2_LOGS)/signoff_record.log

record-lp2-eco: $(L2E_SRC)/patched $(L2E_BUILD)/final.gds $(LP2_BUILD)/final.odb
	signoff run $(L2E_SIGNOFF) --record 2>&1 | tee $(L2E_LOGS)/signoff_record.log

record-ar: $(AR_BUILD)/final.gds $(BUILD)/final.odb
	signoff run $(AR_SIGNOFF) --record 2>&1 | tee $(AR_LOGS)/signoff_record.log

record-ar-eco: $(ECO_SRC)/patched $(AE_BUILD)/final.gds $(AR_BUILD)/final.odb
	signoff run $(AE_SIGNOFF) --record 2>&1 | tee $(AE_LOGS)/signoff_record.log

# Continuous integration: the unit testbenches, the testbench with
# coverage and mutants, the flow through placement with its own checks,
# equivalence of the placed netlist, the early sign-off of its
# constraints, the model and check tests, whose scan shift test then also
# runs on the placed netlist, the ECO revision's unit bench, testbench
# sign-off and model tests, and last the speed grade's lock and
# configuration, its flow through placement with the same checks, and its
# early sign-off, and the same for the spare base and the low-power
# revision, whose RTL also runs beside the base's in the lockstep test,
# and the same for the long-range derivative beside the low-power RTL, and
# for the second low-power revision beside the base RTL, and the second
# low-power ECO revision's configuration, bench and lockstep comparisons,
# and the area-recovered base's configuration, placement, floorplan check,
# equivalence and early sign-off, and its ECO's configuration, change on
# the routed revision, equivalence, cell count and early sign-off
ci: unit bench unreset place floorplan-check equivalence early ci-checks eco-unit eco-fit-engine eco-bench eco-checks \
    grade-design grade-place grade-floorplan-check grade-equivalence grade-early \
    sp-design sp-place sp-floorplan-check sp-equivalence sp-early \
    lp-design lp-bench lp-lockstep lp-place lp-floorplan-check lp-equivalence lp-early \
    lr-design lr-bench lr-lockstep lr-mutant-proof lr-place lr-floorplan-check lr-equivalence lr-early \
    lp2-design lp2-lockstep lp2-place lp2-floorplan-check lp2-equivalence lp2-early \
    lp2-eco-design lp2-eco-bench lp2-eco-lockstep lp2-eco-rule-off-lockstep \
    ar-design ar-place ar-floorplan-check ar-equivalence ar-early \
    ar-eco-design ar-eco-change ar-eco-equivalence ar-eco-cells ar-eco-early

clean:
	rm -rf $(BUILD)

FORCE:

# One-lane glitch trials and the second low-power revision's trial layouts
include trials/glitch/trials.mk
