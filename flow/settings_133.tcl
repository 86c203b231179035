# ============================================================================
# settings_133.tcl    Settings of the 133 MHz speed grade
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The base's core, so that the die, rows, SRAM places and pins are the
# base's. The grade's netlist is larger, so the core starts fuller than 54%.
set core_size         {3096.00 1031.94}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# The base's pins, replayed, because the placer would order them by this
# netlist's cells.
set pin_placement     [file join [env_or BASE_RESULTS_DIR [file join $project_root build talca_ve]] pin_placement.tcl]
