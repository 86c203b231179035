# ============================================================================
# floorplan_c.tcl    Area-recovered trial C: deeper south band
# ============================================================================

source [file join [file dirname [info script]] .. .. flow settings_ar.tcl]

# Trial B's lanes, moved 30 um north. Trial B's horizontal overflow lies in
# the south band, where the fit engine's reads and the result and APB pins
# cross, and its north band had almost none.
set lane_channel      70.0
set lane_gap          20.0
set sram_south_band   154.98
