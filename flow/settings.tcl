# ============================================================================
# settings.tcl    Physical flow settings by stage
# ============================================================================

# Environment
#   RESULTS_DIR   checkpoints and reports, default build/talca_ve
#   NETLIST       synthesized netlist, default RESULTS_DIR/synth.v
#   SDC_FUNC      functional constraints, default constraints/func.sdc
#   PLATFORM_DIR  kit platform folder, default FLOW_HOME/platforms/ihp-sg13g2
#   THREADS       thread count, default 4

set project_root [file normalize [file join [file dirname [info script]] ..]]

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set results_dir  [file normalize [env_or RESULTS_DIR [file join $project_root build talca_ve]]]
set netlist      [env_or NETLIST [file join $results_dir synth.v]]
set sdc_func     [env_or SDC_FUNC [file join $project_root constraints func.sdc]]
set platform_dir [env_or PLATFORM_DIR [file join [env_or FLOW_HOME /opt/orfs/flow] platforms ihp-sg13g2]]
set threads      [env_or THREADS 4]
set top_module   talca_ve

file mkdir $results_dir
set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set sram_master   RM_IHPSG13_1P_512x64_c2_bm_bist
set tech_lef      $platform_dir/lef/sg13g2_tech.lef
set cell_lef      $platform_dir/lef/sg13g2_stdcell.lef
set sram_lef      $platform_dir/lef/$sram_master.lef
set slow_libs     [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $platform_dir/lib/${sram_master}_slow_1p08V_125C.lib]
set fast_libs     [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $platform_dir/lib/${sram_master}_fast_1p32V_m55C.lib]
set dont_use      {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set core_utilization  0.54
set core_aspect       3.0

# Core width and height in um. Empty sizes the core from the netlist, a
# configuration that keeps another's outline gives it here.
set core_size         {}
set core_margin_x     10.08
set core_margin_y     11.34
set site_name         CoreSite
set site_width        0.48
set row_height        3.78

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Set A's wrapper must sort ahead of set B's within a lane (g_set[0] before
# g_set[1]), because the set is taken from that order.
set lane_pattern      {lane[^0-9]*([0-9]+)}
set lane_channel      110.0
set lane_gap          30.0
set macro_halo        10.0
set set_a_orientation R90
set set_b_orientation MXR90

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_hor_layer     Metal3
set pin_ver_layer     Metal2
set north_ports       {smp_*}
set middle_ports      {clk pclk rst_n presetn}
set pin_spacing       2.0

# Pin placement to replay, as written by the pins stage of another
# configuration. Empty places the pins afresh.
set pin_placement     {}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width          0.44
set m5_strap_width      2.0
set m5_strap_pitch      37.8
set tm1_strap_width     6.0
set tm1_strap_pitch     75.0
set sram_strap_width    2.0
set sram_strap_pitch    11.24
set sram_strap_spacing  3.62

# Supply bars of the SRAM keep an 11.24 um pitch in each half, but the two
# halves are out of step, so each half gets its own straps: offset from the
# SRAM's south edge, first net and strap count.
set sram_strap_sets {
    4.665    POWER    64
    423.755  GROUND   64
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_cells {
    sg13g2_dfrbp_1    sg13g2_sdfrbp_1
    sg13g2_dfrbp_2    sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1   sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2   sg13g2_sdfrbpq_2
}
set scan_chain_count    8
set scan_pclk_chain     7
set scan_column_width   120.0
set scan_chain_file     [file join $results_dir scan_chains.txt]

# Both stages of sync_2ff and reset_sync, which is stricter than needed: a
# chain must not end on a first stage.
set synchronizer_flops  {*.stage1_q* *.stage2_q*}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density        0.62

# The program ROM of the fit sequencer is a wide decoder whose address
# lines reach hundreds of gates, and packed at the placer's density it
# overflowed global routing by half. Its cells keep free sites beside them.
set rom_registers        {*u_sequencer.fields_q* *u_sequencer.op_q*}
set rom_padding          5
set damping_cost_regs    {*trial_cost_q* *saved_cost_q*}
set damping_depth        24
set damping_utilization  0.55

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The cells' fanout limit of 8 holds on clock nets too.
set cts_cluster_size     8
set cts_max_skew         0.15

# The planned functional ECO adds one flop on this register's clock leaf
# (block specification, section 12.5), so the tree leaves that leaf at
# least one pin below the fanout limit.
set eco_leaf_register    {u_csr.ctrl_q$_DFFE_PP0P_}

# Port buffer, and the cells that already count as one
set port_buffer_cell     sg13g2_buf_4
set port_buffer_pattern  {^sg13g2_(buf|dlygate)}

# SRAMs are clocked this far ahead of their lane registers.
set sram_clock_pin       A_CLK
set sram_clock_buffer    sg13g2_buf_8
set sram_clock_lead      1.0

# Hold into the SRAM inputs wants 0.1 ns in hand at the fast corner. The
# damping loop keeps 1.0 ns at the slow corner (block specification,
# section 3.6).
set setup_margin         0.1
set hold_margin          0.1
set damping_slack_goal   1.0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set min_signal_layer  Metal2
set max_signal_layer  Metal5

# Share of each layer's capacity held back at global route. Detailed routing
# slows most where Metal2 is crowded, so Metal2 is held back hardest.
set layer_adjustments {
    Metal2  0.65
    Metal3  0.5
    Metal4  0.15
    Metal5  0.15
}
set antenna_diode     sg13g2_antennanp
set antenna_margin    10
set route_threads     [expr {min(8, [env_or ROUTE_THREADS 8])}]
set eco_rounds        3

# The flow platform's SRAM Liberty gives the read data pins a capacitance
# limit of 6.4e-14 pF, a unit slip for the kit's 0.064 pF, so the flow
# holds those pins to the kit's figure in its own count.
set sram_output_pins  */A_DOUT*
set sram_output_cap   0.064

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

set extraction_rules  $platform_dir/rcx_patterns.rules

# Via resistance per cut as the technology LEF gives it. The platform's
# setRC.tcl sets a tenth of it for estimates, which routed timing must not
# keep.
set via_resistances {
    Cont     22.0
    Via1     20.0
    Via2     20.0
    Via3     20.0
    Via4     20.0
    TopVia1   4.0
    TopVia2   2.2
}

# The rules hold one nominal model. The slow and fast corners take its
# capacitance 12% higher and lower, as sign-off does, since a nominal
# extraction read 0.7 ns of slack that sign-off did not find.
set corner_capacitance {
    slow  1.12
    fast  0.88
}

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------

# Plain fill only, because the kit's decap cells break rule M1.b.
set fill_cells        {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set view_corners      {slow typical fast}
set typical_libs      [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                            $platform_dir/lib/${sram_master}_typ_1p20V_25C.lib]

# ----------------------------------------------------------------------------
# Other configurations
# ----------------------------------------------------------------------------

# A speed grade or another revision has its own settings file, which
# replaces values above.
set revision_settings [env_or REVISION_SETTINGS ""]
if {$revision_settings ne ""} {
    source $revision_settings
}

# ----------------------------------------------------------------------------
# Shared steps
# ----------------------------------------------------------------------------

proc read_libraries {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    read_lef $::sram_lef
    define_corners slow fast
    foreach lib $::slow_libs {
        read_liberty -corner slow $lib
    }
    foreach lib $::fast_libs {
        read_liberty -corner fast $lib
    }
}

proc read_checkpoint {stage} {
    read_libraries
    read_db [file join $::results_dir $stage.odb]
    read_sdc $::sdc_func
    source $::platform_dir/setRC.tcl
    set_dont_use $::dont_use
    keep_sram_ties
}

# The SRAM wrappers share each tie cell among up to eight neighbouring
# pins. Repair would give every pin a tie cell of its own, over 1,600 in
# the lane channels, so these cells and nets are kept as they are.
proc keep_sram_ties {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sg13g2_tie* [[$inst getMaster] getName]] &&
            [string match *u_sram.* [$inst getName]]} {
            $inst setDoNotTouch 1
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$iterm isOutputSignal]} {
                    $net setDoNotTouch 1
                }
            }
            incr count
        }
    }
    puts "SRAM tie cells kept: $count"
}

