# ============================================================================
# eco_function.tcl    Improvement-rule ECO on the routed base database
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source $::env(LAYOUT_HOOKS)

set base_dir    [file normalize [env_or BASE_RESULTS_DIR [file join $project_root build talca_ve]]]
set eco_netlist [env_or ECO_NETLIST [file join $results_dir eco_target.v]]
set eco_start   [env_or ECO_START eco]

set ::clock_tree_built 1
read_libraries
read_db [file join $base_dir $eco_start.odb]
read_sdc $sdc_func
source $platform_dir/setRC.tcl
set_dont_use $dont_use
keep_sram_ties
set_routing_layers -signal $min_signal_layer-$max_signal_layer

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Base placement, by instance name
set base_places [dict create]
foreach inst [$block getInsts] {
    dict set base_places [$inst getName] [$inst getLocation]
}

report_stage eco_base

# ----------------------------------------------------------------------------
# Netlist change
# ----------------------------------------------------------------------------

# The target netlist carries the base's scan, so only the logic that the
# RTL patch changed differs. Cells that still serve keep their places and
# wires.
global_route -start_incremental
set changed_nets [eco_change_netlist $eco_netlist]
puts "ECO netlist: $changed_nets nets with other pins"

# The new flop takes the clock leaf, reset net and scan enable net of
# ctrl_q, its neighbour in the register and the chain.
set ctrl_flop    [$block findInst {u_csr.ctrl_q$_DFFE_PP0P_}]
set improve_flop [$block findInst {u_csr.improve_q$_DFFE_PP1P_}]
if {$ctrl_flop eq "NULL" || $improve_flop eq "NULL"} {
    error "ctrl_q or improve_q is missing after the netlist change"
}

# The flop joins ctrl_q's clock leaf, which the base's tree leaves at
# least one pin below the cells' fanout limit of 8 (cts.tcl). A full leaf
# stops the change, since the tree is frozen.
set leaf_limit 8
set clock_leaf [[$ctrl_flop findITerm CLK] getNet]
set leaf_loads 0
foreach iterm [$clock_leaf getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $improve_flop} {
        incr leaf_loads
    }
}
if {$leaf_loads >= $leaf_limit} {
    error "ctrl_q's clock leaf [$clock_leaf getName] drives $leaf_loads pins, leaving no room for improve_q"
}

foreach pin {CLK RESET_B SCE} {
    if {$pin eq "CLK"} {
        set net $clock_leaf
    } else {
        set net [[$ctrl_flop findITerm $pin] getNet]
    }
    set iterm [$improve_flop findITerm $pin]
    set old   [$iterm getNet]
    if {$old ne $net} {
        $iterm disconnect
        $iterm connect $net
        puts "improve_q/$pin moved from [$old getName] to [$net getName]"
    }
}

# The netlist change may give a base cell's name to a gate of other
# function and place it near its new pins, off the site grid. Such a cell
# is legalized as a new one, and counts as moved below.
set replaced {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $base_places $name] && [dict get $base_places $name] ne [$inst getLocation]} {
        dict unset base_places $name
        lappend replaced $name
    }
}
puts "Base names placed again by the netlist change: [llength $replaced]"
foreach name $replaced {
    puts "  $name"
}

# Nets that lost every pin go with their wires
set empty_nets 0
foreach net [$block getNets] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && ![$net isSpecial]} {
        odb::dbNet_destroy $net
        incr empty_nets
    }
}
puts "Empty nets removed: $empty_nets"

# ----------------------------------------------------------------------------
# Fanout of base nets
# ----------------------------------------------------------------------------

# The new gates read base nets, and a few of those then drive more pins
# than the cells' fanout limit of 8. Only those nets are repaired, so no
# other base net gets a buffer.
set max_fanout 8
set overloaded {}
set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads > $max_fanout} {
        lappend overloaded $net
    } elseif {![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
puts "Nets over the fanout limit: [llength $overloaded]"
foreach net $overloaded {
    puts "  [$net getName]"
}
# Base cells are locked through the repair as well. Unlocked, the repair
# resized a driver and shifted its neighbours by a few sites to make room
# for its buffers.
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $base_places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
if {[llength $overloaded] > 0} {
    estimate_parasitics -placement
    repair_design -max_utilization 100
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach net $held {
    $net setDoNotTouch 0
}

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------

# New cells that land in the damping region join its group, since the
# region is exclusive. Every base cell is locked while the new ones are
# legalized.
set region_group [$block findGroup damping]
set region_box   [lindex [[$region_group getRegion] getBoundaries] 0]
set new_cells {}
set joined 0
foreach inst [$block getInsts] {
    if {[dict exists $base_places [$inst getName]]} {
        continue
    }
    lappend new_cells $inst
    lassign [$inst getLocation] x y
    if {$x >= [$region_box xMin] && $x < [$region_box xMax] &&
        $y >= [$region_box yMin] && $y < [$region_box yMax]} {
        $region_group addInst $inst
        incr joined
    }
}
puts "New cells: [llength $new_cells], $joined of them in the damping region"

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

# New cells drawn toward their pins, where the configuration asks
if {[env_or ECO_PLACE_REFINE 0]} {
    source [file join $project_root flow eco_place_refine.tcl]
}

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $base_places $name] && [dict get $base_places $name] ne [$inst getLocation]} {
        incr moved
    }
}
incr moved [llength $replaced]
puts "Base cells off their places: $moved"
set moved_max [env_or ECO_MOVED_MAX -1]
if {$moved_max >= 0 && $moved > $moved_max} {
    error "the ECO moved $moved base cells, more than $moved_max"
}

# Nets of the new cells are routed again
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
global_route -end_incremental
estimate_parasitics -global_routing
report_stage eco_placed

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set_thread_count $route_threads
set route_start [clock seconds]
detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
    -output_drc [file join $results_dir eco_route_drc.rpt] -verbose 1
puts "detailed_route: [expr {[clock seconds] - $route_start}] s on $route_threads threads"
set_thread_count $threads

set antenna_count [check_antennas -report_file [file join $results_dir eco_antenna.rpt]]
if {$antenna_count > 0} {
    repair_antennas -iterations 3

    # Diodes are legalized with every base cell locked, as above.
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
    set_thread_count $route_threads
    detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
        -output_drc [file join $results_dir eco_route_drc.rpt] -verbose 1
    set_thread_count $threads
    set antenna_count [check_antennas -report_file [file join $results_dir eco_antenna.rpt]]
}

set drc_count  [check_routed_rules [file join $results_dir eco_drc.rpt]]
set open_count [count_wiring_faults]
puts "ECO routed: $drc_count DRC violations, $antenna_count antenna violations, $open_count wiring faults"

write_checkpoint eco
write_def [file join $results_dir eco.def]
extract_corners eco_routed
report_stage eco_routed

# Added cells on the damping loop sized up, where the configuration asks
if {[env_or ECO_SIZE_LOOP 0]} {
    source [file join $project_root flow eco_size_loop.tcl]
}

# Limits on the extracted layout
set limit_count [count_limit_violations [file join $results_dir eco_routed_limits.rpt]]
puts "ECO limits: $limit_count slew, capacitance or fanout violations"

set failing [expr {$drc_count + $antenna_count + $open_count + $limit_count}]
if {$failing > 0} {
    error "the ECO leaves $failing DRC, antenna, wiring or limit faults"
}
