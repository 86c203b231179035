# ============================================================================
# hold_trace.tcl    Hold cells traced to their flops and clock leaves
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

# Environment
#   RESULTS_DIR     routed database final.odb with final_slow.spef and
#                   final_fast.spef
#   HOLD_REPORT     report, default RESULTS_DIR/hold_trace.rpt
#   HOLD_PATTERN    instance names of the hold cells, default hold*

set database     [file join $results_dir final.odb]
set report       [env_or HOLD_REPORT [file join $results_dir hold_trace.rpt]]
set hold_pattern [env_or HOLD_PATTERN hold*]
set spefs        [dict create slow [file join $results_dir final_slow.spef] fast [file join $results_dir final_fast.spef]]

foreach input [list $database {*}[dict values $spefs] $sdc_func] {
    if {![file isfile $input] || [file size $input] == 0} {
        error "hold_trace: missing or empty input $input"
    }
}

# ----------------------------------------------------------------------------
# Routed database and timing
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_libraries
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
    error "hold_trace: $database holds no block"
}

# The constraints name their helper files from the project's root.
cd $project_root
read_sdc $sdc_func
set_propagated_clock [all_clocks]
dict for {corner spef} $spefs {
    read_spef -corner $corner $spef
}
if {[llength [get_clocks -quiet clk]] == 0} {
    error "hold_trace: $sdc_func defines no clock clk"
}

# ----------------------------------------------------------------------------
# Netlist walks
# ----------------------------------------------------------------------------

proc is_hold_cell {inst} {
    return [string match $::hold_pattern [$inst getName]]
}

proc is_buffer {inst} {
    return [expr {[is_hold_cell $inst] || [regexp $::port_buffer_pattern [[$inst getMaster] getName]]}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Names as the timer gives them, without the database's escapes
proc plain {name} {
    return [string map {\\ {}} $name]
}

# The database escapes the brackets of some names and not of others.
proc find_instance {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {[ \\[ ] \\]} [plain $name]]]
    }
    return $inst
}

# Loads past buffers and hold cells: instance pins as name, ports as
# port:name.
proc end_pins {inst} {
    set ends {}
    set front [list [[output_iterm $inst] getNet]]
    set seen [dict create]
    while {[llength $front] > 0} {
        set next {}
        foreach net $front {
            if {[dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            foreach bterm [$net getBTerms] {
                lappend ends "port:[$bterm getName]"
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set load [$iterm getInst]
                set out [output_iterm $load]
                if {[is_buffer $load] && $out ne ""} {
                    lappend next [$out getNet]
                } else {
                    lappend ends [pin_name $iterm]
                }
            }
        }
        set front $next
    }
    return $ends
}

# First driver before buffers and hold cells, as its pin or port:name
proc start_pin {inst} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [[input_iterm $inst] getNet]
        foreach bterm [$net getBTerms] {
            return "port:[$bterm getName]"
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return "none"
        }
        set inst [$driver getInst]
        if {![is_buffer $inst] || [input_iterm $inst] eq ""} {
            return [pin_name $driver]
        }
    }
    return "none"
}

# Instance that drives the clock pin of a flop or macro, the clock leaf
proc clock_leaf {inst_name} {
    set inst [find_instance $inst_name]
    if {$inst eq "NULL"} {
        return "-"
    }
    foreach pin_name {CLK A_CLK} {
        set iterm [$inst findITerm $pin_name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            foreach bterm [[$iterm getNet] getBTerms] {
                return "port:[$bterm getName]"
            }
            set driver [net_driver [$iterm getNet]]
            return [expr {$driver eq "" ? "-" : [[$driver getInst] getName]}]
        }
    }
    return "-"
}

proc clock_pin {inst_name} {
    foreach pin_name {CLK A_CLK} {
        set pin [get_pins -quiet "$inst_name/$pin_name"]
        if {$pin ne ""} {
            return $pin
        }
    }
    return ""
}

# Early arrival of the rising clock at a clock pin in one corner
proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    if {[regexp {\(\S+ \^\) r ([-0-9.e]+):} $text -> early]} {
        return $early
    }
    return ""
}

proc instance_xy {inst_name} {
    set inst [find_instance $inst_name]
    lassign [$inst getLocation] x y
    return [list [to_microns $x] [to_microns $y]]
}

