# ============================================================================
# mode_view.tcl    Hand-off constraints of one mode, written out
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set mode_sdc  [file normalize $::env(MODE_SDC)]
set view_file [file normalize $::env(MODE_VIEW)]
file mkdir [file dirname $view_file]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $slow_libs {
    read_liberty $lib
}
read_db [file join $results_dir final.odb]
if {[dict exists $corner_capacitance slow]} {
    read_spef [file join $results_dir final_slow.spef]
} else {
    read_spef [file join $results_dir final.spef]
}

# ----------------------------------------------------------------------------
# Constraints of the mode
# ----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival of this layout's tree,
# so the register nearest that mean is chosen here and the view names it.
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# View
# ----------------------------------------------------------------------------

write_sdc -no_timestamp $view_file
