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
