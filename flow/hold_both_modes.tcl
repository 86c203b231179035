# ============================================================================
# hold_both_modes.tcl    Scan shift hold repair on global routes
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
read_checkpoint global_route

# ----------------------------------------------------------------------------
# Modes and scenes
# ----------------------------------------------------------------------------

# Naming the first mode drops what read_checkpoint put into it, so the
# functional constraints are read again under the new name. Its scenes slow
# and fast stay with it.
set_mode func
read_sdc $sdc_func
read_sdc -mode shift [file join $project_root constraints shift.sdc]
define_scene shift_fast -mode shift -liberty $fast_libs
set_mode func

set_routing_layers -signal $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
estimate_parasitics -global_routing

# Slack of both modes, printed as one line each: {func_setup func_hold shift_hold}
proc report_modes {label} {
    set func_setup [sta::worst_slack -max -scene slow]
    set func_tns   [sta::total_negative_slack -max -scene slow]
    set func_hold  [sta::worst_slack -min -scene fast]
    set shift_hold [sta::worst_slack -min -scene shift_fast]
    set short [llength [find_timing_paths -path_delay min -scenes shift_fast -slack_max $::shift_hold_margin \
                            -group_path_count 100000 -endpoint_path_count 1]]
    puts [format "%s: func setup WNS %.3f ns, TNS %.3f ns (slow), hold WNS %.3f ns, TNS %.3f ns (fast)" $label \
              $func_setup $func_tns $func_hold [sta::total_negative_slack -min -scene fast]]
    puts [format "%s: shift hold WNS %.3f ns, TNS %.3f ns (fast), %d ends under %.3f ns" $label \
              $shift_hold [sta::total_negative_slack -min -scene shift_fast] $short $::shift_hold_margin]
    return [list $func_setup $func_hold $shift_hold $func_tns]
}

lassign [report_modes hold_both_before] setup_before hold_before shift_before tns_before
set limits_before [count_limit_violations [file join $results_dir hold_both_before_limits.rpt]]
set cells_before [llength [[ord::get_db_block] getInsts]]

# ----------------------------------------------------------------------------
# Port buffers again
# ----------------------------------------------------------------------------

# Setup repair after the tree can hang a port's loads back on the port
# beside the buffer that it inserted (rst_n on the reset synchronizer's
# flops), so every input port that meets logic gets a buffer again.
set port_loads {}
foreach term [[ord::get_db_block] getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$term getIoType] ne "INPUT"
            || [$term getName] in {clk pclk}} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![regexp $port_buffer_pattern [[[$iterm getInst] getMaster] getName]]} {
            lappend port_loads [$net getName]
            break
        }
    }
}
if {$port_loads ne {}} {
    global_route -start_incremental
    foreach net $port_loads {
        insert_buffer -buffer_cell $port_buffer_cell -net $net -buffer_name port_buffer -net_name port_net
        puts "hold_both: port buffer on $net"
    }
    detailed_placement
    check_placement -verbose
    global_route -end_incremental
    estimate_parasitics -global_routing
    report_modes hold_both_ports
}

# ----------------------------------------------------------------------------
# Delay cells on shift-only ends
# ----------------------------------------------------------------------------

# Padding goes only where the functional mode has no real path: before a
# scan flop's SCD pin or a scan output port. A shift miss at any other end
# is left for the check below, because the functional mode times that path
# (the SRAM data inputs among them). A chain's last flop can share its
# port buffer with functional loads, so the delay cell drives the port
# alone.
proc shift_only_pin {path} {
    set end [get_property $path endpoint]
    if {[get_property $end lib_pin_name] eq "SCD" || [string match scan_out* [get_full_name $end]]} {
        return $end
    }
    return ""
}

set shift_hold_rounds 3
set padded {}
for {set round 1} {$round <= $shift_hold_rounds} {incr round} {
    set pins {}
    set functional_ends {}
    foreach path [find_timing_paths -path_delay min -scenes shift_fast -slack_max $shift_hold_margin \
                      -group_path_count 100000 -endpoint_path_count 1] {
        set pin [shift_only_pin $path]
        if {$pin eq ""} {
            lappend functional_ends [format "%s %.3f" [get_full_name [get_property $path endpoint]] \
                                         [get_property $path slack]]
        } else {
            lappend pins $pin
        }
    }
    if {$pins eq {}} {
        break
    }

    global_route -start_incremental
    foreach pin $pins {
        insert_buffer -buffer_cell $shift_hold_cell -load_pins $pin \
            -buffer_name hold_both -net_name hold_both
        puts "hold_both round $round: $shift_hold_cell before [get_full_name $pin]"
        lappend padded $pin
    }
    detailed_placement
    check_placement -verbose
    global_route -end_incremental
    estimate_parasitics -global_routing
    report_modes "hold_both round $round"
}

foreach end $functional_ends {
    puts "hold_both: shift hold under margin at a functional end, not padded: $end"
}

# ----------------------------------------------------------------------------
# Checks of both modes
# ----------------------------------------------------------------------------

lassign [report_modes hold_both_after] setup_after hold_after shift_after tns_after
foreach pin [lsort -unique $padded] {
    set path [lindex [find_timing_paths -to $pin -path_delay min -scenes shift_fast] 0]
    puts [format "hold_both: shift hold %.3f ns at %s" [get_property $path slack] [get_full_name $pin]]
}
set limits_after [count_limit_violations [file join $results_dir hold_both_limits.rpt]]
set cells_after [llength [[ord::get_db_block] getInsts]]
puts "hold_both: [llength $padded] delay cells added, [expr {$cells_after - $cells_before}] cells in all"
puts "hold_both: slew, capacitance and fanout violations $limits_before before, $limits_after after"

report_checks -path_delay min -scenes shift_fast -group_path_count 10 -endpoint_path_count 1 -digits 3 \
    > [file join $results_dir hold_both_shift.rpt]
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -digits 3 \
    > [file join $results_dir hold_both_func.rpt]
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -digits 3 \
    >> [file join $results_dir hold_both_func.rpt]

set faults {}
if {$shift_after < 0.0} {
    lappend faults [format "shift hold still misses by %.3f ns at the fast corner" [expr {-$shift_after}]]
}
if {$limits_after > $limits_before} {
    lappend faults "the delay cells added [expr {$limits_after - $limits_before}] limit violations"
}

# A padded net only trades an SCD pin or a port for the delay cell, so
# functional slack may move by a few ps of wire and load at most. Setup
# that global routing left short is closed by the routed timing ECO, so
# only a loss fails it here, on the worst path or in total. The
# incremental global route may also detour nets of a congested region
# around the new cell, which cost the area-recovered base's worst setup
# path 0.15 ns in release 1.9, so a setup loss that leaves the worst path
# positive is reported and passed.
set func_slack_loss 0.005
foreach {check before after} [list "setup WNS" $setup_before $setup_after "hold WNS" $hold_before $hold_after \
                                   "setup TNS" $tns_before $tns_after] {
    if {$check eq "setup WNS" && $after >= 0.0 && $after < $before - $func_slack_loss} {
        puts [format "hold_both: functional setup WNS went from %.4f to %.4f ns, still positive" $before $after]
    } elseif {($check eq "hold WNS" && $after < 0.0) || $after < $before - $func_slack_loss} {
        lappend faults [format "functional %s went from %.4f to %.4f ns" $check $before $after]
    }
}
if {$faults ne {}} {
    error "hold_both_modes: [join $faults {, }]"
}

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

write_checkpoint hold_both
write_guides [file join $results_dir hold_both.guide]
