# ============================================================================
# leaf_arrival.tcl    Clock arrival and slew at one leaf's sinks
# ============================================================================

# Environment
#   SIGNOFF_DIR   the sign-off run's folder, holding layout/ and parasitics/
#   PLATFORM_DIR  kit platform folder
#   LEAF_REGISTER register whose clock leaf is read
#   MODE          func or shift
#   CORNER        slow or fast
#   REPORT        table to write

set signoff_dir  $::env(SIGNOFF_DIR)
set platform_dir $::env(PLATFORM_DIR)
set register     $::env(LEAF_REGISTER)
set mode         $::env(MODE)
set corner       $::env(CORNER)
set sram_master  RM_IHPSG13_1P_512x64_c2_bm_bist

switch $corner {
    slow {
        set cell_lib slow_1p08V_125C
        set sram_lib slow_1p08V_125C
    }
    fast {
        set cell_lib fast_1p32V_m40C
        set sram_lib fast_1p32V_m55C
    }
    default {
        error "unknown corner $corner"
    }
}

read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_lib.lib
read_liberty $platform_dir/lib/${sram_master}_$sram_lib.lib
read_db [file join $signoff_dir layout final.odb]
read_spef [file join $signoff_dir parasitics $cell_lib.spef]

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Leaf
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set inst  [$block findInst $register]
if {$inst eq "NULL"} {
    error "register $register not found"
}
set net [[$inst findITerm CLK] getNet]
if {$net eq "NULL"} {
    error "register $register has no clock net"
}
set leaf [$net getName]

set driver ""
set rows {}
foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} {
        set driver $name
        continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        error "sink pin $name not found in the timing graph"
    }
    lassign [$inst getLocation] x y
    lappend rows [list $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
                      [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
}
if {$driver eq "" || [llength $rows] == 0} {
    error "clock leaf $leaf has no driver or no sinks"
}

set channel [open $::env(REPORT) w]
puts $channel [format "Leaf %s, driven by %s, %s mode, %s corner" $leaf $driver $mode $corner]
puts $channel [format "%-50s %9s %9s %9s %9s" Sink "x (um)" "y (um)" "arr (ns)" "slew (ns)"]
foreach row [lsort -index 0 $rows] {
    lassign $row name x y arrival slew
    puts $channel [format "%-50s %9.2f %9.2f %9.4f %9.4f" $name $x $y $arrival $slew]
}
close $channel
