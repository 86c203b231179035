# ============================================================================
# spare_trial.tcl    Spare cells in a placement, with their cost
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_checkpoint [env_or TRIAL_INPUT spares]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

# Spares start on their cluster points. With TRIAL_LOCK set every other
# cell keeps its place, as in a released placement.
set starts [dict create]
set locked {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        dict set starts [$inst getName] [$inst getLocation]
    } elseif {[env_or TRIAL_LOCK 0] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set moves {}
dict for {name start} $starts {
    lassign $start x0 y0
    lassign [[$block findInst $name] getLocation] x y
    lappend moves [expr {[to_microns [expr {abs($x - $x0) + abs($y - $y0)}]]}]
}
set moves [lsort -real $moves]
set total 0.0
foreach move $moves {
    set total [expr {$total + $move}]
}
puts [format "Spare displacement: mean %.1f um, 90th percentile %.1f um, largest %.1f um over %d spares" \
          [expr {$total / max(1, [llength $moves])}] [lindex $moves [expr {int(0.9 * [llength $moves])}]] \
          [lindex $moves end] [llength $moves]]

set region_box [lindex [[[$block findGroup damping] getRegion] getBoundaries] 0]
set region_area [expr {double([$region_box dx]) * [$region_box dy]}]
set cell_area 0.0
set spare_area 0.0
foreach inst [[$block findGroup damping] getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
    }
}
puts [format "Damping region density: %.1f%% with spares, %.1f%% without" \
          [expr {100.0 * $cell_area / $region_area}] [expr {100.0 * ($cell_area - $spare_area) / $region_area}]]

estimate_parasitics -placement
set damping [damping_loop_slack [file join $results_dir trial_damping.rpt]]
puts [format "Placed timing: WNS %.3f ns, damping loop slack %.3f ns" [sta::worst_slack -max] $damping]
