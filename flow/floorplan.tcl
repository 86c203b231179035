# ============================================================================
# floorplan.tcl    Core outline, tracks and SRAM placement
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_libraries
read_verilog $netlist
link_design $top_module
read_sdc $sdc_func
set_dont_use $dont_use

# ----------------------------------------------------------------------------
# Core size from the netlist, or as configured
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set cell_area  0.0
set macro_area 0.0
set srams      {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        if {[$master getName] eq $sram_master} {
            lappend srams $inst
        }
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

if {[llength $core_size] == 2} {
    lassign $core_size core_width core_height
} else {
    set core_area   [expr {($cell_area + $macro_area) / $core_utilization}]
    set core_height [expr {$row_height * round(sqrt($core_area / $core_aspect) / $row_height)}]
    set core_width  [expr {$site_width * round($core_height * $core_aspect / $site_width)}]
}
puts [format "Core %.2f x %.2f um, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
          $core_width $core_height $cell_area $macro_area \
          [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set core_lx $core_margin_x
set core_ly $core_margin_y
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux  [expr {$core_ux + $core_margin_x}]
set die_uy  [expr {$core_uy + $core_margin_y}]

initialize_floorplan -die_area [list 0 0 $die_ux $die_uy] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy] \
    -site $site_name

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------

# Metal1 to Metal5 follow the cell grid (0.48 um sites, 0.42 um in a
# 3.78 um row), because the kit's own pitches miss the cell pins.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# ----------------------------------------------------------------------------
# SRAMs by lane and set
# ----------------------------------------------------------------------------

set lanes {}
foreach inst $srams {
    if {![regexp $lane_pattern [$inst getName] -> lane]} {
        error "SRAM [$inst getName] matches no lane"
    }
    dict lappend lanes $lane [$inst getName]
}
set lane_count [dict size $lanes]
if {$lane_count == 0} {
    error "no $sram_master in the netlist"
}

# Upright SRAMs are as wide as the LEF is tall.
set sram_master_db [[ord::get_db] findMaster $sram_master]
set sram_width  [expr {double([$sram_master_db getHeight]) / $dbu}]
set sram_height [expr {double([$sram_master_db getWidth]) / $dbu}]
set lane_width  [expr {2 * $sram_width + $lane_channel}]
set west_lanes  [expr {($lane_count + 1) / 2}]

# The SRAMs are centred, unless a configuration gives the height of the
# band below them.
if {[info exists sram_south_band]} {
    set sram_y [expr {$core_ly + $row_height * round($sram_south_band / $row_height)}]
} else {
    set sram_y [expr {$core_ly + $row_height * round(($core_height - $sram_height) / 2 / $row_height)}]
}

foreach lane [lsort -integer [dict keys $lanes]] {
    set pair [lsort -dictionary [dict get $lanes $lane]]
    if {[llength $pair] != 2} {
        error "lane $lane holds [llength $pair] SRAMs"
    }

    if {$lane < $west_lanes} {
        set lane_x [expr {$core_lx + $lane * ($lane_width + $lane_gap)}]
    } else {
        set from_east [expr {$lane_count - 1 - $lane}]
        set lane_x [expr {$core_ux - ($from_east + 1) * $lane_width - $from_east * $lane_gap}]
    }

    set a_x [expr {$core_lx + $site_width * floor(($lane_x - $core_lx) / $site_width)}]
    set b_x [expr {$core_lx + $site_width * floor(($lane_x + $sram_width + $lane_channel - $core_lx) / $site_width)}]

    place_macro -macro_name [lindex $pair 0] -location [list $a_x $sram_y] -orientation $set_a_orientation -exact
    place_macro -macro_name [lindex $pair 1] -location [list $b_x $sram_y] -orientation $set_b_orientation -exact
}

foreach inst $srams {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "%-48s %-6s %9.2f %9.2f %9.2f %9.2f" [$inst getName] [$inst getOrient] \
              [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
              [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Rows around the SRAMs
# ----------------------------------------------------------------------------

# Row pieces narrower than the lane gap are dropped, so the gaps between
# lanes stay free for wires and no cell is stranded between two halos.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $lane_gap

write_checkpoint floorplan
