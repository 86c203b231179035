# ============================================================================
# eco_timing.tcl    Timing ECO on the routed database
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
read_checkpoint route
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

proc routed_violations {stage} {
    extract_corners $stage
    set limits [count_limit_violations [file join $::results_dir ${stage}_limits.rpt]]

    set setup [sta::worst_slack -max]
    set hold  [sta::worst_slack -min]
    puts [format "%s: setup WNS %.3f ns, hold WNS %.3f ns, %d slew, capacitance or fanout violations" \
              $stage $setup $hold $limits]
    return [expr {$setup < $::setup_margin || $hold < 0 || $limits > 0}]
}

set failing [routed_violations eco_before]

# ----------------------------------------------------------------------------
# Repair and incremental routing
# ----------------------------------------------------------------------------

# Extraction drops the router's patches from the database in memory, so a
# clean route is passed on from its file, and a repaired one is written
# before it is extracted again.
if {!$failing} {
    puts "ECO: nothing fails, the routed database is passed on unchanged"
    file copy -force [file join $results_dir route.odb] [file join $results_dir eco.odb]

    # The copy keeps the routed database's date, which would leave the
    # checkpoint older than this stage's stamp and rerun the stage at every
    # make.
    file mtime [file join $results_dir eco.odb] [clock seconds]
    report_stage eco
    exit
}

set round 0
while {$failing && $round < $eco_rounds} {
    incr round

    global_route -start_incremental
    repair_design -slew_margin 10 -cap_margin 10

    set_damping_budget
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
    if {[info exists power_weight]} {
        repair_design -slew_margin 10 -cap_margin 10
    }

    # A round that setup or the limits started pads hold only where it
    # misses in a revision that counts every hold cell's power.
    if {![info exists eco_hold_when_missed] || [sta::worst_slack -min] < 0.0} {
        repair_timing -hold -hold_margin $hold_margin
    }
    clear_damping_budget

    detailed_placement
    check_placement -verbose
    global_route -end_incremental

    set_thread_count $route_threads
    detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
        -output_drc [file join $results_dir eco_drc.rpt] -verbose 1
    set_thread_count $threads

    write_checkpoint eco
    set failing [routed_violations eco_round$round]
}
if {$failing} {
    puts "ECO: setup short of the aim or other violations after $round rounds"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_stage eco
