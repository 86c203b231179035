# ============================================================================
# spares.tcl    Spare cell clusters after global placement
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_checkpoint [env_or SPARE_INPUT global_place]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc microns_to_dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ----------------------------------------------------------------------------
# Nets of the spare flops
# ----------------------------------------------------------------------------

# Spare flops are clocked from the clk root, reset like the control
# register, and sit on scan_en, so that a change which uses one touches no
# clock, reset or scan net. The stitch then takes them into the chains.
set csr_flop [$block findInst $spare_csr_register]
if {$csr_flop eq "NULL"} {
    error "no control register $spare_csr_register"
}
set clock_net [[$block findBTerm clk] getNet]
if {[[$csr_flop findITerm CLK] getNet] ne $clock_net} {
    error "the control register is not clocked from the clk root"
}
set reset_net       [[$csr_flop findITerm RESET_B] getNet]
set scan_enable_net [[$csr_flop findITerm SCE] getNet]

# ----------------------------------------------------------------------------
# Cluster places
# ----------------------------------------------------------------------------

set clusters {}

# Damping region, in a grid of clusters
set region_group [$block findGroup damping]
set region_box   [lindex [[$region_group getRegion] getBoundaries] 0]
lassign $spare_damping_grid columns rows
set region_lx [to_microns [$region_box xMin]]
set region_ly [to_microns [$region_box yMin]]
set region_ux [to_microns [$region_box xMax]]
set region_uy [to_microns [$region_box yMax]]
set step_x    [expr {($region_ux - $region_lx) / $columns}]
set step_y    [expr {($region_uy - $region_ly) / $rows}]
set points    {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        lappend points [list [expr {$region_lx + ($column + 0.5) * $step_x}] [expr {$region_ly + ($row + 0.5) * $step_y}]]
    }
}
set count [llength $points]
set index 0
foreach point $points {
    lappend clusters [list damping $index {*}$point $count]
    incr index
}

# A ring of clusters just outside the region, each with the band's mix
set ring_lx [expr {$region_lx - $spare_ring_offset}]
set ring_ly [expr {$region_ly - $spare_ring_offset}]
set ring_ux [expr {$region_ux + $spare_ring_offset}]
set ring_uy [expr {$region_uy + $spare_ring_offset}]
set ring_columns [expr {max(1, round(($ring_ux - $ring_lx) / $spare_ring_pitch))}]
set ring_rows    [expr {max(1, round(($ring_uy - $ring_ly) / $spare_ring_pitch))}]
set points {}
for {set column 0} {$column < $ring_columns} {incr column} {
    lappend points [list [expr {$ring_lx + $column * ($ring_ux - $ring_lx) / $ring_columns}] $ring_ly]
    lappend points [list [expr {$ring_ux - $column * ($ring_ux - $ring_lx) / $ring_columns}] $ring_uy]
}
for {set row 0} {$row < $ring_rows} {incr row} {
    lappend points [list $ring_ux [expr {$ring_ly + $row * ($ring_uy - $ring_ly) / $ring_rows}]]
    lappend points [list $ring_lx [expr {$ring_uy - $row * ($ring_uy - $ring_ly) / $ring_rows}]]
}
set index 0
foreach point $points {
    lappend clusters [list band $index {*}$point 0]
    incr index
}

# Program ROM, in a grid over its decoder and registers, without the
# outer tenth on each side
set rom_cells [fanin_logic $rom_registers]
foreach inst [$block getInsts] {
    foreach pattern $rom_registers {
        if {[string match $pattern [$inst getName]]} {
            lappend rom_cells $inst
            break
        }
    }
}
set xs {}
set ys {}
foreach inst $rom_cells {
    lassign [$inst getLocation] x y
    lappend xs [to_microns $x]
    lappend ys [to_microns $y]
}
set xs [lsort -real $xs]
set ys [lsort -real $ys]
set low  [expr {int(0.1 * [llength $xs])}]
set high [expr {int(0.9 * [llength $xs])}]
set rom_lx [lindex $xs $low]
set rom_ux [lindex $xs $high]
set rom_ly [lindex $ys $low]
set rom_uy [lindex $ys $high]
puts [format "Program ROM spares over (%.1f %.1f) to (%.1f %.1f)" $rom_lx $rom_ly $rom_ux $rom_uy]
lassign $spare_rom_grid columns rows
set count [expr {$columns * $rows}]
set index 0
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        lappend clusters [list rom $index [expr {$rom_lx + ($column + 0.5) * ($rom_ux - $rom_lx) / $columns}] \
                              [expr {$rom_ly + ($row + 0.5) * ($rom_uy - $rom_ly) / $rows}] $count]
        incr index
    }
}

# Control register
lassign [$csr_flop getLocation] x y
lappend clusters [list csr 0 [to_microns $x] [to_microns $y] 1]

# Spread grid over the placed logic
set blocked {}
foreach sram [sram_instances] {
    set box [$sram getBBox]
    lappend blocked [list [expr {[to_microns [$box xMin]] - $macro_halo}] [expr {[to_microns [$box yMin]] - $macro_halo}] \
                         [expr {[to_microns [$box xMax]] + $macro_halo}] [expr {[to_microns [$box yMax]] + $macro_halo}]]
}
lappend blocked [list $ring_lx $ring_ly $ring_ux $ring_uy]