proc write_checkpoint {stage} {
    write_db [file join $::results_dir $stage.odb]
}

proc to_microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc is_flop {inst} {
    return [string match sg13g2_*df* [[$inst getMaster] getName]]
}

# Widest stretch of core between two SRAMs, less the halos: {west east}.
proc centre_column {} {
    set block [ord::get_db_block]
    set edges {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $::sram_master} {
            set box [$inst getBBox]
            lappend edges [list [to_microns [$box xMin]] [to_microns [$box xMax]]]
        }
    }
    set edges [lsort -real -index 0 $edges]
    set west 0.0
    set east 0.0
    for {set i 1} {$i < [llength $edges]} {incr i} {
        set west_end   [lindex $edges [expr {$i - 1}] 1]
        set east_start [lindex $edges $i 0]
        if {$east_start - $west_end > $east - $west} {
            set west $west_end
            set east $east_start
        }
    }
    return [list [expr {$west + $::macro_halo}] [expr {$east - $::macro_halo}]]
}

# Damping loop: the cost registers, the flops that they reach through logic
# alone within damping_depth levels, and the logic on the way.
proc damping_loop {} {
    set block [ord::get_db_block]
    set sources {}
    foreach inst [$block getInsts] {
        if {![is_flop $inst]} {
            continue
        }
        foreach pattern $::damping_cost_regs {
            if {[string match $pattern [$inst getName]]} {
                lappend sources $inst
                break
            }
        }
    }
    if {[llength $sources] == 0} {
        error "no cost registers match $::damping_cost_regs"
    }

    set seen  [dict create]
    set sinks [dict create]
    set logic [dict create]
    set front {}
    foreach inst $sources {
        lappend front [[$inst findITerm Q] getNet]
    }
    for {set level 0} {$level < $::damping_depth && [llength $front] > 0} {incr level} {
        set next {}
        foreach net $front {
            if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[is_flop $inst]} {
                    dict set sinks [$inst getName] $inst
                } elseif {![[$inst getMaster] isBlock]} {
                    dict set logic [$inst getName] $inst
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal]} {
                            lappend next [$out getNet]
                        }
                    }
                }
            }
        }
        set front $next
    }
    return [list $sources [dict values $sinks] [dict values $logic]]
}

