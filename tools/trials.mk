# ----------------------------------------------------------------------------
# trials.mk
# Tool commands of the one-lane power trials
# ----------------------------------------------------------------------------

# Synthesis of a trial, with the settings in tools/trial_synth.tcl
trial_synthesize = gatesyn tools/trial_synth.tcl

# Run of the trial bench in folder $(1), on the option file files.f there,
# with further options $(2)
trial_simulate = cd $(1) && poppy sim --threads 1 --timescale 1ns/1ps -f files.f --top trial_tb --seed 1 $(2)

# Gate-level runs write the unit's activity. The delayed run takes the max
# triples of SDF $(1), with timing checks off, because a notifier's X would
# count as a toggle that no gate makes.
trial_zero_delay = -nospecify --activity activity.saif --activity-scope trial_tb.dut
trial_delayed    = -notimingchecks -sdf max:trial_tb.dut=$(1) --activity activity.saif --activity-scope trial_tb.dut

# Annotation of the delayed run: every cell matched, nothing unparsed
trial_sdf_check = python3 tools/trial_sdf_check.py

# Placement, clock tree, SDF and pricing run in the open tools.
trial_place  = openroad -no_init -no_splash -threads 1 -exit
trial_timing = sta -no_init -no_splash -exit

TRIAL_TOOL_SCRIPTS := tools/trials.mk tools/trial_synth.tcl tools/trial_sdf_check.py
