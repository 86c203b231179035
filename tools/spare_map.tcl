# ----------------------------------------------------------------------------
# spare_map.tcl
# Mapping of a change onto the spare cell types with gatesyn
# ----------------------------------------------------------------------------

set platform_dir $::env(PLATFORM_DIR)
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef

# Every cell but the spare types is barred.
set barred {}
foreach cell [get_lib_cells *] {
    set name [get_property $cell name]
    if {[lsearch -exact $::env(SPARE_TYPES) $name] < 0} {
        lappend barred $name
    }
}
set_dont_use $barred
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

read_rtl -top $::env(CHANGE_TOP) $::env(CHANGE_FILE)
link_design

# A virtual clock times every path through the change, so that it is
# built for delay: its gates lie on the damping loop.
create_clock -name change -period 1.0
set_input_delay 0 -clock change [all_inputs]
set_output_delay 0 -clock change [all_outputs]
synthesize -goal speed
report_cell_usage
write_netlist $::env(MAPPED_NETLIST)
