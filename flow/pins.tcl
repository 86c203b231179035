# ============================================================================
# pins.tcl    Port placement on the north and south edges
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_checkpoint floorplan

# ----------------------------------------------------------------------------
# Centre column between the lane groups
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
lassign [centre_column] column_lx column_ux
set middle    [expr {($column_lx + $column_ux) / 2}]
puts [format "Centre column %.2f to %.2f um" $column_lx $column_ux]

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

set north  {}
set centre {}
set south  {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set placed 0
    foreach pattern $north_ports {
        if {[string match $pattern $name]} {
            lappend north $name
            set placed 1
        }
    }
    if {!$placed && $name in $middle_ports} {
        lappend centre $name
        set placed 1
    }
    if {!$placed} {
        lappend south $name
    }
}
puts "Ports: [llength $north] north, [llength $centre] at the middle of the south edge, [llength $south] south"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The pin placer orders pins by the cells that they reach, so another
# netlist in the same outline would get another order. A configuration
# that keeps the base's pins replays the base's placement instead.
if {$pin_placement eq ""} {
    set centre_half [expr {[llength $centre] * 4 * $pin_spacing}]

    set_io_pin_constraint -pin_names $north -region [format "top:%.2f-%.2f" $column_lx $column_ux]
    set_io_pin_constraint -pin_names $centre -region [format "bottom:%.2f-%.2f" \
        [expr {$middle - $centre_half}] [expr {$middle + $centre_half}]]
    set_io_pin_constraint -pin_names $south -region [format "bottom:%.2f-%.2f" $column_lx $column_ux]

    place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer \
        -min_distance $pin_spacing -exclude left:* -exclude right:*
} else {
    if {[info exists pin_replay_middle]} {
        # Pins of a wider outline keep the order and the offsets from the
        # centre column's middle that they had in the replayed one.
        set shift [expr {$site_width * round(($middle - $pin_replay_middle) / $site_width)}]
        set replayed 0
        set channel [open $pin_placement]
        foreach line [split [read $channel] \n] {
            if {[regexp {^place_pin (.*) -location \{(\S+) (\S+)\}(.*)$} $line -> head x y tail]} {
                place_pin {*}$head -location [list [expr {$x + $shift}] $y] {*}$tail
                incr replayed
            }
        }
        close $channel
        set expected [expr {[llength $north] + [llength $centre] + [llength $south]}]
        if {$replayed != $expected} {
            error "$replayed pins replayed from $pin_placement, $expected ports"
        }
        puts [format "Pins shifted by %.2f um" $shift]
    } else {
        source $pin_placement
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            $bpin setPlacementStatus PLACED
        }
    }
    puts "Pins replayed from $pin_placement"
}

write_pin_placement [file join $results_dir pin_placement.tcl]
write_checkpoint pins
