# ----------------------------------------------------------------------------
# power.tcl
# Per-instance power of the placed trial unit at a simulated activity
# ----------------------------------------------------------------------------

set platform_dir $::env(PLATFORM_DIR)
set out_dir      $::env(LAYOUT_DIR)

read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_verilog $out_dir/placed.v
link_design trial_unit

read_spef $out_dir/placed.spef

create_clock -name clk -period 8.47 [get_ports clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]

# Activity of every pin from the net it sits on. The file gives toggles
# per ns, as the command takes them.
namespace eval activity {}
source $::env(ACTIVITY)

set missing [open $::env(UNANNOTATED) w]
foreach pin [get_pins -hierarchical *] {
    set net [$pin net]
    if {$net eq "NULL"} {
        continue
    }
    set name [string map {\\ {}} [get_full_name $net]]
    if {[info exists ::activity::net($name)]} {
        lassign $::activity::net($name) density duty
        set_power_activity -pins $pin -density $density -duty $duty
    } else {
        puts $missing [get_full_name $pin]
    }
}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name ne "clk" && [info exists ::activity::net($name)]} {
        lassign $::activity::net($name) density duty
        set_power_activity -input_ports $port -density $density -duty $duty
    }
}
close $missing

report_power -digits 6
report_power -instances [get_cells *] -format json -digits 9 > $::env(POWER_OUT)
