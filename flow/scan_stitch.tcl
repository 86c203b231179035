# ============================================================================
# scan_stitch.tcl    Scan chains stitched by location
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_checkpoint [env_or STITCH_INPUT global_place]

set block [ord::get_db_block]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Scan flops and their clocks
# ----------------------------------------------------------------------------

# Follows a clock pin back through buffers, inverters and clock gates to
# the port that drives it.
proc clock_port {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

set column_count [expr {int(ceil([to_microns [$core dx]] / $scan_column_width))}]
set core_lx [to_microns [$core xMin]]

set clk_flops  {}
set pclk_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
        continue
    }
    set port [clock_port [$inst findITerm CLK]]
    lassign [$inst getLocation] x y
    set column [expr {int(([to_microns $x] - $core_lx) / $scan_column_width)}]

    # Serpentine order: up the even columns, down the odd ones.
    set key [expr {$column % 2 == 0 ? $y : -$y}]
    set entry [list $column $key [$inst getName]]
    switch -- $port {
        clk     { lappend clk_flops $entry }
        pclk    { lappend pclk_flops $entry }
        default { error "scan flop [$inst getName] is clocked from '$port'" }
    }
}

proc serpentine {entries} {
    set names {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $entries]] {
        lappend names [lindex $entry 2]
    }
    return $names
}

set clk_order  [serpentine $clk_flops]
set pclk_order [serpentine $pclk_flops]
puts "Scan flops: [llength $clk_order] on clk, [llength $pclk_order] on pclk"

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

set clk_chains [expr {$scan_chain_count - 1}]
set chains [dict create]
set start 0
for {set chain 0} {$chain < $clk_chains} {incr chain} {
    set end [expr {(($chain + 1) * [llength $clk_order]) / $clk_chains}]
    dict set chains $chain [lrange $clk_order $start [expr {$end - 1}]]
    set start $end
}
dict set chains $scan_pclk_chain $pclk_order

proc is_synchronizer {name} {
    foreach pattern $::synchronizer_flops {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# A flop whose reset pin is tied high holds an unknown value after reset.
# The tie may sit behind buffers that placement added.
proc has_reset {inst} {
    set iterm [$inst findITerm RESET_B]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            return 0
        }
        set driver ""
        foreach candidate [[$iterm getNet] getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return 1
        }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_tie* $master]} {
            return 0
        }
        if {![regexp {^sg13g2_(buf|inv)_} $master]} {
            return 1
        }
        set iterm [$driver findITerm A]
    }
    return 1
}

# Each chain ends on a flop that reset clears and that is no synchronizer.
# A synchronizer would give scan_out a path from a crossing, and a flop
# without reset would leave scan_out unknown in functional mode.
proc can_end_chain {name} {
    return [expr {![is_synchronizer $name] && [has_reset [$::block findInst $name]]}]
}

# A clk chain that lies wholly among flops without reset, such as the fit
# engine's register file, takes the nearest flop fit to end it from the
# next chain in the serpentine order, or from the one before the last.
for {set chain 0} {$chain < $clk_chains} {incr chain} {
    set flops [dict get $chains $chain]
    if {[lsearch -exact [lmap name $flops {can_end_chain $name}] 1] >= 0} {
        continue
    }
    set donor [expr {$chain + 1 < $clk_chains ? $chain + 1 : $chain - 1}]
    set given [dict get $chains $donor]
    set order [expr {$donor > $chain ? [lsort -integer [lsearch -all -exact [lmap name $given {can_end_chain $name}] 1]] \
                                     : [lsort -integer -decreasing [lsearch -all -exact [lmap name $given {can_end_chain $name}] 1]]}]
    if {[llength $order] < 2} {
        error "scan chain $chain has no flop with a reset that is not a synchronizer, nor can chain $donor spare one"
    }
    set index [lindex $order 0]

    # A flop taken from the chain before lies beside this chain's start, so
    # the chain then runs the other way to end on it.
    if {$donor < $chain} {
        set flops [lreverse $flops]
    }
    dict set chains $chain [concat $flops [list [lindex $given $index]]]
    dict set chains $donor [lreplace $given $index $index]
    puts "Scan chain $chain takes [lindex $given $index] from chain $donor to end on a flop with a reset"
}

dict for {chain flops} $chains {
    if {[llength $flops] == 0} {
        error "scan chain $chain is empty"
    }
    for {set i [expr {[llength $flops] - 1}]} {$i >= 0} {incr i -1} {
        if {[can_end_chain [lindex $flops $i]]} {
            break
        }
    }
    if {$i < 0} {
        error "scan chain $chain has no flop with a reset that is not a synchronizer"
    }
    set last [lindex $flops $i]
    set flops [concat [lreplace $flops $i $i] [list $last]]
    dict set chains $chain $flops
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# Removes cells left driving nothing, such as the constant and its buffer
# that held a scan output at 0.
proc remove_dangling {net} {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            return
        }
    }
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                return
            }
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            remove_dangling $input
        }
    }
}

set chain_file [open $scan_chain_file w]
puts $chain_file "# chain scan_in scan_out clock length, then the flops from scan_in to scan_out"
puts $chain_file "# flop names are netlist identifiers without escapes"

dict for {chain flops} [lsort -stride 2 -integer -index 0 $chains] {
    set scan_in  [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "no scan ports for chain $chain"
    }

    set previous [$scan_in getNet]
    foreach name $flops {
        set inst [$block findInst $name]
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst]
    }

    set old_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    remove_dangling $old_net

    set clock [expr {$chain == $scan_pclk_chain ? "pclk" : "clk"}]
    puts $chain_file "chain $chain scan_in\[$chain\] scan_out\[$chain\] $clock [llength $flops]"
    foreach name $flops {
        puts $chain_file "  [string map {\\ {}} $name]"
    }
    puts [format "Chain %d: %5d flops on %s, ends at %s" $chain [llength $flops] $clock [lindex $flops end]]
}
close $chain_file

write_checkpoint scan_stitch
