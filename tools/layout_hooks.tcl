# ----------------------------------------------------------------------------
# layout_hooks.tcl
# Layout steps that use laypnr's own commands
# ----------------------------------------------------------------------------

# Functional ECO: the routed design takes on the target netlist, keeping
# every cell and wire that still serves. Returns the count of nets whose
# pins changed.
proc eco_change_netlist {netlist} {
    return [update_netlist $netlist]
}

# Opens, loops and dangling wires of the routed design
proc count_wiring_faults {} {
    return [check_wiring]
}

# Power priced against area in placement and repair, and slack beyond the
# aim given to power. From a weight of 1, placement also lines registers
# up with their clock.
proc price_power {weight} {
    set_opt_config -area_per_power $weight -spend_slack 1
}
