# ============================================================================
# glitch_power.tcl    Per-instance power of a routed netlist at an activity
# ============================================================================

set platform_dir /opt/orfs/flow/platforms/ihp-sg13g2
set sram_master  RM_IHPSG13_1P_512x64_c2_bm_bist

# Typical corner
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $platform_dir/lef/$sram_master.lef
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $platform_dir/lib/${sram_master}_typ_1p20V_25C.lib
read_verilog $::env(NETLIST)
link_design talca_ve
read_spef $::env(SPEF)

create_clock -name clk -period 8.47 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Activity of every pin. The file gives toggles per second, the command
# takes them per ns.
namespace eval so {}
source $::env(ACTIVITY)

set left [open $::env(UNANNOTATED) w]
foreach pin [get_pins -hierarchical *] {
    if {[llength [get_nets -quiet -of_objects $pin]] == 0} {
        continue
    }
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[info exists ::so::activity($name)]} {
        lassign $::so::activity($name) density duty
        set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
    } else {
        puts $left $name
    }
}
close $left

foreach port [get_ports -quiet *] {
    set name [get_full_name $port]
    if {[get_property $port direction] eq "input" && [info exists ::so::activity($name)]
        && $name ni {clk pclk}} {
        lassign $::so::activity($name) density duty
        set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
    }
}

# Power
report_power -digits 6
report_power -instances [get_cells *] -format json -digits 9 > $::env(POWER_OUT)
