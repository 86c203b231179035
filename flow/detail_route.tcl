# ============================================================================
# detail_route.tcl    Detailed routing and routed checks
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source $::env(LAYOUT_HOOKS)

# A revision may pad hold between global and detailed routing, keeping the
# global route's guides under the padding stage's name.
set route_input [expr {[info exists route_input] ? $route_input : "global_route"}]
set ::clock_tree_built 1
read_checkpoint $route_input
read_guides [file join $results_dir $route_input.guide]

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set_thread_count $route_threads
set_routing_layers -signal $min_signal_layer-$max_signal_layer

set route_start [clock seconds]
detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
    -output_drc [file join $results_dir detail_route_drc.rpt] -verbose 1
puts "detailed_route: [expr {[clock seconds] - $route_start}] s on $route_threads threads"

# ----------------------------------------------------------------------------
# Routed checks
# ----------------------------------------------------------------------------

set drc_report [file join $results_dir route_drc.rpt]
set drc_count [check_routed_rules $drc_report]

set antenna_count [check_antennas -report_file [file join $results_dir route_antenna.rpt]]
set open_count [count_wiring_faults]
puts "Routed: $drc_count DRC violations, $antenna_count antenna violations, $open_count wiring faults"

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

write_checkpoint route
write_def [file join $results_dir route.def]
