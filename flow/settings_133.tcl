# ============================================================================
# settings_133.tcl    Settings of the 133 MHz speed grade
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The base's core, so that the die, rows, SRAM places and pin edges are the
# base's whatever the grade's netlist area.
set core_size         {3096.00 1031.94}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# The base's pins, replayed, because the placer would order them by this
# netlist's cells.
set pin_placement     [file join [env_or BASE_RESULTS_DIR [file join $project_root build talca_ve]] pin_placement.tcl]

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

# The improvement rule cost the damping loop 1.61 ns at 8.47 ns, and that
# logic delay does not shrink with the period. Repair keeps 1.7 ns on the
# loop, so the rule can still be added as an ECO.
set damping_slack_goal   1.7
