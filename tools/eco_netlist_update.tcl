# NETLIST UPDATE OF THE ECO
# Sourced by eco/eco1_layout.tcl. The layout takes on the spliced netlist:
# released cells that still serve stay, the cones' other cells come with a
# place near their loads, and gates that drive nothing any more go.
update_netlist $::env(ECO_NETLIST)