# ----------------------------------------------------------------------------
# Stage reports
# ----------------------------------------------------------------------------

proc sram_instances {} {
    set srams {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::sram_master} {
            lappend srams $inst
        }
    }
    return $srams
}

# Clock pins of the lane registers that launch into an SRAM or capture its
# read data.
proc sram_lane_clock_pins {sram} {
    set name [$sram getName]
    set inputs [get_pins [list $name/A_ADDR* $name/A_DIN* $name/A_WEN $name/A_MEN $name/A_REN]]
    set pins [dict create]
    foreach pin [get_fanin -to $inputs -startpoints_only] {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell ne "" && [get_property $pin direction] eq "input"} {
            dict set pins [get_full_name $pin] $pin
        }
    }
    foreach pin [get_fanout -from [get_pins $name/A_DOUT*] -endpoints_only] {
        set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
        if {$clock_pin ne ""} {
            dict set pins [get_full_name $clock_pin] $clock_pin
        }
    }
    return [dict values $pins]
}

# Mean slow-corner arrival of a set of pins
proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / max(1, [llength $pins])}]
}

# SRAM clock arrival against its lane registers at the slow corner; returns
# the smallest lead.
proc report_sram_clocks {file} {
    set channel [open $file w]
    puts $channel [format "%-44s %8s %8s %8s %6s" SRAM sram_clk lane_clk lead regs]
    set least ""
    foreach sram [sram_instances] {
        set lane_pins [sram_lane_clock_pins $sram]
        set lane [mean_arrival $lane_pins]
        set sram_clock [get_property [get_pins [$sram getName]/$::sram_clock_pin] arrival_max_rise]
        set lead [expr {$lane - $sram_clock}]
        puts $channel [format "%-44s %8.3f %8.3f %8.3f %6d" [$sram getName] $sram_clock $lane $lead [llength $lane_pins]]
        if {$least eq "" || $lead < $least} {
            set least $lead
        }
    }
    close $channel
    return $least
}

