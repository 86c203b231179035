# ============================================================================
# eco_shift_hold.tcl    Scan shift hold ECO on the routed database
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

# The flow times the functional mode only. In scan shift a port's hold is
# judged against the tree's reference pin, and a chain's first flop on a
# late gated branch can miss it by a few ps at the fast corner, so the
# routed database is timed once more under the shift constraints.
set sdc_func [file join $project_root constraints shift.sdc]
set ::clock_tree_built 1
read_checkpoint eco
set_routing_layers -signal $min_signal_layer-$max_signal_layer

proc shift_hold {stage} {
    extract_corners $stage
    set hold [sta::worst_slack -min]
    puts [format "%s: shift hold WNS %.3f ns, TNS %.3f ns" $stage $hold [sta::total_negative_slack -min]]
    report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 \
        > [file join $::results_dir ${stage}_hold.rpt]
    return $hold
}

set hold [shift_hold eco_shift_before]

# ----------------------------------------------------------------------------
# Delay cells after the scan inputs
# ----------------------------------------------------------------------------

# Only the paths from the scan input ports are padded, each by one delay
# cell at its end pin. A general hold repair in this mode also padded the
# SRAM data inputs, which the functional mode times.
set short {}
foreach port [get_ports scan_in*] {
    foreach path [find_timing_paths -from $port -path_delay min -corner fast -group_path_count 20 \
                      -endpoint_path_count 1] {
        if {[get_property $path slack] < $shift_hold_margin} {
            lappend short [get_full_name [get_property $path endpoint]]
        }
    }
}
set short [lsort -unique $short]
puts "Shift hold ECO: [llength $short] scan input paths below [format %.3f $shift_hold_margin] ns"

if {$short eq {}} {
    if {$hold < 0.0} {
        error "eco_shift_hold: shift hold misses by [format %.3f [expr {-$hold}]] ns away from the scan inputs"
    }
    puts "Shift hold ECO: the routed database is passed on unchanged"
    file copy -force [file join $results_dir eco.odb] [file join $results_dir eco_shift.odb]
    file mtime [file join $results_dir eco_shift.odb] [clock seconds]
    exit
}

global_route -start_incremental
set index 0
foreach pin $short {
    insert_buffer -buffer_cell $shift_hold_cell -load_pins [get_pins $pin] \
        -buffer_name shift_hold_$index -net_name shift_hold_$index
    puts "Shift hold ECO: $shift_hold_cell before $pin"
    incr index
}

# On a frozen layout only the delay cells may move, so every other cell is
# locked while they are legalized.
set locked {}
if {[env_or ECO_FROZEN 0]} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match shift_hold_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental

set_thread_count $route_threads
detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
    -output_drc [file join $results_dir eco_shift_drc.rpt] -verbose 1
set_thread_count $threads

write_checkpoint eco_shift
set hold [shift_hold eco_shift]
if {$hold < 0.0} {
    error "eco_shift_hold: shift hold still misses by [format %.3f [expr {-$hold}]] ns"
}
