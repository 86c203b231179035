# ============================================================================
# eco_place_refine.tcl    ECO's new cells drawn toward their pins
# ============================================================================

# Sourced by eco_function.tcl once the new cells are legalized, and reads
# its block, new_cells, base_places, region_group, region_box, ctrl_flop
# and improve_flop. Base cells stay locked, so only added cells move.

set refine_rounds 4

proc in_region {inst} {
    lassign [$inst getLocation] x y
    set box $::region_box
    return [expr {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]}]
}

proc join_region {inst} {
    set group [$inst getGroup]
    if {[in_region $inst]} {
        if {$group eq "NULL"} {
            $::region_group addInst $inst
        }
    } elseif {$group ne "NULL" && [$group getName] eq [$::region_group getName]} {
        $::region_group removeInst $inst
    }
}

proc legalize_new_cells {} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {[dict exists $::base_places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

proc new_cell_places {} {
    set places [dict create]
    foreach inst $::new_cells {
        dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}

proc restore_places {places} {
    foreach inst $::new_cells {
        lassign [dict get $places [$inst getName]] x y orient
        $inst setOrient $orient
        $inst setLocation $x $y
        join_region $inst
    }
}

# Middle of the pins that share a net with the cell, its own left out
proc pin_middle {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            if {[[$other getInst] getName] eq [$inst getName]} {
                continue
            }
            lassign [$other getAvgXY] found x y
            if {$found} {
                lappend xs $x
                lappend ys $y
            }
        }
        foreach bterm [$net getBTerms] {
            lassign [$bterm getFirstPinLocation] found x y
            if {$found} {
                lappend xs $x
                lappend ys $y
            }
        }
    }
    if {[llength $xs] == 0} {
        return {}
    }
    return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                 [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

# ----------------------------------------------------------------------------
# New flop on its clock leaf
# ----------------------------------------------------------------------------

# improve_q is put beside the sink of its clock leaf nearest ctrl_q, which
# is ctrl_q itself when the flop joined ctrl_q's leaf. There the leaf's
# wire and the arrival at the leaf's other sinks stay as they were.
lassign [$ctrl_flop getLocation] ctrl_x ctrl_y
set anchor   $ctrl_flop
set anchor_distance -1
foreach iterm [[[$improve_flop findITerm CLK] getNet] getITerms] {
    set sink [$iterm getInst]
    if {![$iterm isInputSignal] || $sink eq $improve_flop} {
        continue
    }
    lassign [$sink getLocation] x y
    set distance [expr {abs($x - $ctrl_x) + abs($y - $ctrl_y)}]
    if {$anchor_distance < 0 || $distance < $anchor_distance} {
        set anchor_distance $distance
        set anchor $sink
    }
}
$improve_flop setLocation {*}[$anchor getLocation]
join_region $improve_flop
legalize_new_cells
lassign [$improve_flop getLocation] flop_x flop_y
lassign [$anchor getLocation] anchor_x anchor_y
puts [format "Place refine: improve_q %.2f um from %s, %.2f um from ctrl_q" \
          [expr {(abs($flop_x - $anchor_x) + abs($flop_y - $anchor_y)) / double($dbu)}] [$anchor getName] \
          [expr {(abs($flop_x - $ctrl_x) + abs($flop_y - $ctrl_y)) / double($dbu)}]]

# ----------------------------------------------------------------------------
# Added cells on the damping loop
# ----------------------------------------------------------------------------

# Each round takes the added cells on the loop's worst path one at a time,
# moves each to the middle of its pins and legalizes it, and keeps the move
# only where the loop's slack on placed wires rises.
lassign [damping_loop_ends] loop_from loop_to
set added_names [dict create]
foreach inst $new_cells {
    dict set added_names [$inst getName] $inst
}

proc loop_slack {from to} {
    estimate_parasitics -placement
    return [get_property [lindex [find_timing_paths -path_delay max -from $from -to $to -group_path_count 1] 0] slack]
}

set best_slack  [loop_slack $loop_from $loop_to]
set start_slack $best_slack
set kept 0
for {set round 1} {$round <= $refine_rounds} {incr round} {
    set on_loop {}
    set path [lindex [find_timing_paths -path_delay max -from $loop_from -to $loop_to -group_path_count 1] 0]
    foreach point [get_property $path points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {$cell eq ""} {
            continue
        }
        set name [get_full_name $cell]
        if {[dict exists $added_names $name] && $name ni $on_loop} {
            lappend on_loop $name
        }
    }

    set round_kept 0
    foreach name $on_loop {
        set inst [dict get $added_names $name]
        set middle [pin_middle $inst]
        if {$middle eq {}} {
            continue
        }
        set places [new_cell_places]
        set master [$inst getMaster]
        lassign $middle x y
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        join_region $inst
        legalize_new_cells
        set slack [loop_slack $loop_from $loop_to]
        if {$slack > $best_slack + 0.001} {
            puts [format "Place refine: %s moved, loop slack %.3f to %.3f ns" $name $best_slack $slack]
            set best_slack $slack
            incr round_kept
        } else {
            restore_places $places
        }
    }
    incr kept $round_kept
    puts "Place refine: round $round, [llength $on_loop] added cells on the worst loop path, $round_kept moved"
    if {$round_kept == 0} {
        break
    }
}

# ----------------------------------------------------------------------------
# Off-loop loads of added cells
# ----------------------------------------------------------------------------

# An added cell on the loop that also drives pins off the loop, such as the
# compare unit's select west of the region, gets a buffer beside it for
# those pins, so that it drives only the loop's pin and a short wire. A
# buffer is kept only where the loop's slack rises and the worst setup
# slack does not fall.
set isolate_cell  sg13g2_buf_1
set isolate_count 0
for {set round 1} {$round <= $refine_rounds} {incr round} {
    set path   [lindex [find_timing_paths -path_delay max -from $loop_from -to $loop_to -group_path_count 1] 0]
    set points [get_property $path points]
    set trials {}
    for {set index 0} {$index + 1 < [llength $points]} {incr index} {
        set out_pin [get_property [lindex $points $index] pin]
        set next_pin [get_property [lindex $points [expr {$index + 1}]] pin]
        if {[get_property $out_pin direction] ne "output"} {
            continue
        }
        set cell [get_cells -quiet -of_objects $out_pin]
        if {$cell eq "" || ![dict exists $added_names [get_full_name $cell]]} {
            continue
        }
        set net [get_nets -of_objects $out_pin]
        set off_loop {}
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[get_property $pin direction] eq "input" && [get_full_name $pin] ne [get_full_name $next_pin]} {
                lappend off_loop $pin
            }
        }
        if {[llength $off_loop] > 0} {
            lappend trials [list [get_full_name $cell] $net $off_loop]
        }
    }

    set round_kept 0
    foreach trial $trials {
        lassign $trial name net off_loop
        set driver   [dict get $added_names $name]
        set db_net   [sta::sta_to_db_net $net]
        set setup    [sta::worst_slack -max]
        set places   [new_cell_places]
        set buffer_name "eco_isolate_$isolate_count"
        lassign [$driver getLocation] x y
        insert_buffer -buffer_cell $isolate_cell -net $net -load_pins $off_loop \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name $buffer_name -net_name "${buffer_name}_net"
        set buffer_net [[sta::sta_to_db_pin [lindex $off_loop 0]] getNet]
        set buffer ""
        foreach iterm [$buffer_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set buffer [$iterm getInst]
            }
        }
        if {$buffer eq "" || [[$buffer getMaster] getName] ne $isolate_cell} {
            error "no $isolate_cell drives [get_full_name [lindex $off_loop 0]] after the buffer was inserted"
        }
        set buffer_name [$buffer getName]
        lappend ::new_cells $buffer
        dict set added_names $buffer_name $buffer
        join_region $buffer
        legalize_new_cells
        set slack [loop_slack $loop_from $loop_to]
        if {$slack > $best_slack + 0.005 && [sta::worst_slack -max] >= $setup - 1e-4} {
            puts [format "Place refine: %s buffered for %d off-loop pins, loop slack %.3f to %.3f ns" \
                      $name [llength $off_loop] $best_slack $slack]
            set best_slack $slack
            incr round_kept
            incr isolate_count
            continue
        }

        # Taken back: the loads return to the driver's net
        foreach iterm [$buffer_net getITerms] {
            if {[[$iterm getInst] getName] ne $buffer_name} {
                $iterm disconnect
                $iterm connect $db_net
            }
        }
        set ::new_cells [lsearch -all -inline -not -exact $::new_cells $buffer]
        dict unset added_names $buffer_name
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $buffer_net
        restore_places $places
    }
    puts "Place refine: round $round of off-loop buffers, [llength $trials] tried, $round_kept kept"
    if {$round_kept == 0} {
        break
    }
}

legalize_new_cells
check_placement -verbose
set end_slack [loop_slack $loop_from $loop_to]
puts [format "Place refine: %d moves and %d buffers kept, loop slack %.3f to %.3f ns on placed wires" \
          $kept $isolate_count $start_slack $end_slack]
