# ----------------------------------------------------------------------------
# flow.mk
# Tool commands behind the Makefile's stages
# ----------------------------------------------------------------------------

# Synthesis, with the settings in tools/synth.tcl
synthesize = gatesyn tools/synth.tcl

# Equivalence of a netlist to the RTL: $(call prove_equal,NETLIST,STAGES,WORK)
prove_equal = python3 tools/equivalence.py $(1) $(2) $(3)

# One layout stage: $(call layout,SCRIPT,LOG). The log check fails the stage
# on a constraint that matches nothing.
layout = laypnr -exit -no_init -no_splash -threads $(THREADS) -log $(2) $(1) && python3 tools/check_log.py $(2)

# Picture of a layout from its DEF, which the layout tool cannot draw
draw = QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -threads $(THREADS) -log $(2) $(1)

# Steps of the layout that need the layout tool's own commands
export LAYOUT_HOOKS := tools/layout_hooks.tcl

# Scripts whose content a stage depends on beside its own
SYNTHESIS_SCRIPTS := tools/flow.mk tools/synth.tcl
LAYOUT_SCRIPTS    := tools/flow.mk tools/check_log.py

# Mapping of a change onto the spare cell types alone:
# $(call map_spares,MODULE_FILE,TOP,NETLIST,TYPES,LOG)
map_spares = CHANGE_FILE=$(1) CHANGE_TOP=$(2) MAPPED_NETLIST=$(3) SPARE_TYPES="$(4)" gatesyn tools/spare_map.tcl > $(5) 2>&1
