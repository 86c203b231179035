# ============================================================================
# global_route.tcl    Global routing, antenna and timing repair
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
read_checkpoint cts

if {[info exists power_weight]} {
    source $::env(LAYOUT_HOOKS)
    price_power $power_weight
}

# ----------------------------------------------------------------------------
# Layers and capacity
# ----------------------------------------------------------------------------

set_routing_layers -signal $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# First route
# ----------------------------------------------------------------------------

# Without -allow_congestion the router stops with an error while any gcell
# edge needs more tracks than it has, which ends this stage. Overflow against
# the adjusted capacity alone, where tracks are still free, is reported and
# passes.
set congestion_report [file join $results_dir global_route_congestion.rpt]
global_route -congestion_report_file $congestion_report -verbose
estimate_parasitics -global_routing
report_stage global_route_first

# ----------------------------------------------------------------------------
# Antenna repair
# ----------------------------------------------------------------------------

repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_antennas -report_file [file join $results_dir global_route_antenna.rpt]

# ----------------------------------------------------------------------------
# Timing repair on global routes
# ----------------------------------------------------------------------------

global_route -start_incremental
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10

set_damping_budget
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
if {[info exists power_weight]} {
    repair_design -slew_margin 10 -cap_margin 10
}
repair_timing -hold -hold_margin $hold_margin
clear_damping_budget

detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports and outputs
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_stage global_route

write_checkpoint global_route
write_guides [file join $results_dir global_route.guide]
