# Netlist of a layout stage

# Leave out cells with no logic, so the netlist holds only what a check compares
read_db $::env(PCC_ODB)
write_verilog -remove_cells $::env(PCC_PHYSICAL_CELLS) $::env(PCC_NETLIST)
puts "netlist: $::env(PCC_NETLIST) from $::env(PCC_ODB)"