set core_lx [to_microns [$core xMin]]
set core_ly [to_microns [$core yMin]]
set core_ux [to_microns [$core xMax]]
set core_uy [to_microns [$core yMax]]
set grid_columns [expr {int(($core_ux - $core_lx) / $spare_pitch)}]
set grid_rows    [expr {int(($core_uy - $core_ly) / $spare_pitch)}]
set bin_area     [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill* [$master getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set column [expr {int(([to_microns $x] - $core_lx) / $spare_pitch)}]
    set row    [expr {int(([to_microns $y] - $core_ly) / $spare_pitch)}]
    dict incr bin_area "$column $row" [expr {[$master getWidth] * [$master getHeight]}]
}
set bin_limit [expr {$spare_least_density * $spare_pitch * $spare_pitch * $dbu * $dbu}]
set index 0
set spread_count 0
for {set row 0} {$row < $grid_rows} {incr row} {
    for {set column 0} {$column < $grid_columns} {incr column} {
        set x [expr {$core_lx + ($column + 0.5) * $spare_pitch}]
        set y [expr {$core_ly + ($row + 0.5) * $spare_pitch}]
        set inside 0
        foreach box $blocked {
            lassign $box lx ly ux uy
            if {$x > $lx - 20 && $x < $ux + 20 && $y > $ly - 20 && $y < $uy + 20} {
                set inside 1
            }
        }
        if {$inside || ![dict exists $bin_area "$column $row"] || [dict get $bin_area "$column $row"] < $bin_limit} {
            continue
        }
        lappend clusters [list spread $index $x $y 0]
        incr index
    }
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Each place's mix is shared out over its clusters. Cells start in a small
# array around the cluster's point and are made legal by detailed
# placement.
proc place_near {inst x y slot} {
    set offset_x [expr {($slot % 6) * 4.8 - 12.0}]
    set offset_y [expr {(($slot / 6) % 6) * 3.78 - 9.45}]
    $inst setLocation [microns_to_dbu [expr {$x + $offset_x}]] [microns_to_dbu [expr {$y + $offset_y}]]
    $inst setPlacementStatus PLACED
}

set spare_count  0
set tie_count    0
set counts       [dict create]
set spare_names  {}
set held         {}
foreach cluster $clusters {
    lassign $cluster place index x y share
    set cells {}
    foreach {type number} [dict get $spare_mix $place] {
        if {$share > 0} {
            set number [expr {($number * ($index + 1)) / $share - ($number * $index) / $share}]
        }
        for {set k 0} {$k < $number} {incr k} {
            lappend cells $type
        }
    }

    set slot 0
    set tie_loads {}
    foreach type $cells {
        set master [$db findMaster $type]
        if {$master eq "NULL"} {
            error "no master $type"
        }
        set name [format "spare_%s_%d_%d" $place $index $slot]
        set inst [odb::dbInst_create $block $master $name]
        place_near $inst $x $y $slot
        incr slot
        if {$place eq "damping" && $x >= $region_lx && $x < $region_ux && $y >= $region_ly && $y < $region_uy} {
            $region_group addInst $inst
        }
        dict incr counts $type
        lappend spare_names $name
        incr spare_count

        if {[string match sg13g2_sdf* $type]} {
            [$inst findITerm CLK] connect $clock_net
            [$inst findITerm RESET_B] connect $reset_net
            [$inst findITerm SCE] connect $scan_enable_net
            lappend tie_loads [$inst findITerm D]
            continue
        }
        lappend held $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend tie_loads $iterm
            }
        }
    }

    # Tie cells, one for each group of inputs
    for {set first 0} {$first < [llength $tie_loads]} {incr first $spare_tie_fanout} {
        set name [format "spare_%s_%d_tie%d" $place $index [expr {$first / $spare_tie_fanout}]]
        set tie [odb::dbInst_create $block [$db findMaster $spare_tie_cell] $name]
        place_near $tie $x $y $slot
        incr slot
        if {$place eq "damping" && $x >= $region_lx && $x < $region_ux && $y >= $region_ly && $y < $region_uy} {
            $region_group addInst $tie
        }
        set net [odb::dbNet_create $block "${name}_net"]
        [$tie findITerm L_LO] connect $net
        foreach iterm [lrange $tie_loads $first [expr {$first + $spare_tie_fanout - 1}]] {
            $iterm connect $net
        }
        lappend held $tie $net
        incr tie_count
    }
}

# Repair and the tree builder pass over held cells and nets. Spare flops
# stay free, because the tree builder stops on a held sink.
foreach object $held {
    $object setDoNotTouch 1
}

global_connect
check_supplies

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set places [dict create]
foreach cluster $clusters {
    dict incr places [lindex $cluster 0]
}
dict for {place number} $places {
    puts [format "Spare clusters %-8s %4d" $place $number]
}
dict for {type number} [lsort -stride 2 $counts] {
    puts [format "Spare %-22s %5d" $type $number]
}
set placed 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![string match spare_* [$inst getName]]} {
        incr placed
    }
}
puts [format "Spare cells: %d and %d tie cells, against %d other cells (%.2f%%)" $spare_count $tie_count $placed \
          [expr {100.0 * ($spare_count + $tie_count) / $placed}]]

write_checkpoint spares