# Damping loop ends, as the placed report counts them: the cost registers
# and the operand registers outside the damping unit.
proc damping_loop_ends {} {
    lassign [damping_loop] sources sinks logic
    set unit [regsub {[^.]*$} [[lindex $sources 0] getName] ""]
    set operands {}
    foreach inst $sinks {
        if {[string first $unit [$inst getName]] != 0} {
            lappend operands [get_cells -quiet [$inst getName]]
        }
    }
    return [list [get_cells [lmap inst $sources {$inst getName}]] $operands]
}

proc damping_loop_slack {file} {
    lassign [damping_loop_ends] from operands
    report_checks -path_delay max -corner slow -from $from -to $operands -digits 3 > $file
    set slack ""
    foreach path [find_timing_paths -path_delay max -from $from -to $operands -group_path_count 1] {
        set slack [get_property $path slack]
    }
    return $slack
}

# Repair sees the damping loop's slack goal as a shorter path delay, which
# clear_damping_budget takes back before the reports.
proc set_damping_budget {} {
    lassign [damping_loop_ends] from operands
    set period [get_property [get_clocks clk] period]
    set_max_delay [expr {$period - $::damping_slack_goal}] -from $from -to $operands
}

proc clear_damping_budget {} {
    lassign [damping_loop_ends] from operands
    unset_path_exceptions -setup -from $from -to $operands
}

# Register clock arrivals at the slow corner: {earliest latest}. Macros and
# clock gates are left out, as the port budgets leave them out.
proc register_clock_spread {clock} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {$master eq $::sram_master || [string match *lgcp* $master]} {
            continue
        }
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    set arrivals [lsort -real $arrivals]
    return [list [lindex $arrivals 0] [lindex $arrivals end]]
}

# Extraction of the routed design, written as a nominal SPEF and one per
# corner, and read back for timing.
proc extract_corners {name} {
    set tech [ord::get_db_tech]
    foreach {layer ohms} $::via_resistances {
        [$tech findLayer $layer] setResistance $ohms
    }
    extract_parasitics -ext_model_file $::extraction_rules

    set nominal [file join $::results_dir $name.spef]
    write_spef $nominal
    set channel [open $nominal]
    set text [read $channel]
    close $channel

    foreach {corner scale} $::corner_capacitance {
        set spef [file join $::results_dir ${name}_$corner.spef]
        set channel [open $spef w]
        puts -nonewline $channel [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
        close $channel
        read_spef -corner $corner $spef
    }
}

# Slew, capacitance and fanout violations of the loaded design, with the
# SRAM read data pins held to sram_output_cap; returns the count.
proc count_limit_violations {report} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 4 > $report
    set count 0
    set section ""
    set channel [open $report]
    while {[gets $channel line] >= 0} {
        if {[regexp {^max (slew|capacitance|fanout)} $line -> kind]} {
            set section $kind
            continue
        }
        if {![string match *VIOLATED* $line]} {
            continue
        }
        if {$section eq "capacitance" && [string match $::sram_output_pins [lindex $line 0]]} {
            set load [lindex $line 2]
            if {![string is double -strict $load]} {
                close $channel
                error "unreadable capacitance in $report: $line"
            }
            if {$load <= $::sram_output_cap} {
                continue
            }
        }
        incr count
    }
    close $channel
    return $count
}

