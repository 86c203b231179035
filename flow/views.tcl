# ============================================================================
# views.tcl    Abstract, timing view, constraints and netlist for one corner
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

# A session loads exactly one corner. With several loaded, a timing view
# takes the slow clock-to-output at the fast corner too, which hides hold
# misses in the design above.
set corner [env_or VIEW_CORNER slow]
switch -- $corner {
    slow    { set corner_libs $slow_libs }
    typical { set corner_libs $typical_libs }
    fast    { set corner_libs $fast_libs }
    default { error "VIEW_CORNER must be one of $view_corners" }
}

set view_dir [file join $results_dir views]
file mkdir $view_dir

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $corner_libs {
    read_liberty $lib
}
read_db [file join $results_dir final.odb]

# ----------------------------------------------------------------------------
# Constraints without port drivers
# ----------------------------------------------------------------------------

# The port driving cell would be counted into every arc of the timing view,
# and the design above brings its own drivers, so set_driving_cell is
# silenced while the functional constraints are read.
set ::clock_tree_built 1
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $sdc_func
rename set_driving_cell ""
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

if {[dict exists $corner_capacitance $corner]} {
    read_spef [file join $results_dir final_$corner.spef]
} else {
    read_spef [file join $results_dir final.spef]
}

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------

write_timing_model -library_name ${top_module}_$corner [file join $view_dir ${top_module}_$corner.lib]

# ----------------------------------------------------------------------------
# Corner-free views
# ----------------------------------------------------------------------------

if {$corner eq [lindex $view_corners 0]} {
    write_abstract_lef -bloat_occupied_layers [file join $view_dir $top_module.lef]
    write_sdc [file join $view_dir $top_module.sdc]
    write_verilog -remove_cells $fill_cells [file join $view_dir $top_module.v]
}
