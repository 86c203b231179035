# ----------------------------------------------------------------------------
# sdf.tcl
# Typical-corner SDF of the placed trial unit
# ----------------------------------------------------------------------------

set platform_dir $::env(PLATFORM_DIR)
set out_dir      $::env(LAYOUT_DIR)

read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_verilog $out_dir/placed.v
link_design trial_unit

read_spef $out_dir/placed.spef

create_clock -name clk -period 8.47 [get_ports clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]

# Instance names hold dots and brackets, so the divider is a slash.
write_sdf -divider / -digits 4 $out_dir/typ.sdf

report_checks -path_delay min -from [all_registers -clock_pins] -digits 3 > $out_dir/typ_hold.rpt
report_checks -path_delay max -from [all_registers -clock_pins] -digits 3 > $out_dir/typ_setup.rpt
report_clock_latency -digits 3 > $out_dir/typ_latency.rpt