proc pin_class {pin} {
    if {[string match port:* $pin]} {
        return port
    }
    set inst [find_instance [file dirname $pin]]
    set master [[$inst getMaster] getName]
    set term [file tail $pin]
    if {$master eq $::sram_master} {
        return sram
    }
    if {[$inst findITerm SCD] ne "NULL" && $term in {D SCD}} {
        return $term
    }
    if {[is_flop $inst] && $term eq "D"} {
        return D
    }
    return other
}

# ----------------------------------------------------------------------------
# Hold cells and their end pins
# ----------------------------------------------------------------------------

set hold_cells {}
foreach inst [$block getInsts] {
    if {[is_hold_cell $inst]} {
        if {[input_iterm $inst] eq "" || [output_iterm $inst] eq ""} {
            error "hold_trace: hold cell [$inst getName] is not connected"
        }
        lappend hold_cells $inst
    }
}
puts "Hold cells: [llength $hold_cells]"

# Each end pin keeps the hold cells ahead of it; a cell with several end
# pins counts at the first of the worst class.
set groups [dict create]
set cell_end [dict create]
foreach inst $hold_cells {
    set ends [lsort -unique [end_pins $inst]]
    if {[llength $ends] == 0} {
        error "hold_trace: hold cell [$inst getName] drives nothing"
    }
    foreach end $ends {
        dict lappend groups $end [$inst getName]
    }
    set ranked [lsort -command {apply {{a b} {
        expr {[lsearch {SCD D sram port other} [pin_class $a]] - [lsearch {SCD D sram port other} [pin_class $b]]}
    }}} $ends]
    dict set cell_end [$inst getName] [list [lindex $ranked 0] [llength $ends] [start_pin $inst]]
}

# ----------------------------------------------------------------------------
# Paths through the hold cells
# ----------------------------------------------------------------------------

# Slack without the cells is the fast-corner slack less the cells' own
# delays on the worst path; their wire and the lighter load of the driver
# are left out, so it is an estimate.
set rows {}
dict for {end cells} $groups {
    set class [pin_class $end]
    set through [get_pins [lmap name $cells {string cat $name /X}]]
    set to [expr {[string match port:* $end] ? [get_ports [string range $end 5 end]] : [get_pins $end]}]
    set row [dict create end $end class $class cells [llength $cells] start - launch_leaf - capture_leaf - \
                 slack_fast "" slack_slow "" without "" launch "" capture "" skew "" distance ""]

    foreach corner {slow fast} {
        set path [lindex [find_timing_paths -path_delay min -through $through -to $to -scenes $corner] 0]
        if {$path ne ""} {
            dict set row slack_$corner [get_property $path slack]
        }
    }
    set path [lindex [find_timing_paths -path_delay min -through $through -to $to -scenes fast] 0]
    if {$path eq ""} {
        lappend rows $row
        continue
    }

    set cell_delay 0.0
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set name [get_full_name $pin]
        if {[string match */X $name] && [file dirname $name] in $cells && $previous ne ""} {
            set cell_delay [expr {$cell_delay + [get_property $point arrival] - $previous}]
        }
        set previous [get_property $point arrival]
    }
    dict set row without [expr {[dict get $row slack_fast] - $cell_delay}]

    set start [get_full_name [get_property $path startpoint]]
    set start_inst [expr {[string first / $start] < 0 ? "" : [file dirname $start]}]
    set launch_pin [expr {$start_inst eq "" ? "" : [clock_pin $start_inst]}]
    dict set row start $start
    if {$launch_pin ne ""} {
        dict set row launch_leaf [clock_leaf $start_inst]
        dict set row launch [clock_arrival $launch_pin fast]
    }

    if {![string match port:* $end]} {
        set end_inst [file dirname $end]
        dict set row capture_leaf [clock_leaf $end_inst]
        set capture_pin [clock_pin $end_inst]
        if {$capture_pin ne ""} {
            dict set row capture [clock_arrival $capture_pin fast]
        }
        if {$launch_pin ne ""} {
            lassign [instance_xy $start_inst] x0 y0
            lassign [instance_xy $end_inst] x1 y1
            dict set row distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        }
    }
    if {[dict get $row launch] ne "" && [dict get $row capture] ne ""} {
        dict set row skew [expr {[dict get $row capture] - [dict get $row launch]}]
    }
    lappend rows $row
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc number {value {format %.3f}} {
    return [expr {$value eq "" ? "-" : [format $format $value]}]
}

