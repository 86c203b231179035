# ----------------------------------------------------------------------------
# endpoint_paths.tcl
# Worst path of every failing setup endpoint
# ----------------------------------------------------------------------------

# Environment
#   SIGNOFF_DIR   the sign-off run's folder, holding layout/ and parasitics/
#   PLATFORM_DIR  kit platform folder
#   CORE_PERIOD   core clock period to time against, in ns
#   PATHS         table to write, one row per endpoint below SLACK_MAX
#   SLACK_MAX     largest slack written, in ns, default 0

set signoff_dir  $::env(SIGNOFF_DIR)
set platform_dir $::env(PLATFORM_DIR)
set sram_master  RM_IHPSG13_1P_512x64_c2_bm_bist
if {[info exists ::env(SRAM_MASTER)] && $::env(SRAM_MASTER) ne ""} {
    set sram_master $::env(SRAM_MASTER)
}

read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform_dir/lib/${sram_master}_slow_1p08V_125C.lib
read_db [file join $signoff_dir layout final.odb]
read_spef [file join $signoff_dir parasitics slow_1p08V_125C.spef]

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

set period [get_property [get_clocks clk] period]
if {abs($period - $::env(CORE_PERIOD)) > 1e-6} {
    error "the constraints give clk a period of $period ns, not $::env(CORE_PERIOD)"
}
puts [format "clk period %.3f ns, worst setup slack %.3f ns, TNS %.3f ns" $period \
          [sta::worst_slack -max] [sta::total_negative_slack -max]]

# Kind of a path's end: port, SRAM or register
proc end_kind {pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq $::sram_master} {
        return sram
    }
    return register
}

# Cell and wire delay along a path from its start pin on: a step into an
# input pin is wire, a step into an output pin is the cell's arc. The
# launching clock's tree comes before the start pin and is left out.
proc path_delays {path_end} {
    set points [get_property $path_end points]
    set start  [get_full_name [get_property $path_end startpoint]]
    set first  0
    for {set index 0} {$index < [llength $points]} {incr index} {
        if {[get_full_name [get_property [lindex $points $index] pin]] eq $start} {
            set first [expr {max(0, $index - 1)}]
            break
        }
    }
    set cell 0.0
    set wire 0.0
    set depth 0
    set previous ""
    foreach point [lrange $points $first end] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne ""} {
            set step [expr {$arrival - $previous}]
            if {[get_property $pin is_port] || [get_property $pin direction] eq "input"} {
                set wire [expr {$wire + $step}]
            } else {
                set cell [expr {$cell + $step}]
                incr depth
            }
        }
        set previous $arrival
    }
    return [list $depth $cell $wire]
}

set slack_max [expr {[info exists ::env(SLACK_MAX)] ? $::env(SLACK_MAX) : 0.0}]
set channel [open $::env(PATHS) w]
puts $channel [join {slack start end start_kind end_kind start_clock end_clock depth cell_ns wire_ns} \t]
set count 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
                      -slack_max $slack_max] {
    set start [get_property $path_end startpoint]
    set end   [get_property $path_end endpoint]
    lassign [path_delays $path_end] depth cell wire
    puts $channel [join [list [format %.3f [get_property $path_end slack]] \
                             [get_full_name $start] [get_full_name $end] \
                             [end_kind $start] [end_kind $end] \
                             [get_name [get_property $path_end startpoint_clock]] \
                             [get_name [get_property $path_end endpoint_clock]] \
                             $depth [format %.3f $cell] [format %.3f $wire]] \t]
    incr count
}
close $channel
puts "endpoints below $slack_max ns written: $count"

# Classes whose paths a list of each endpoint's worst path can hide
proc worst_slack_of {name args} {
    set slack ""
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1 {*}$args] {
        set path_slack [get_property $path_end slack]
        if {$slack eq "" || $path_slack < $slack} {
            set slack $path_slack
        }
    }
    if {$slack eq ""} {
        error "no path for the class $name"
    }
    puts [format "class %-28s worst %+.3f ns" $name $slack]
}

set srams    [get_cells -hierarchical * -filter "ref_name == $sram_master"]
set costs    [get_cells {u_fit_engine.u_damping.trial_cost_q* u_fit_engine.u_damping.saved_cost_q*}]
set operands [get_cells u_fit_engine.u_operand.operand_*_q*]
set inputs   {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk pclk}} {
        lappend inputs $port
    }
}
worst_slack_of "damping loop"        -from $costs -to $operands
worst_slack_of "SRAM read"           -from $srams
worst_slack_of "SRAM write"          -to $srams
worst_slack_of "input ports"         -from $inputs
worst_slack_of "output ports"        -to [all_outputs]
worst_slack_of "crossing pclk to clk" -from [get_clocks pclk] -to [get_clocks clk]
worst_slack_of "crossing clk to pclk" -from [get_clocks clk] -to [get_clocks pclk]
