# ============================================================================
# settings_lp2.tcl    Settings of the second low-power revision
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan and pins
# ----------------------------------------------------------------------------

# The base's core and replayed pins keep the die, rows, SRAM places, pin
# shapes and pin order of the base.
set core_size         {3096.00 1031.94}
set pin_placement     [file join [env_or BASE_RESULTS_DIR [file join $project_root build talca_ve]] pin_placement.tcl]

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

# The improvement rule cost the damping loop 1.61 ns, so this revision
# keeps room for it.
set damping_slack_goal   2.0

# The tree aims at a slew of 140 ps at the registers in place of 84, within
# the clock slew limit, and is built without sg13g2_buf_16, whose internal
# power is four times that of sg13g2_buf_4.
set cts_power_args       {-load_ratio 1.0 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}}

# Power is priced in placement and repair. A recovery pass after repair
# (repair_timing -recover_power) is not used: in a trial layout it left
# 570 hold ends to pad again and 549 more hold cells.
set power_weight         1

# Every hold cell switches with its path, so a routed round that setup or
# the limits started adds none where hold is met.
set eco_hold_when_missed 1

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
