# ----------------------------------------------------------------------------
# shift.sdc
# Scan shift mode constraints, 25 MHz tester clocks
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Core clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# APB clock
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.60 [get_clocks pclk]
set_clock_uncertainty -hold  0.05 [get_clocks pclk]

# Shifting: scan muxes take the chain, every clock gate is open and
# reset_sync passes its reset input straight through.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds both resets inactive while it shifts, and through the
# reset_sync bypass a pulse would clear the chains being shifted.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports presetn]

# Paths count from the project's root, where the flow and sign-off run.
source constraints/common.sdc
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Core clock ports
# ----------------------------------------------------------------------------

# Chains 0 to 6 and test controls
set outside [at_mean_arrival clk]
set_input_delay  {*}$outside -max 10.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay  {*}$outside -min 0.0  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$outside -max 10.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$outside -min 0.0  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$outside -max 10.0 [get_ports {scan_en test_mode}]
set_input_delay  {*}$outside -min 0.0  [get_ports {scan_en test_mode}]

# Sample input and result output
set_input_delay  {*}$outside -max 10.0 [get_ports {smp_* res_ready}]
set_input_delay  {*}$outside -min 0.0  [get_ports {smp_* res_ready}]
set_output_delay {*}$outside -max 10.0 [get_ports {res_valid res_data*}]
set_output_delay {*}$outside -min 0.0  [get_ports {res_valid res_data*}]

# ----------------------------------------------------------------------------
# APB clock ports
# ----------------------------------------------------------------------------

# Chain 7 holds the pclk flops alone
set outside [at_mean_arrival pclk]
set_input_delay  {*}$outside -max 10.0 [get_ports {scan_in[7]}]
set_input_delay  {*}$outside -min 0.0  [get_ports {scan_in[7]}]
set_output_delay {*}$outside -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$outside -min 0.0  [get_ports {scan_out[7]}]

# APB
set_input_delay  {*}$outside -max 10.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay  {*}$outside -min 0.0  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$outside -max 10.0 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$outside -min 0.0  [get_ports {apb_prdata* apb_pready apb_pslverr}]
