# ----------------------------------------------------------------------------
# common.sdc
# Port drive, load, derates and asynchronous paths
# ----------------------------------------------------------------------------

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# clk and pclk have no phase relation, so each crossing is held to one core
# period of wire and logic delay instead of a clock-to-clock check.
set crossing_bound [get_property [get_clocks clk] period]

# Bridge to core: the request enters sync_2ff, and address, direction and
# write data stay in the bridge's registers until the request falls.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Core to bridge: the acknowledge enters sync_2ff, and the read holding
# register is loaded before the acknowledge rises.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# rst_n and presetn assert asynchronously and are released through a
# reset_sync in each domain, so they get the same bound as a crossing.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