# Router's rule check over the whole die; returns the violation count.
proc check_routed_rules {report} {
    drt::check_drc -output_file $report
    set count 0
    set channel [open $report]
    while {[gets $channel line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr count
        }
    }
    close $channel
    return $count
}

# Timing, clocks and damping loop of one stage
proc report_stage {stage} {
    set prefix [file join $::results_dir $stage]
    set report ${prefix}_timing.rpt
    report_worst_slack -max -digits 3 > $report
    report_tns -max -digits 3 >> $report
    report_worst_slack -min -digits 3 >> $report
    report_tns -min -digits 3 >> $report
    report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 3 >> $report
    report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 3 >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    report_clock_latency -digits 3 >> $report
    report_clock_skew -digits 3 >> $report

    set damping [damping_loop_slack ${prefix}_damping.rpt]
    set lead [report_sram_clocks ${prefix}_sram_clock.rpt]
    puts [format "%s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $stage \
              [sta::worst_slack -max] [sta::total_negative_slack -max] \
              [sta::worst_slack -min] [sta::total_negative_slack -min]]
    foreach clock {clk pclk} {
        lassign [register_clock_spread $clock] earliest latest
        puts [format "%s: %s register arrival %.3f to %.3f ns, spread %.3f ns" $stage $clock \
                  $earliest $latest [expr {$latest - $earliest}]]
    }
    puts [format "%s: damping loop slack %.3f ns, least SRAM clock lead %.3f ns" $stage $damping $lead]
    report_design_area
}

# ----------------------------------------------------------------------------
# Stage checks
# ----------------------------------------------------------------------------

# Every endpoint timed, every register clocked, no combinational loop.
proc check_constraints {stage} {
    set report [file join $::results_dir ${stage}_check_setup.rpt]
    check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $report
    set channel [open $report]
    set text [string trim [read $channel]]
    close $channel
    if {$text ne ""} {
        puts $text
        error "$stage: the constraints leave gaps, see $report"
    }
}

# Macros placed and fixed, inside the core, on the manufacturing grid and
# clear of each other.
proc check_macros {} {
    set block [ord::get_db_block]
    set grid  [expr {round(0.005 * [$block getDbUnitsPerMicron])}]
    set core  [$block getCoreArea]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
            error "macro $name is [$inst getPlacementStatus], not fixed"
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid != 0 || $y % $grid != 0} {
            error "macro $name is off the manufacturing grid"
        }
        foreach other $boxes {
            lassign $other other_name lx ly ux uy
            if {[$box xMin] < $ux && $lx < [$box xMax] && [$box yMin] < $uy && $ly < [$box yMax]} {
                error "macros $name and $other_name overlap"
            }
        }
        lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    puts "Macros legal: [llength $boxes]"
}

# Every supply pin of every cell and macro on a supply net.
proc check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
                incr open
                if {$open <= 10} {
                    puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
    if {$open > 0} {
        error "$open supply pins are on no net"
    }
    puts "Supply pins connected"
}

# Logic in the fan-in of the flops whose names match a pattern, back to
# the first flops, macros or ports.
proc fanin_logic {patterns} {
    set block [ord::get_db_block]
    set logic [dict create]
    set front {}
    foreach inst [$block getInsts] {
        if {![is_flop $inst]} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"} {
                        lappend front [$iterm getNet]
                    }
                }
                break
            }
        }
    }
    set seen [dict create]
    while {[llength $front] > 0} {
        set next {}
        foreach net $front {
            if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[is_flop $inst] || [[$inst getMaster] isBlock] || [dict exists $logic [$inst getName]]} {
                    continue
                }
                dict set logic [$inst getName] $inst
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal]} {
                        lappend next [$input getNet]
                    }
                }
            }
        }
        set front $next
    }
    return [dict values $logic]
}
