# ============================================================================
# cts.tcl    Clock trees, early SRAM clocks and timing repair
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_checkpoint place

set block [ord::get_db_block]

if {[info exists power_weight]} {
    source $::env(LAYOUT_HOOKS)
    price_power $power_weight
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every port that switches must meet a buffer, not logic. Ports that the
# placed netlist still joins to logic (register outputs, scan inputs) get
# one here, ahead of the tree and the repairs that time them.
set port_buffers 0
foreach term [$block getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$term getName] in {clk pclk}} {
        continue
    }
    set buffered 1
    set loads 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$term getIoType] eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
            incr loads
            if {![regexp $port_buffer_pattern [$master getName]]} {
                set buffered 0
            }
        }
    }
    if {$loads > 0 && !$buffered} {
        set buffer [insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] -buffer_name port_buffer -net_name port_net]
        incr port_buffers

        # scan_in is constant in functional mode, and repair would take its
        # buffer away again as one that drives a constant. The reset ports'
        # buffers lie on the reset bound's paths, and timing repair took
        # the base's rst_n buffer away to gain time there.
        if {[string match scan_in* [$term getName]] || [$term getName] in {rst_n presetn}} {
            set_dont_touch $buffer
        }
    }
}
puts "Port buffers: $port_buffers added"
detailed_placement

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder would balance the SRAMs with the lane registers. They are
# taken off clk here and hung on an earlier tree net below, because their
# 6.4 to 6.7 ns clock-to-output and the 1.16 ns hold at their inputs both
# want the SRAM clocked ahead of the lane.
foreach sram [sram_instances] {
    [$sram findITerm $sram_clock_pin] disconnect
}

# ----------------------------------------------------------------------------
# Tree build
# ----------------------------------------------------------------------------

set cts_args [list -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew]
if {[info exists cts_power_args]} {
    lappend cts_args {*}$cts_power_args
}
clock_tree_synthesis {*}$cts_args
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Tree nets of clk
# ----------------------------------------------------------------------------

# Nets in phase with the clock, each as net, driver x and y in um, arrival
# at the driver and load count.
set root_term [$block findBTerm clk]
set root_box  [[lindex [$root_term getBPins] 0] getBBox]
set tree_nets {}
set front [list [list [$root_term getNet] [to_microns [$root_box xCenter]] [to_microns [$root_box yCenter]] 0.0 1]]
while {[llength $front] > 0} {
    set next {}
    foreach entry $front {
        lassign $entry net x y arrival polarity
        set loads 0
        foreach iterm [$net getITerms] {
            incr loads [$iterm isInputSignal]
        }
        if {$polarity} {
            lappend tree_nets [list $net $x $y $arrival $loads]
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_} $master -> kind]} {
                continue
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    set pin [get_pins [$inst getName]/[[$out getMTerm] getName]]
                    lassign [$inst getLocation] inst_x inst_y
                    set out_polarity [expr {$kind eq "inv" ? !$polarity : $polarity}]
                    set out_arrival [get_property $pin [expr {$out_polarity ? "arrival_max_rise" : "arrival_max_fall"}]]
                    lappend next [list [$out getNet] [to_microns $inst_x] [to_microns $inst_y] $out_arrival $out_polarity]
                }
            }
        }
    }
    set front $next
}
puts "clk tree: [llength $tree_nets] nets in phase with the clock"

# ----------------------------------------------------------------------------
# SRAM clocks on earlier tree nets
# ----------------------------------------------------------------------------

# Each SRAM goes on the tree net whose arrival, plus a buffer and its wire,
# comes nearest to sram_clock_lead before the mean of its lane registers.
# Distance is charged at 0.5 ns per mm unless sram_clock_distance_cost says
# otherwise, and nets already at the fanout limit are passed over.
set buffer_delay  0.18
set wire_delay    0.0003
set distance_cost [expr {[info exists sram_clock_distance_cost] ? $sram_clock_distance_cost : 0.0005}]

foreach sram [sram_instances] {
    set name    [$sram getName]
    set iterm   [$sram findITerm $sram_clock_pin]
    set target  [expr {[mean_arrival [sram_lane_clock_pins $sram]] - $sram_clock_lead}]
    set pin_box [$iterm getBBox]
    set pin_x   [to_microns [$pin_box xCenter]]
    set pin_y   [to_microns [$pin_box yCenter]]

    set best ""
    set best_cost 1e9
    foreach entry $tree_nets {
        lassign $entry net x y arrival loads
        if {$loads >= $cts_cluster_size} {
            continue
        }
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        set estimate [expr {$arrival + $buffer_delay + $wire_delay * $distance}]
        set cost [expr {abs($estimate - $target) + $distance_cost * $distance}]
        if {$cost < $best_cost} {
            set best $entry
            set best_cost $cost
        }
    }
    if {$best eq ""} {
        error "no tree net can take the clock of $name"
    }

    lassign $best net x y arrival loads
    $iterm connect $net

    # The buffer is one more load on that net, for the SRAMs still to come.
    set index [lsearch -exact $tree_nets $best]
    lset tree_nets $index 4 [expr {$loads + 1}]
    set buffer [insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins $name/$sram_clock_pin] \
                    -location [list $x $y] -buffer_name sram_clock -net_name sram_clock]
    set_dont_touch $buffer
    puts [format "%s: on %s (%.3f ns, %.0f um away), aim %.3f ns" $name [$net getName] $arrival \
              [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $target]
}

