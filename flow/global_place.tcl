# ============================================================================
# global_place.tcl    Damping region and global placement
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_checkpoint power

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Damping region
# ----------------------------------------------------------------------------

lassign [damping_loop] sources sinks logic

set members [dict create]
foreach inst [concat $sinks $logic] {
    dict set members [$inst getName] $inst
}

# The whole damping unit goes in, found by the path of its cost registers.
set damping_path [regsub {[^.]*$} [[lindex $sources 0] getName] ""]
foreach inst [$block getInsts] {
    if {[string first $damping_path [$inst getName]] == 0} {
        dict set members [$inst getName] $inst
    }
}

set member_area 0.0
foreach inst [dict values $members] {
    set master [$inst getMaster]
    set member_area [expr {$member_area + [to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
}
puts [format "Damping region: %d cells, %.0f um2 under %s" [dict size $members] $member_area $damping_path]

# A region twice as wide as tall, in the south half of the centre column.
# It is exclusive and filled to 55%, which keeps far more than the 2,000 um2
# that the later accept-rule change needs beside the damping logic.
lassign [centre_column] column_lx column_ux
set region_area   [expr {$member_area / $damping_utilization}]
set region_height [expr {$row_height * ceil(sqrt($region_area / 2) / $row_height)}]
set region_width  [expr {$site_width * ceil($region_area / $region_height / $site_width)}]
set core_ly       [to_microns [$core yMin]]
set core_height   [to_microns [$core dy]]
set region_lx [expr {$site_width * round((($column_lx + $column_ux - $region_width) / 2) / $site_width)}]
set region_ly [expr {$core_ly + $row_height * round(($core_height / 4 - $region_height / 2) / $row_height)}]

set region [odb::dbRegion_create $block damping]
odb::dbBox_create $region [expr {round($region_lx * $dbu)}] [expr {round($region_ly * $dbu)}] \
    [expr {round(($region_lx + $region_width) * $dbu)}] [expr {round(($region_ly + $region_height) * $dbu)}]
$region setRegionType EXCLUSIVE
set group [odb::dbGroup_create $region damping]
foreach inst [dict values $members] {
    $group addInst $inst
}
puts [format "Damping region at (%.2f %.2f), %.2f x %.2f um" $region_lx $region_ly $region_width $region_height]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

set rom_cells [fanin_logic $rom_registers]
puts "Program ROM: [llength $rom_cells] cells padded by $rom_padding sites"
set_placement_padding -instances [get_cells [lmap inst $rom_cells {$inst getName}]] \
    -left $rom_padding -right $rom_padding

# A configuration that gives the ROM a region puts its decoder and its field
# and opcode registers in an exclusive square on the damping region's north
# edge, centred in the column. The padding counts in the region's area, since
# the placer counts it against its density.
if {[info exists rom_region_utilization]} {
    set rom_members $rom_cells
    foreach inst [$block getInsts] {
        if {![is_flop $inst]} {
            continue
        }
        foreach pattern $rom_registers {
            if {[string match $pattern [$inst getName]]} {
                lappend rom_members $inst
                break
            }
        }
    }

    set rom_area 0.0
    set padding [expr {2 * $rom_padding * $site_width}]
    foreach inst $rom_members {
        set master [$inst getMaster]
        set width  [to_microns [$master getWidth]]
        if {![is_flop $inst]} {
            set width [expr {$width + $padding}]
        }
        set rom_area [expr {$rom_area + $width * [to_microns [$master getHeight]]}]
    }

    set rom_side [expr {sqrt($rom_area / $rom_region_utilization)}]
    set rom_height [expr {$row_height * ceil($rom_side / $row_height)}]
    set rom_width  [expr {$site_width * ceil($rom_area / $rom_region_utilization / $rom_height / $site_width)}]
    set rom_lx [expr {$site_width * round((($column_lx + $column_ux - $rom_width) / 2) / $site_width)}]
    set rom_ly [expr {$region_ly + $region_height}]

    set rom_region [odb::dbRegion_create $block program_rom]
    odb::dbBox_create $rom_region [expr {round($rom_lx * $dbu)}] [expr {round($rom_ly * $dbu)}] \
        [expr {round(($rom_lx + $rom_width) * $dbu)}] [expr {round(($rom_ly + $rom_height) * $dbu)}]
    $rom_region setRegionType EXCLUSIVE
    set rom_group [odb::dbGroup_create $rom_region program_rom]
    foreach inst $rom_members {
        $rom_group addInst $inst
    }
    puts [format "Program ROM region at (%.2f %.2f), %.2f x %.2f um, %d cells, %.0f um2 with padding" \
              $rom_lx $rom_ly $rom_width $rom_height [llength $rom_members] $rom_area]
}

# A revision that saves power prices it in placement and repair.
if {[info exists power_weight]} {
    source $::env(LAYOUT_HOOKS)
    price_power $power_weight
}

# Pins are placed already, so the placer keeps its timing and routability
# aims, which -skip_io would turn off.
global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

# Scan data pins stay open until the stitch, so the constraints are
# checked after detailed placement.
check_macros
check_supplies

write_checkpoint global_place
