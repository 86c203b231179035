# ============================================================================
# spare_eco_diff.tcl    Cells and connections that a change needs
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source $::env(LAYOUT_HOOKS)

# A scratch session: the spare base takes on the target netlist, and the
# differences are written out for the spare assignment. No database is
# saved.
set base_dir    [file normalize [env_or BASE_RESULTS_DIR [file join $project_root build talca_ve_sp]]]
set eco_netlist [env_or ECO_NETLIST [file join $results_dir eco_target.v]]
set spare_flop  $::env(SPARE_FLOP)
set diff_file   [file join $results_dir eco_diff.txt]

set ::clock_tree_built 1
read_libraries
read_db [file join $base_dir final.odb]
read_sdc $sdc_func
source $platform_dir/setRC.tcl
set_dont_use $dont_use
keep_sram_ties

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Spares out
# ----------------------------------------------------------------------------

# The spares are taken out first, so that the change can neither use nor
# remove them. The flop that becomes the new register stays.
foreach net [$block getNets] {
    if {[$net isDoNotTouch] && [string match spare_* [$net getName]]} {
        $net setDoNotTouch 0
    }
}
set spare_nets [dict create]
set removed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || $name eq $spare_flop} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set spare_nets [$net getName] $net
        }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
}
foreach net [dict values $spare_nets] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        $net setDoNotTouch 0
        odb::dbNet_destroy $net
    }
}
puts "Spares taken out: $removed"

# ----------------------------------------------------------------------------
# Change
# ----------------------------------------------------------------------------

proc snapshot {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set pins {}
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type eq "POWER" || $type eq "GROUND"} {
                continue
            }
            set net [$iterm getNet]
            lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "-" : [$net getName]}]
        }
        dict set cells [$inst getName] [list [[$inst getMaster] getName] $pins]
    }
    return $cells
}

set before [snapshot]
set changed_nets [eco_change_netlist $eco_netlist]
puts "Target netlist: $changed_nets nets with other pins"
set after [snapshot]

set channel [open $diff_file w]
puts $channel "# added CELL MASTER X Y, then pin PIN NET; removed CELL MASTER; changed CELL PIN OLD NEW"
set counts [dict create added 0 removed 0 changed 0]
dict for {name cell} $after {
    lassign $cell master pins
    if {![dict exists $before $name]} {
        lassign [[$block findInst $name] getLocation] x y
        puts $channel [format "added %s %s %.3f %.3f" $name $master [to_microns $x] [to_microns $y]]
        foreach {pin net} $pins {
            puts $channel "pin $name $pin $net"
        }
        dict incr counts added
        continue
    }
    lassign [dict get $before $name] old_master old_pins

    # A resized cell is written as the old one removed and a new one added,
    # since a spare of the new type must take its place.
    if {$old_master ne $master} {
        lassign [[$block findInst $name] getLocation] x y
        puts $channel [format "added %s__resized %s %.3f %.3f" $name $master [to_microns $x] [to_microns $y]]
        foreach {pin net} $pins {
            puts $channel "pin ${name}__resized $pin $net"
        }
        puts $channel "removed $name $old_master"
        dict incr counts added
        dict incr counts removed
        continue
    }
    foreach {pin net} $pins {
        set old [dict get $old_pins $pin]
        if {$old ne $net} {
            puts $channel "changed $name $pin $old $net"
            dict incr counts changed
        }
    }
}
dict for {name cell} $before {
    if {![dict exists $after $name]} {
        puts $channel "removed $name [lindex $cell 0]"
        dict incr counts removed
    }
}
close $channel
puts "Change: [dict get $counts added] cells added, [dict get $counts removed] removed, [dict get $counts changed] pins moved"
