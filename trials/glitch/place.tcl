# ----------------------------------------------------------------------------
# place.tcl
# Quick placement and clock tree of the trial unit
# ----------------------------------------------------------------------------

set platform_dir $::env(PLATFORM_DIR)
set out_dir      $::env(LAYOUT_DIR)

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_verilog $::env(NETLIST)
link_design trial_unit
read_sdc $::env(SDC)

# ----------------------------------------------------------------------------
# Floorplan and placement
# ----------------------------------------------------------------------------

initialize_floorplan -utilization 55 -aspect_ratio 1 -core_space 10 -site CoreSite
source $platform_dir/make_tracks.tcl
place_pins -hor_layers Metal3 -ver_layers Metal2

global_placement -density 0.70
detailed_placement
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Without a tree the gated clocks reach their registers late enough to
# take the next product, which no balanced block does.
clock_tree_synthesis -sink_clustering_size 8 \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement -spef_file $out_dir/placed.spef

report_clock_skew                       > $out_dir/skew.rpt
report_checks -path_delay min -digits 3 > $out_dir/hold.rpt
report_checks -path_delay max -digits 3 > $out_dir/setup.rpt
report_design_area

write_verilog $out_dir/placed.v
write_def $out_dir/placed.def
