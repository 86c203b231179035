# ----------------------------------------------------------------------------
# trial_synth.tcl
# Slow-corner synthesis of a one-lane power trial with gatesyn
# ----------------------------------------------------------------------------

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set platform_dir $::env(PLATFORM_DIR)
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef

# Cells kept out, as in the block
set_dont_use -quiet {
    sg13g2_IOPad*
    sg13g2_sdf*
    sg13g2_dlh*
    sg13g2_dll*
    sg13g2_lgcp_1
    sg13g2_dlygate*
    sg13g2_sighold
    sg13g2_ebufn*
    sg13g2_einvn*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set defines {}
foreach define $::env(RTL_DEFINES) {
    lappend defines -define $define
}
read_rtl -top trial_unit -include $::env(RTL_INCLUDE) {*}$defines {*}$::env(RTL_FILES)
link_design

set clock_gates [get_cells -hierarchical * -filter "ref_name == sg13g2_slgcp_1"]
set_dont_touch $clock_gates
puts "Clock gates kept: [llength $clock_gates]"

read_sdc $::env(SDC)
set_timing_derate -late 1.10 -cell_delay

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# A trial may price power at a weight, as the block's synthesis does, with
# the clock gates left as the RTL instantiates them.
set seed $::env(SYNTH_SEED)
if {[info exists ::env(SYNTH_POWER_WEIGHT)] && $::env(SYNTH_POWER_WEIGHT) ne ""} {
    set_clock_gating -off
    synthesize -seed $seed -power $::env(SYNTH_POWER_WEIGHT)
} else {
    synthesize -seed $seed
}

set reports_dir [file join $::env(RESULTS_DIR) reports]
file mkdir $reports_dir
report_results                 > [file join $reports_dir synth_results.rpt]
report_cell_usage              > [file join $reports_dir synth_cells.rpt]
report_checks -path_count 5    > [file join $reports_dir synth_timing.rpt]
report_design_area             > [file join $reports_dir synth_area.rpt]

write_netlist $::env(NETLIST)