detailed_placement
estimate_parasitics -placement
report_sram_clocks [file join $results_dir cts_sram_clock_built.rpt]

# ----------------------------------------------------------------------------
# Room on the ECO's clock leaf
# ----------------------------------------------------------------------------

# The planned functional ECO adds one flop on the clock leaf of
# eco_leaf_register, and the tree is frozen from then on. Where the builder
# filled that leaf to the fanout limit, one of its other register sinks
# moves to another leaf of clk with room: the pair of sink and leaf buffer
# that lie nearest each other. Leaves that drive tree buffers are passed
# over, since their sinks get the clock later.
proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc is_tree_cell {inst} {
    return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

set eco_register [$block findInst $eco_leaf_register]
if {$eco_register eq "NULL"} {
    error "no register $eco_leaf_register for the ECO's clock leaf"
}
set eco_leaf [[$eco_register findITerm CLK] getNet]
if {$eco_leaf eq "NULL"} {
    error "$eco_leaf_register has no clock net"
}
set eco_leaf_sinks [clock_sinks $eco_leaf]
if {[llength $eco_leaf_sinks] >= $cts_cluster_size} {
    set leaves {}
    foreach net [$block getNets] {
        if {$net eq $eco_leaf || ![regexp {^clknet_leaf_[0-9]+_clk$} [$net getName]]} {
            continue
        }
        set sinks [clock_sinks $net]
        if {[llength $sinks] >= $cts_cluster_size} {
            continue
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^clkbuf_leaf_[0-9]+_clk$} [$driver getName]]} {
            continue
        }
        set feeds_tree 0
        foreach iterm $sinks {
            incr feeds_tree [is_tree_cell [$iterm getInst]]
        }
        if {!$feeds_tree} {
            lappend leaves [list $net {*}[$driver getLocation]]
        }
    }
    set best ""
    set best_distance -1
    foreach iterm $eco_leaf_sinks {
        set inst [$iterm getInst]
        if {$inst eq $eco_register || [is_tree_cell $inst] || [[$iterm getMTerm] getName] ne "CLK"} {
            continue
        }
        lassign [$inst getLocation] x y
        foreach leaf $leaves {
            lassign $leaf net leaf_x leaf_y
            set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best [list $iterm $net]
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "no sink of [$eco_leaf getName] can move to another leaf of clk"
    }
    lassign $best iterm net
    $iterm disconnect
    $iterm connect $net
    puts [format "ECO leaf room: %s moved from %s to %s, %.1f um from its buffer" \
              [[$iterm getInst] getName] [$eco_leaf getName] [$net getName] [to_microns $best_distance]]
    estimate_parasitics -placement
}
puts [format "ECO leaf %s of %s: %d pins" [$eco_leaf getName] $eco_leaf_register [llength [clock_sinks $eco_leaf]]]
if {[llength [clock_sinks $eco_leaf]] >= $cts_cluster_size} {
    error "[$eco_leaf getName] leaves no room for the ECO's flop"
}

# ----------------------------------------------------------------------------
# Port budgets on the built tree
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair at both corners
# ----------------------------------------------------------------------------

set_damping_budget

# Placement legalization can leave a net of the scan_en tree one load over
# the kit's fanout limit of 8, so the electrical repair runs again here.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# Setup repair that spends slack on power takes buffers out of the scan_en
# tree too, so the limits are repaired again.
if {[info exists power_weight]} {
    repair_design -slew_margin 10 -cap_margin 10
}
repair_timing -hold -hold_margin $hold_margin
clear_damping_budget
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

set front [list [[$block findBTerm scan_en] getNet]]
set tree_cells 0
set widest 0
while {[llength $front] > 0} {
    set next {}
    foreach net $front {
        set widest [expr {max($widest, [llength [$net getITerms]] - 1)}]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
                incr tree_cells
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend next [$out getNet]
                    }
                }
            }
        }
    }
    set front $next
}
puts "scan_en tree: $tree_cells buffers and inverters, widest fanout $widest"
if {$tree_cells == 0 || $widest > $cts_cluster_size} {
    error "scan_en lost its buffer tree"
}

# ----------------------------------------------------------------------------
# Reports and outputs
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_cts -out_file [file join $results_dir cts_tree.rpt]
report_stage cts

write_checkpoint cts
