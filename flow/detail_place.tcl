# ============================================================================
# detail_place.tcl    Repair, legal placement and placed timing
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_checkpoint scan_stitch

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

# repair_design builds the scan_en and test_mode trees here. Repair passes
# over ports under case analysis, so both are freed for this step and held
# at 0 again afterwards, as the functional constraints hold them.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 $test_ports

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

detailed_placement
improve_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Setup repair at the slow corner
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1 -repair_tns 100
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Placed timing
# ----------------------------------------------------------------------------

estimate_parasitics -placement

set report [file join $results_dir place_timing.rpt]
report_worst_slack -max -digits 3 > $report
report_tns -digits 3 >> $report
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 >> $report

lassign [damping_loop] sources sinks logic
set damping_path [regsub {[^.]*$} [[lindex $sources 0] getName] ""]
set operands {}
foreach inst $sinks {
    if {[string first $damping_path [$inst getName]] != 0} {
        lappend operands [get_cells -quiet [$inst getName]]
    }
}
set from [get_cells [lmap inst $sources {$inst getName}]]
puts "Damping loop: [llength $sources] cost registers, [llength $sinks] flops reached, [llength $operands] outside the damping unit"

set damping_report [file join $results_dir place_damping.rpt]
report_checks -path_delay max -corner slow -from $from -to $operands -digits 3 > $damping_report
report_checks -path_delay max -corner slow -from $from -to $operands -group_path_count 5 \
    -endpoint_path_count 1 -format end -digits 3 >> $damping_report

set damping_slack ""
foreach path [find_timing_paths -path_delay max -from $from -to $operands -group_path_count 1] {
    set damping_slack [get_property $path slack]
}

puts [format "Placed: WNS %.3f ns, TNS %.3f ns, damping loop slack %.3f ns" \
          [sta::worst_slack -max] [sta::total_negative_slack -max] $damping_slack]

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set core_area [expr {[to_microns [[$block getCoreArea] dx]] * [to_microns [[$block getCoreArea] dy]]}]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
}
puts [format "Placed utilization %.1f%% (%d instances)" [expr {100.0 * $cell_area / $core_area}] [llength [$block getInsts]]]

check_constraints place
check_macros
check_supplies

write_checkpoint place
write_def [file join $results_dir place.def]
write_verilog [file join $results_dir place.v]
