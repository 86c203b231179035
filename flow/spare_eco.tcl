# ============================================================================
# spare_eco.tcl    Metal-only change on the spare base's routed database
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source $::env(LAYOUT_HOOKS)

set base_dir   [file normalize [env_or BASE_RESULTS_DIR [file join $project_root build talca_ve_sp]]]
set patch_file [env_or SPARE_PATCH [file join $results_dir spare_patch.tcl]]
set stage      [env_or SPARE_ECO_STAGE eco]

set ::clock_tree_built 1
read_libraries
read_db [file join $base_dir final.odb]
read_sdc $sdc_func
source $platform_dir/setRC.tcl
set_dont_use $dont_use
keep_sram_ties
set_routing_layers -signal $min_signal_layer-$max_signal_layer

set block [ord::get_db_block]

# Every cell with its master and place, to show that none changes
set base_cells [dict create]
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

read_spef -corner slow [file join $base_dir final_slow.spef]
read_spef -corner fast [file join $base_dir final_fast.spef]
report_stage spare_eco_base

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

# Spares and their tie nets are held against repair, so the hold is lifted
# while the change is made and put back on what stays unused.
set held_cells {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] && [string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 0
        lappend held_cells $inst
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch] && [string match spare_* [$net getName]]} {
        $net setDoNotTouch 0
        lappend held_nets [$net getName]
    }
}

set touched [dict create]
proc spare_connect {inst_name pin net_name} {
    set block [ord::get_db_block]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "no cell $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "no pin $inst_name/$pin"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::touched [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::touched $net_name 1
}

proc spare_disconnect {inst_name pin} {
    set iterm [[[ord::get_db_block] findInst $inst_name] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::touched [$old getName] 1
        $iterm disconnect
    }
}

global_route -start_incremental
source $patch_file
puts "Nets touched by the change: [dict size $touched]"

# Nets left with no pins go with their wires, and the touched nets are
# routed again.
set emptied 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset touched $name
        incr emptied
    } elseif {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "Nets emptied by the change: $emptied"
global_route -end_incremental

set unused 0
foreach inst $held_cells {
    set used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} {
            set used 1
        }
    }
    if {!$used} {
        $inst setDoNotTouch 1
        incr unused
    }
}
foreach name $held_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        $net setDoNotTouch 1
    }
}
puts "Spare cells left unused: $unused"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set_thread_count $route_threads
set route_start [clock seconds]
detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
    -output_drc [file join $results_dir ${stage}_route_drc.rpt] -verbose 1
puts "detailed_route: [expr {[clock seconds] - $route_start}] s on $route_threads threads"
set_thread_count $threads

set antenna_count [check_antennas -report_file [file join $results_dir ${stage}_antenna.rpt]]
set drc_count     [check_routed_rules [file join $results_dir ${stage}_drc.rpt]]
set open_count    [count_wiring_faults]
puts "Spare ECO routed: $drc_count DRC violations, $antenna_count antenna violations, $open_count wiring faults"

# ----------------------------------------------------------------------------
# Cells unchanged
# ----------------------------------------------------------------------------

set changed 0
dict for {name cell} $base_cells {
    if {[$block findInst $name] eq "NULL"} {
        puts "removed cell $name"
        incr changed
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_cells $name]} {
        puts "added cell $name"
        incr changed
    } elseif {[dict get $base_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        puts "changed cell $name"
        incr changed
    }
}
puts "Cells added, removed, moved or resized: $changed"

write_checkpoint $stage
write_def [file join $results_dir $stage.def]
extract_corners ${stage}_routed
report_stage ${stage}_routed

# Setup slack at the output of each spare put to use, for the next pass
set channel [open [file join $results_dir ${stage}_slack.txt] w]
puts $channel "# spare slack_ns, setup at the slow corner on this stage's extraction"
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            puts $channel [format "%s %.4f" [$inst getName] [get_property $pin slack_max]]
        }
    }
}
close $channel

set limit_count [count_limit_violations [file join $results_dir ${stage}_routed_limits.rpt]]
puts "Spare ECO limits: $limit_count slew, capacitance or fanout violations"

set failing [expr {$drc_count + $antenna_count + $open_count + $limit_count + $changed}]
if {$failing > 0} {
    error "the change leaves $failing DRC, antenna, wiring, limit or cell faults"
}

# The last pass must also meet setup, hold and the damping loop.
if {[env_or SPARE_ECO_FINAL 0]} {
    set damping [damping_loop_slack [file join $results_dir ${stage}_final_damping.rpt]]
    set setup [sta::worst_slack -max]
    set hold  [sta::worst_slack -min]
    if {$setup < 0 || $hold < 0 || $damping < 0} {
        error [format "the change misses timing: setup %.3f ns, hold %.3f ns, damping loop %.3f ns" $setup $hold $damping]
    }
}
