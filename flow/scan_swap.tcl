# ============================================================================
# scan_swap.tcl    Every flop to its scan twin
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_checkpoint pins

# The swap must come before the power grid: on this kit, a master swap on a
# database that holds the grid's special wires has crashed the tool.

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
    error "no scan_en port"
}
set scan_enable [$scan_enable_port getNet]

# The twins have two pins more, so each flop is rebuilt under its own name
# with its nets, not swapped in place.
set swapped 0
set counts  [dict create]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_cells $master_name]} {
        continue
    }
    set twin [$db findMaster [dict get $scan_cells $master_name]]
    if {$twin eq "NULL"} {
        error "no master [dict get $scan_cells $master_name]"
    }

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable

    dict incr counts $master_name
    incr swapped
}

dict for {master_name count} $counts {
    puts [format "%-20s -> %-20s %6d" $master_name [dict get $scan_cells $master_name] $count]
}
puts "Scan flops: $swapped"

# Flops that no rule swaps would stay off the chains.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_*df* [$master getName]] && [$inst findITerm SCE] eq "NULL"} {
        error "flop [$inst getName] ([$master getName]) has no scan twin"
    }
}

write_checkpoint scan_swap
