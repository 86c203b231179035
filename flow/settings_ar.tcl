# ============================================================================
# settings_ar.tcl    Settings of the area-recovered base
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan and pins
# ----------------------------------------------------------------------------

# The base's core height, and the widest core whose die stays within
# 2,793,400 um2 at the base's height.
set core_size         {2628.48 1031.94}

# Trial B's lane channel. With 50 um of rows, a channel holds a TopMetal1
# strap of each net only where the 75 um pitch falls right, and at a 20 um
# gap lanes 1 and 2 held one net each, so the grid generator added a
# repair strap whose end stacked two TopVia1 arrays (rule TV1.a). A 35 um
# gap puts a VDD and a VSS strap in all four channels.
set lane_channel      70.0
set lane_gap          35.0

# The base's pins in the base's order, each at its offset from the middle
# of the base's centre column, which lies at 1557.75 um.
set pin_placement     [file join [env_or BASE_RESULTS_DIR [file join $project_root build talca_ve]] pin_placement.tcl]
set pin_replay_middle 1557.75

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

# Room for the improvement rule, which cost the base's loop 1.61 ns
set damping_slack_goal   2.0

# ----------------------------------------------------------------------------
# Hold in both modes
# ----------------------------------------------------------------------------

# Scan shift hold is repaired at the fast corner after global routing, at
# scan inputs and scan outputs only, and detailed routing starts from that
# stage. A routed shift-hold stage follows the timing ECO as a guard.
set route_input          hold_both
set shift_hold_margin    0.05
set shift_hold_cell      sg13g2_dlygate4sd1_1
set finish_input         eco_shift
