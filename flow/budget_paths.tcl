# ============================================================================
# budget_paths.tcl    Worst paths of the floorplan budget's classes
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

# Environment
#   BUDGET_STAGE    checkpoint to time, default cts
#   BUDGET_REPORT   report, default RESULTS_DIR/budget_STAGE.rpt

set stage  [env_or BUDGET_STAGE cts]
set report [env_or BUDGET_REPORT [file join $results_dir budget_$stage.rpt]]

set ::clock_tree_built 1
read_checkpoint $stage
set_propagated_clock [all_clocks]
if {$stage eq "final"} {
    foreach corner {slow fast} {
        read_spef -corner $corner [file join $results_dir final_$corner.spef]
    }
} elseif {$stage in {global_route route eco}} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Path classes
# ----------------------------------------------------------------------------

set srams      [get_cells -quiet * -filter "ref_name == $sram_master"]
set sram_clock [get_pins -of_objects $srams -filter "name == $sram_clock_pin"]
set sram_in    [get_pins -of_objects $srams -filter "direction == input && name != $sram_clock_pin"]

proc registers_under {pattern} {
    set cells {}
    foreach cell [all_registers -cells] {
        if {[string match $pattern [get_full_name $cell]] &&
            [get_property $cell ref_name] ne $::sram_master} {
            lappend cells $cell
        }
    }
    if {$cells eq {}} {
        error "budget_paths: no register matches $pattern"
    }
    return $cells
}
set lane_regs  [registers_under g_lane*]
set fit_regs   [registers_under u_fit_engine.*]
set sum_regs   [registers_under g_accumulator*]
set front_regs [registers_under u_frontend.*]

set classes [list \
    "SRAM read"               [list -from $sram_clock -to $lane_regs] \
    "SRAM inputs"             [list -to $sram_in] \
    "gate sums to lanes"      [list -from $sum_regs -to $lane_regs] \
    "front end to lanes"      [list -from $front_regs -to $lane_regs] \
    "read data to fit engine" [list -from $lane_regs -to $fit_regs] \
    "fit engine to lanes"     [list -from $fit_regs -to $lane_regs]]

# ----------------------------------------------------------------------------
# Worst path of each class, with its cell, wire and clock parts
# ----------------------------------------------------------------------------

# A step into an input pin is wire, into an output pin the cell's arc.
proc split_delays {path} {
    set cell 0.0
    set wire 0.0
    set previous ""
    foreach point [get_property $path points] {
        set pin     [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne ""} {
            set step [expr {$arrival - $previous}]
            if {[get_property $pin direction] eq "input"} {
                set wire [expr {$wire + $step}]
            } else {
                set cell [expr {$cell + $step}]
            }
        }
        set previous $arrival
    }
    return [list $cell $wire]
}

set channel [open $report w]
puts $channel [format "%-24s %-5s %8s %8s %8s %8s  %s" class check slack start cells wires endpoint]
foreach {label arguments} $classes {
    foreach {check corner} {max slow min fast} {
        set paths [find_timing_paths {*}$arguments -path_delay $check -corner $corner -group_path_count 1]
        if {[llength $paths] == 0} {
            puts $channel [format "%-24s %-5s %8s" $label $check none]
            continue
        }
        set path [lindex $paths 0]
        lassign [split_delays $path] cell wire
        set launch [get_property [lindex [get_property $path points] 0] arrival]
        puts $channel [format "%-24s %-5s %8.3f %8.3f %8.3f %8.3f  %s" $label $check [get_property $path slack] \
                           $launch $cell $wire [get_full_name [get_property $path endpoint]]]
    }
}
close $channel
puts "Budget paths of $stage in $report"
