# ============================================================================
# settings_lr.tcl    Settings of the long-range derivative
# ============================================================================

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set sram_master   RM_IHPSG13_1P_1024x64_c2_bm_bist
set sram_lef      $platform_dir/lef/$sram_master.lef
set slow_libs     [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $platform_dir/lib/${sram_master}_slow_1p08V_125C.lib]
set fast_libs     [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $platform_dir/lib/${sram_master}_fast_1p32V_m55C.lib]
set typical_libs  [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                        $platform_dir/lib/${sram_master}_typ_1p20V_25C.lib]

# ----------------------------------------------------------------------------
# Floorplan and pins
# ----------------------------------------------------------------------------

# The base's core height, and the width that 54% utilization of cells and
# SRAMs gives at the derivative's first synthesis.
set core_size         {4697.28 1031.94}

# The base's pins in the base's order, each at its offset from the middle
# of the base's centre column, which lies at 1557.75 um.
set pin_placement     [file join [env_or BASE_RESULTS_DIR [file join $project_root build talca_ve]] pin_placement.tcl]
set pin_replay_middle 1557.75

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

# The end lanes lie up to 2 mm from the tree's early nets. Charged at the
# base's 0.5 ns per mm, their SRAMs took late leaf nets and a lead of
# 0.55 ns; at 0.1 ns per mm they reach early nets and keep 0.85 ns or more.
set sram_clock_distance_cost 0.0001

# As in the low-power revision
set damping_slack_goal   2.0
set cts_power_args       {-load_ratio 1.0 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}}
set power_weight         1
set eco_hold_when_missed 1

# ----------------------------------------------------------------------------
# Routed ECO
# ----------------------------------------------------------------------------

# Scan shift hold is timed once more on the routed database and repaired
# up to this margin. The flow's extraction read the first layout's worst
# shift hold path 26 ps better than sign-off did.
set shift_hold_margin    0.05
set shift_hold_cell      sg13g2_dlygate4sd1_1
set finish_input         eco_shift
