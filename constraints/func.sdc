# ----------------------------------------------------------------------------
# func.sdc
# Functional mode constraints
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Core clock, 118 MHz at the slow corner. The 133 MHz speed grade gives
# its own period in CORE_PERIOD, so every other figure stays as it is.
set core_period 8.47
if {[info exists ::env(CORE_PERIOD)]} {
    set core_period $::env(CORE_PERIOD)
}
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# APB clock
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.60 [get_clocks pclk]
set_clock_uncertainty -hold  0.05 [get_clocks pclk]

# Test logic idle: scan muxes take functional data, clock gates follow
# their enables and reset_sync passes its synchronized reset.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Paths count from the project's root, where the flow and sign-off run.
source constraints/common.sdc
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Core clock interfaces
# ----------------------------------------------------------------------------

# Sample input
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 3.4 [get_ports smp_*]
set_input_delay {*}$outside -min 0.0 [get_ports smp_*]

# Result output
set_output_delay {*}$outside -max 3.8 [get_ports {res_valid res_data*}]
set_output_delay {*}$outside -min 0.0 [get_ports {res_valid res_data*}]
set_input_delay  {*}$outside -max 3.8 [get_ports res_ready]
set_input_delay  {*}$outside -min 0.0 [get_ports res_ready]

# ----------------------------------------------------------------------------
# APB clock interface
# ----------------------------------------------------------------------------

set outside [at_mean_arrival pclk]
set_input_delay  {*}$outside -max 10.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay  {*}$outside -min 0.0  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$outside -max 10.0 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$outside -min 0.0  [get_ports {apb_prdata* apb_pready apb_pslverr}]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Outside test the chip holds the scan inputs low, so the first flop of
# each chain sees a constant on its scan data pin in this mode.
set_case_analysis 0 [get_ports scan_in*]

# Tester budgets as in shift mode, chain 7 on pclk
set outside [at_mean_arrival clk]
set_output_delay {*}$outside -max 10.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$outside -min 0.0  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set outside [at_mean_arrival pclk]
set_output_delay {*}$outside -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$outside -min 0.0  [get_ports {scan_out[7]}]

# The chains carry data only while scan_en is high, which the shift mode
# times at 40 ns, so the scan outputs are cut from functional timing.
set_false_path -to [get_ports scan_out*]
