# Netlist of a layout DEF

# Read the technology, cell and memory views, then the layout
foreach lef $::env(PCC_LEFS) { read_lef $lef }
read_def $::env(PCC_DEF)

# Leave out cells with no logic
set physical {}
foreach master $::env(PCC_PHYSICAL_CELLS) {
    if {[[ord::get_db] findMaster $master] ne "NULL"} { lappend physical $master }
}
write_verilog -remove_cells $physical $::env(PCC_NETLIST)
puts "netlist: $::env(PCC_NETLIST) from $::env(PCC_DEF), [llength [[ord::get_db_block] getInsts]] instances in the layout"
