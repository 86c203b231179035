# ============================================================================
# floorplan_d.tcl    Area-recovered trial D: program ROM region
# ============================================================================

source [file join [file dirname [info script]] .. .. flow settings_ar.tcl]

# The revision's lanes, with the ROM's decoder and registers held in an
# exclusive region north of the damping region. The region is filled just
# under the placer's density of 0.62, which it is held to, padding included.
set rom_region_utilization 0.58
