# ----------------------------------------------------------------------------
# damping_signoff.tcl
# Damping loop slack on sign-off's extracted parasitics
# ----------------------------------------------------------------------------

# Environment
#   SIGNOFF_DIR   the sign-off run's folder, default build/signoff/talca_ve
#   PLATFORM_DIR  kit platform folder
#   REPORT        report to write

set signoff_dir  [expr {[info exists ::env(SIGNOFF_DIR)] ? $::env(SIGNOFF_DIR) : "build/signoff/talca_ve"}]
set platform_dir $::env(PLATFORM_DIR)
set sram_master  RM_IHPSG13_1P_512x64_c2_bm_bist
if {[info exists ::env(SRAM_MASTER)] && $::env(SRAM_MASTER) ne ""} {
    set sram_master $::env(SRAM_MASTER)
}

# A second corner makes the report name the slow one.
define_corners slow fast
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $platform_dir/lib/${sram_master}_slow_1p08V_125C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $platform_dir/lib/${sram_master}_fast_1p32V_m55C.lib
read_db [file join $signoff_dir layout final.odb]
read_spef -corner slow [file join $signoff_dir parasitics slow_1p08V_125C.spef]

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Damping loop: registered costs to the multiply-add's operand registers
set costs    [get_cells {u_fit_engine.u_damping.trial_cost_q* u_fit_engine.u_damping.saved_cost_q*}]
set operands [get_cells u_fit_engine.u_operand.operand_*_q*]
if {[llength $costs] != 64 || [llength $operands] == 0} {
    error "damping loop registers not found: [llength $costs] cost and [llength $operands] operand flops"
}

report_checks -path_delay max -corner slow -from $costs -to $operands -digits 3 > $::env(REPORT)
report_checks -path_delay max -corner slow -from $costs -to $operands -digits 3
