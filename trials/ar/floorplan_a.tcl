# ============================================================================
# floorplan_a.tcl    Area-recovered trial A: the base's lanes
# ============================================================================

source [file join [file dirname [info script]] .. .. flow settings_ar.tcl]

# Lane channel and lane gap of the base
set lane_channel      110.0
set lane_gap          30.0
