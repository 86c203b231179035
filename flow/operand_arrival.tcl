# ============================================================================
# operand_arrival.tcl    Operand arrival at the multiplier arrays
# ============================================================================

set platform_dir /opt/orfs/flow/platforms/ihp-sg13g2
set sram_master  RM_IHPSG13_1P_512x64_c2_bm_bist

# Layout
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $platform_dir/lef/$sram_master.lef
read_def $::env(DEF)

# Typical corner and nominal extraction
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $platform_dir/lib/${sram_master}_typ_1p20V_25C.lib
read_spef $::env(SPEF)

create_clock -name clk -period 8.47 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Timing, which also builds the graph that the pin properties read
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Arrival at each listed pin: min rise, min fall, max rise, max fall
set pins [open $::env(PINS)]
set out  [open $::env(ARRIVAL_OUT) w]
puts $out "# pin min_rise min_fall max_rise max_fall (ns)"
while {[gets $pins name] >= 0} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] != 1} {
        puts $out "$name missing"
        continue
    }
    set values {}
    foreach property {arrival_min_rise arrival_min_fall arrival_max_rise arrival_max_fall} {
        lappend values [get_property $pin $property]
    }
    puts $out "$name [join $values { }]"
}
close $pins
close $out
