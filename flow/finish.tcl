# ============================================================================
# finish.tcl    Fill, final checks and hand-off files
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
read_checkpoint [expr {[info exists finish_input] ? $finish_input : "eco"}]

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------

filler_placement $fill_cells
global_connect

set block [ord::get_db_block]
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr floating
        }
    }
}
if {$floating > 0} {
    error "$floating supply pins are on no net"
}

# ----------------------------------------------------------------------------
# Final checks
# ----------------------------------------------------------------------------

check_placement -verbose

set drc_report [file join $results_dir final_drc.rpt]
set drc_count [check_routed_rules $drc_report]

set antenna_count [check_antennas -report_file [file join $results_dir final_antenna.rpt]]
puts "Final: $drc_count DRC violations, $antenna_count antenna violations"
if {$drc_count > 0 || $antenna_count > 0} {
    error "the final layout has $drc_count DRC and $antenna_count antenna violations"
}

# ----------------------------------------------------------------------------
# Database, layout and netlist
# ----------------------------------------------------------------------------

write_checkpoint final
write_def [file join $results_dir final.def]
write_verilog -remove_cells $fill_cells [file join $results_dir final.v]

# ----------------------------------------------------------------------------
# Parasitics and final timing
# ----------------------------------------------------------------------------

extract_corners final
report_stage final

# Global routing may leave setup short for the routed timing ECO, which
# must have closed it by now.
set final_setup [sta::worst_slack -max]
set final_hold  [sta::worst_slack -min]
if {$final_setup < 0.0 || $final_hold < 0.0} {
    error [format "the final layout misses timing: setup WNS %.3f ns, hold WNS %.3f ns" $final_setup $final_hold]
}

set cell_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_SPACER"} {
        incr cell_count
        set cell_area [expr {$cell_area + [to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
    }
}
puts [format "Final: %d standard cells without fill, %.0f um2" $cell_count $cell_area]
