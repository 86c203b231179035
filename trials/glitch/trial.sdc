# ----------------------------------------------------------------------------
# trial.sdc
# Core clock of the trial unit
# ----------------------------------------------------------------------------

# A short path budget is given to synthesis alone in TRIAL_PERIOD, with
# 0.5 ns at each port. Placement and timing keep the block's 8.47 ns.
set period       8.47
set input_delay  3.4
set output_delay 3.8
if {[info exists ::env(TRIAL_PERIOD)] && $::env(TRIAL_PERIOD) ne ""} {
    set period       $::env(TRIAL_PERIOD)
    set input_delay  0.5
    set output_delay 0.5
}

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

set_case_analysis 0 [get_ports test_mode]

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Stimulus and sums
set_input_delay  -clock clk -max $input_delay [get_ports smp_*]
set_input_delay  -clock clk -min 0.0          [get_ports smp_*]
set_output_delay -clock clk -max $output_delay [get_ports {sum_*}]
set_output_delay -clock clk -min 0.0           [get_ports {sum_*}]
set_false_path -from [get_ports rst_n]
