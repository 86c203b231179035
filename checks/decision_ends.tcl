# ----------------------------------------------------------------------------
# decision_ends.tcl
# Accept decision's other ends on sign-off's parasitics
# ----------------------------------------------------------------------------

# Environment
#   SIGNOFF_DIR   the sign-off run's folder, holding layout/ and parasitics/
#   PLATFORM_DIR  kit platform folder
#   REPORT        report to write

set signoff_dir  $::env(SIGNOFF_DIR)
set platform_dir $::env(PLATFORM_DIR)
set sram_master  RM_IHPSG13_1P_512x64_c2_bm_bist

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

set flag  [get_cells u_fit_engine.u_convert.less1_q*]
set costs [get_cells {u_fit_engine.u_damping.trial_cost_q* u_fit_engine.u_damping.saved_cost_q*}]
set gates [get_cells {u_fit_engine.u_damping.u_saved_*_gate.u_gate u_fit_engine.u_damping.u_lambda_gate.u_gate}]
if {[llength $flag] != 1 || [llength $costs] != 64 || [llength $gates] != 5} {
    error "decision registers not found: [llength $flag] flag, [llength $costs] cost flops, [llength $gates] gates"
}

proc worst_path {args} {
    set file [file join [file dirname $::env(REPORT)] decision_ends.tmp]
    report_checks -path_delay max -corner slow {*}$args -digits 3 > $file
    set channel [open $file]
    set text [read $channel]
    close $channel
    file delete $file
    if {![regexp {(-?[0-9]+\.[0-9]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
        return [list none $text]
    }
    return [list $slack $text]
}

# Compare into the convert unit's flag, from anywhere and from the costs
lassign [worst_path -to $flag] flag_slack flag_text
lassign [worst_path -from $costs -to $flag] rule_slack rule_text
if {$flag_slack eq "none"} {
    error "no timed path into [get_full_name $flag]"
}
regexp {Startpoint: (\S+)} $flag_text -> flag_start

# Clock-gate enables of SA, SB, SW, SCOST and LAMBDA
lassign [worst_path -from $costs -to $gates] gate_slack gate_text
if {$gate_slack eq "none"} {
    error "no timed path from the costs to the damping unit's clock gates"
}

set summary [list "less1_q slack $flag_slack ns from $flag_start" \
                  "less1_q slack from the cost registers [expr {$rule_slack eq "none" ? "none (no path)" : "$rule_slack ns"}]" \
                  "damping unit gate enables slack $gate_slack ns from the cost registers"]
set channel [open $::env(REPORT) w]
puts $channel [join $summary \n]
puts $channel $flag_text
if {$rule_slack ne "none"} {
    puts $channel $rule_text
}
puts $channel $gate_text
close $channel
puts [join $summary \n]