proc is_spare {pin} {
    return [string match spare_* $pin]
}

proc mean {values} {
    set values [lsearch -all -inline -not -exact $values ""]
    if {[llength $values] == 0} {
        return ""
    }
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set channel [open $report w]
puts $channel "# Hold cells of [file normalize $database]"
puts $channel "# Constraints [file normalize $sdc_func], hold slack at the slow and fast corners"
puts $channel "# Clock arrivals are early arrivals at the fast corner and skew is capture less launch, in ns."
puts $channel "# Slack without the cells takes their own delays off the fast slack and is an estimate."
puts $channel ""
puts $channel "Paths"
puts $channel [format "%-6s %5s %7s %7s %7s %7s %7s %7s %7s  %s" class cells slow fast without launch capture skew um \
                   "start launch_leaf -> end capture_leaf"]
foreach row [lsort -command {apply {{a b} {
    set order {SCD D sram port other}
    set by_class [expr {[lsearch $order [dict get $a class]] - [lsearch $order [dict get $b class]]}]
    if {$by_class != 0} {
        return $by_class
    }
    return [string compare [dict get $a end] [dict get $b end]]
}}} $rows] {
    dict with row {
        puts $channel [format "%-6s %5d %7s %7s %7s %7s %7s %7s %7s  %s %s -> %s %s" $class $cells [number $slack_slow] \
                           [number $slack_fast] [number $without] [number $launch] [number $capture] [number $skew] \
                           [number $distance %.0f] [plain $start] [plain $launch_leaf] [plain $end] \
                           [plain $capture_leaf]]
    }
}

puts $channel ""
puts $channel "Cells"
puts $channel [format "%-12s %-22s %-6s %4s  %s" cell master class ends "start -> end"]
foreach inst $hold_cells {
    lassign [dict get $cell_end [$inst getName]] end count start
    puts $channel [format "%-12s %-22s %-6s %4d  %s -> %s" [$inst getName] [[$inst getMaster] getName] [pin_class $end] \
                       $count [plain $start] [plain $end]]
}

# Summary by end class, each cell counted once at its class in the Cells
# section; paths split by clock leaf and spare flops.
set summary {}
foreach class {SCD D sram port other} {
    set cell_count 0
    dict for {name entry} $cell_end {
        if {[pin_class [lindex $entry 0]] eq $class} {
            incr cell_count
        }
    }
    set mine {}
    foreach row $rows {
        if {[dict get $row class] eq $class} {
            lappend mine $row
        }
    }
    foreach {label test} {
        all         {1}
        same_leaf   {[dict get $row launch_leaf] eq [dict get $row capture_leaf]}
        other_leaf  {[dict get $row launch_leaf] ne [dict get $row capture_leaf]}
        spare       {[is_spare [dict get $row start]] || [is_spare [dict get $row end]]}
    } {
        set picked {}
        foreach row $mine {
            if $test {
                lappend picked $row
            }
        }
        set skews {}
        set withouts {}
        set cells_on 0
        foreach row $picked {
            lappend skews [dict get $row skew]
            lappend withouts [dict get $row without]
            incr cells_on [dict get $row cells]
        }
        set skews [lsearch -all -inline -not -exact $skews ""]
        set withouts [lsearch -all -inline -not -exact $withouts ""]
        lappend summary [format "%-6s %-11s %6s %6d %6d %8s %8s %8s %8s" $class $label \
                             [expr {$label eq "all" ? $cell_count : "-"}] $cells_on [llength $picked] \
                             [number [mean $skews]] \
                             [number [expr {[llength $skews] ? [tcl::mathfunc::max {*}$skews] : ""}]] \
                             [number [mean $withouts]] \
                             [number [expr {[llength $withouts] ? [tcl::mathfunc::min {*}$withouts] : ""}]]]
    }
}
puts $channel ""
puts $channel "Summary"
puts $channel [format "%-6s %-11s %6s %6s %6s %8s %8s %8s %8s" class subset cells on_path ends mean_skw max_skw \
                   mean_wo min_wo]
foreach line $summary {
    puts $channel $line
}
puts $channel [format "%-18s %6d" total [llength $hold_cells]]
close $channel

foreach line $summary {
    puts $line
}
puts "Hold trace: [llength $hold_cells] cells, [llength $rows] end pins, written to $report"
