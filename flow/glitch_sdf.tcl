# ============================================================================
# glitch_sdf.tcl    Typical-corner SDF of a routed layout
# ============================================================================

set platform_dir /opt/orfs/flow/platforms/ihp-sg13g2
set sram_master  RM_IHPSG13_1P_512x64_c2_bm_bist
set layout_dir   $::env(LAYOUT_DIR)

# Layout
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $platform_dir/lef/$sram_master.lef
read_def $layout_dir/final.def

# Typical corner and nominal extraction
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $platform_dir/lib/${sram_master}_typ_1p20V_25C.lib
read_spef $layout_dir/final.spef

create_clock -name clk -period 8.47 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_propagated_clock [all_clocks]

# Instance names hold dots and brackets, so the divider is a slash.
write_sdf -divider / -digits 4 $::env(SDF_OUT)

# Clock arrival at the registers
report_clock_latency -clocks [all_clocks] -digits 3 > $::env(LATENCY_OUT)
