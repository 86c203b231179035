# ============================================================================
# floorplan_b.tcl    Area-recovered trial B: narrow lane channels
# ============================================================================

source [file join [file dirname [info script]] .. .. flow settings_ar.tcl]

# Lane channels sized for the lane logic, the rest to the centre column
set lane_channel      70.0
set lane_gap          20.0
