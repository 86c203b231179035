# ============================================================================
# mode_view_timing.tcl    Worst slacks of one mode's constraints
# ============================================================================

# Environment
#   VIEW_DIR    hand-off folder with talca_ve.v and the slow SPEF
#   MODE_SDC    constraints to read
#   FIGURES     output, one line per figure
#   BUILT_TREE  1 when MODE_SDC is the project's own source

source [file join [file dirname [info script]] .. flow settings.tcl]

set figures [file normalize $::env(FIGURES)]
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $slow_libs {
    read_liberty $lib
}

set view_dir [file normalize $::env(VIEW_DIR)]
read_verilog [file join $view_dir talca_ve.v]
link_design talca_ve
read_spef [file join $view_dir talca_ve_slow.spef]

# The project's constraints are read from the project's root, as in the
# flow, and a view from its own folder, as the chip reads it.
if {$::env(BUILT_TREE)} {
    set ::clock_tree_built 1
} else {
    cd $view_dir
}
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set starts [dict create inputs [all_inputs] clk [get_clocks clk] pclk [get_clocks pclk]]
set ends   [dict create outputs [all_outputs] clk [get_clocks clk] pclk [get_clocks pclk]]

set out [open $figures w]
foreach side {max min} {
    dict for {from_name from} $starts {
        dict for {to_name to} $ends {
            set paths [find_timing_paths -from $from -to $to -path_delay $side -group_path_count 1]
            if {[llength $paths]} {
                set slack [format %.4f [get_property [lindex $paths 0] slack]]
            } else {
                set slack none
            }
            puts $out "$side $from_name $to_name $slack"
        }
    }
    with_output_to_variable text [list report_tns -$side -digits 4]
    if {![regexp {tns\s+(?:max|min)?\s*(-?[0-9.]+)} $text -> total]} {
        error "no total negative slack in: $text"
    }
    puts $out "$side total $total"
}
set names [lsort [lmap clock [all_clocks] {get_full_name $clock}]]
puts $out "clocks $names"
foreach clock $names {
    puts $out "period $clock [get_property [get_clocks $clock] period]"
}
close $out
