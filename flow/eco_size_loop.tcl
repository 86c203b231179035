# ============================================================================
# eco_size_loop.tcl    ECO's new cells on the damping loop sized up
# ============================================================================

# Sourced by eco_function.tcl once the change is routed, extracted and
# written, and reads its block, new_cells and base_places. Only added
# cells are sized, so the count of changed cells stays as it is.

set size_min_gain 0.005
set size_rounds   12

lassign [damping_loop_ends] loop_from loop_to
set added_names [dict create]
foreach inst $new_cells {
    dict set added_names [$inst getName] 1
}

proc loop_worst_path {from to} {
    return [lindex [find_timing_paths -path_delay max -from $from -to $to -group_path_count 1] 0]
}

# Drive strengths of a cell's own family, the dont-use cells left out
proc size_choices {master} {
    if {![regexp {^(.*)_([0-9]+)$} $master -> family]} {
        return {}
    }
    set choices {}
    foreach lib_cell [get_lib_cells -quiet */${family}_*] {
        set name [get_name $lib_cell]
        if {[regexp "^${family}_\[0-9\]+\$" $name] && $name ne $master && $name ni $::dont_use} {
            lappend choices $name
        }
    }
    return [lsort -unique $choices]
}

# ----------------------------------------------------------------------------
# Sizing on extracted wires
# ----------------------------------------------------------------------------

# Each round tries every other drive strength of each added cell on the
# worst loop path and keeps the one that gains most. A choice that lowers
# the worst setup or hold slack anywhere is refused, because a larger cell
# loads its driver, which may be a base cell on another path.
global_route -start_incremental
set loop_start [get_property [loop_worst_path $loop_from $loop_to] slack]
set resized [dict create]
for {set round 1} {$round <= $size_rounds} {incr round} {
    set path       [loop_worst_path $loop_from $loop_to]
    set loop_slack [get_property $path slack]
    set setup      [sta::worst_slack -max]
    set hold       [sta::worst_slack -min]

    set on_path {}
    foreach point [get_property $path points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {$cell ne "" && [dict exists $added_names [get_full_name $cell]] && [get_full_name $cell] ni $on_path} {
            lappend on_path [get_full_name $cell]
        }
    }

    set best {}
    set best_slack [expr {$loop_slack + $size_min_gain}]
    foreach name $on_path {
        set master [get_property [get_cells $name] ref_name]
        foreach choice [size_choices $master] {
            replace_cell $name $choice
            set trial_slack [get_property [loop_worst_path $loop_from $loop_to] slack]
            if {$trial_slack > $best_slack && [sta::worst_slack -max] >= $setup - 1e-4 &&
                [sta::worst_slack -min] >= $hold - 1e-4} {
                set best [list $name $master $choice]
                set best_slack $trial_slack
            }
            replace_cell $name $master
        }
    }
    if {$best eq {}} {
        break
    }
    lassign $best name master choice
    replace_cell $name $choice
    if {![dict exists $resized $name]} {
        dict set resized $name $master
    }
    puts [format "Loop sizing: %s %s to %s, loop slack %.3f to %.3f ns" $name $master $choice $loop_slack $best_slack]
}
set loop_end [get_property [loop_worst_path $loop_from $loop_to] slack]
puts [format "Loop sizing: %d added cells resized, loop slack %.3f to %.3f ns on the routed extraction" \
          [dict size $resized] $loop_start $loop_end]

# ----------------------------------------------------------------------------
# Placement and routing of the resized cells
# ----------------------------------------------------------------------------

# As for the change, base cells stay locked, so only added cells move.
set added_places [dict create]
foreach inst $new_cells {
    dict set added_places [$inst getName] [$inst getLocation]
}
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $base_places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set touched 0
foreach inst $new_cells {
    set name [$inst getName]
    if {![dict exists $resized $name] && [dict get $added_places $name] eq [$inst getLocation]} {
        continue
    }
    incr touched
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
puts "Loop sizing: $touched added cells resized or moved, their nets routed again"
global_route -end_incremental

set_thread_count $route_threads
detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
    -output_drc [file join $results_dir eco_sized_route_drc.rpt] -verbose 1
set_thread_count $threads

set antenna_count [check_antennas -report_file [file join $results_dir eco_sized_antenna.rpt]]
set drc_count     [check_routed_rules [file join $results_dir eco_sized_drc.rpt]]
set open_count    [count_wiring_faults]
puts "ECO sized: $drc_count DRC violations, $antenna_count antenna violations, $open_count wiring faults"

write_checkpoint eco
write_def [file join $results_dir eco.def]
extract_corners eco_sized
report_stage eco_sized
