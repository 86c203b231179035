# ----------------------------------------------------------------------------
# synth.tcl
# Slow-corner synthesis of talca_ve with gatesyn
# ----------------------------------------------------------------------------

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Standard cells first, because the first Liberty file sets the units.
set platform_dir $::env(PLATFORM_DIR)
set sram_master  RM_IHPSG13_1P_512x64_c2_bm_bist
if {[info exists ::env(SRAM_MASTER)] && $::env(SRAM_MASTER) ne ""} {
    set sram_master $::env(SRAM_MASTER)
}
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform_dir/lib/${sram_master}_slow_1p08V_125C.lib

# The technology LEF replaces the library's wire load model.
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $platform_dir/lef/$sram_master.lef

# Cells kept out
#   sg13g2_sdf*               scan flops come in by the swap after the floorplan
#   sg13g2_dlh* sg13g2_dll*   latches have no scan twin
#   sg13g2_lgcp_1             clock gate without a test enable
#   sg13g2_dlygate*           hold repair only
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

# One tie cell for each constant port, so that the scan stitch can free
# each scan_out on its own.
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

# Every register of the RTL keeps its name and its polarity, so that the
# equivalence and sign-off checks pair them one to one. These settings must
# come before the design is linked.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_rtl -top talca_ve -parameter LAGS=$::env(LAGS) {*}$::env(RTL_FILES)
link_design

# An instantiated clock gate whose enable is constant would otherwise be
# folded away, and the clock tree and scan rules expect every one.
set clock_gates [get_cells -hierarchical * -filter "ref_name == sg13g2_slgcp_1"]
set_dont_touch $clock_gates
puts "Clock gates kept: [llength $clock_gates]"

# The SRAM wrappers' tie cells each serve up to eight pins on purpose.
set sram_ties [get_cells -hierarchical * -filter "ref_name =~ sg13g2_tie*"]
set_dont_touch $sram_ties
puts "SRAM tie cells kept: [llength $sram_ties]"

read_sdc -read_dir /opt/signoff $::env(SDC_FUNC)

# Synthesis alone takes a late derate 5% above the layout's, which leaves
# room for placed wires at little cost in area.
set_timing_derate -late 1.10 -cell_delay

# The damping loop must close with 1.0 ns of slack at the slow corner, so
# it is built with that much taken off its period.
set damping_costs    [get_cells {u_fit_engine.u_damping.trial_cost_q* u_fit_engine.u_damping.saved_cost_q*}]
set damping_operands [get_cells u_fit_engine.u_operand.operand_*_q*]
set_path_margin 1.0 -from $damping_costs -to $damping_operands

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

set results_dir $::env(RESULTS_DIR)

# A revision may price power in synthesis. Its activity is the tool's own
# random estimate, which counts glitches, and clock gates stay as the RTL
# instantiates them.
if {[info exists ::env(SYNTH_POWER_WEIGHT)] && $::env(SYNTH_POWER_WEIGHT) ne ""} {
    set_clock_gating -off
    synthesize -stages [file join $results_dir synth_stages] -power $::env(SYNTH_POWER_WEIGHT)
} else {
    synthesize -stages [file join $results_dir synth_stages]
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set reports_dir [file join $results_dir reports]
file mkdir $reports_dir
report_results                     > [file join $reports_dir synth_results.rpt]
report_cell_usage                  > [file join $reports_dir synth_cells.rpt]
report_checks -path_count 20       > [file join $reports_dir synth_timing.rpt]
report_checks -path_count 200 -format end > [file join $reports_dir synth_endpoints.rpt]
report_estimate -path_count 4      > [file join $reports_dir synth_estimate.rpt]
report_check_types                 > [file join $reports_dir synth_limits.rpt]
report_self_check                  > [file join $reports_dir synth_self_check.rpt]

# Damping loop, from the registered costs to the operand registers
set damping_costs    [get_cells {u_fit_engine.u_damping.trial_cost_q* u_fit_engine.u_damping.saved_cost_q*}]
set damping_operands [get_cells u_fit_engine.u_operand.operand_*_q*]
report_checks -from $damping_costs -to $damping_operands -path_count 5 > [file join $reports_dir synth_damping.rpt]

write_netlist $::env(NETLIST)
