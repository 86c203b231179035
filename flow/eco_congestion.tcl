# ============================================================================
# eco_congestion.tcl    Fresh global route of a final placement
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

# The routed database is only read. The congestion report goes to REPORT,
# which may lie in another configuration's folder.
set report [env_or REPORT ""]
if {$report eq ""} {
    error "REPORT names no congestion report file"
}
file mkdir [file dirname $report]

set ::clock_tree_built 1
read_checkpoint final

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
# Routed state taken off
# ----------------------------------------------------------------------------

# The router skips a net that already has wires and counts those wires as
# blockages, and where a route stores no congestion markers it writes the
# markers of the last stored route into the report. The signal wires and the
# old markers are therefore removed in memory, and every signal net is
# routed afresh from the final placement.
set block [ord::get_db_block]
set unwired 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unwired
    }
}
set old_markers 0
foreach category [$block getMarkerCategories] {
    incr old_markers [$category getMarkerCount]
    odb::dbMarkerCategory_destroy $category
}
puts "Signal nets unwired: $unwired, old markers removed: $old_markers"

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

global_route -congestion_report_file $report -verbose
puts "Fresh global route of [file join $results_dir final.odb], congestion report $report"
