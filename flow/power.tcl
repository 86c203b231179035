# ============================================================================
# power.tcl    Supply mesh on Metal1, Metal5 and TopMetal1
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_checkpoint scan_swap

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The TopMetal1 pair is spread over the whole pitch, so the two 6 um straps
# stand 31.5 um apart, well clear of the 5 um spacing that wide TopMetal
# lines need over a long parallel run.
set tm1_spacing [expr {$tm1_strap_pitch / 2 - $tm1_strap_width}]
set tm1_offset  [expr {$tm1_strap_pitch / 4}]

define_pdn_grid -name rails -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid rails -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid rails -layer TopMetal1 -width $tm1_strap_width -spacing $tm1_spacing \
    -pitch $tm1_strap_pitch -offset $tm1_offset
add_pdn_connect -grid rails -layers {Metal1 TopMetal1}

# The Metal5 straps get a grid of their own. In one grid with the rails,
# the generator takes every rail between two parallel Metal5 straps for a
# channel cut off from TopMetal1 and stops.
set m5_spacing [expr {$m5_strap_pitch / 2 - $m5_strap_width}]
set m5_offset  [expr {($row_height - $m5_strap_width) / 2}]

define_pdn_grid -name straps -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid straps -layer Metal5 -width $m5_strap_width -spacing $m5_spacing \
    -pitch $m5_strap_pitch -offset $m5_offset
add_pdn_stripe -grid straps -layer TopMetal1 -width $tm1_strap_width -spacing $tm1_spacing \
    -pitch $tm1_strap_pitch -offset $tm1_offset
add_pdn_connect -grid straps -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# Upright SRAMs carry VDD!, VDDARRAY! and VSS! as horizontal Metal4 bars.
# Each Metal5 strap lies on one bar, counted from the SRAM's south edge,
# which is the same for both chosen orientations.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary

foreach {offset first count} $sram_strap_sets {
    add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -spacing $sram_strap_spacing \
        -pitch $sram_strap_pitch -offset $offset -starts_with $first -number_of_straps $count
}

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

set block [ord::get_db_block]
set unjoined 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "Unjoined supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            incr unjoined
        }
    }
}
if {$unjoined > 0} {
    error "$unjoined SRAM supply pins are on no net"
}

write_checkpoint power
