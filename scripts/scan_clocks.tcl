# Clock and edge of every register of the hand-off netlist in one mode
#
# Reads the netlist and one mode's hand-off SDC in the timer and writes a
# line '# clock NAME generated 0|1' for each clock, then one line for each
# register and each clock that reaches it:
#   CLOCK EDGE INSTANCE
# with EDGE rise or fall. scripts/scan_chains.py joins these lines to the
# chains that it traces, for the scan-chain description of the hand-off.

foreach name {PCC_LIBS PCC_NETLIST PCC_SDC PCC_MODE PCC_OUT} {
    if {![info exists ::env($name)]} { puts "scan clocks: no $name; FAIL"; exit 1 }
}

foreach lib $::env(PCC_LIBS) { read_liberty $lib }
read_verilog $::env(PCC_NETLIST)
link_design pcc
set ::clock_tree_built 1
read_sdc $::env(PCC_SDC)

set out [open $::env(PCC_OUT) w]
set lines 0
foreach clock [all_clocks] {
    set clock_name [get_full_name $clock]
    # A master clock reaches the registers of its generated clocks too:
    # mark which clocks are generated, so that those can be preferred
    puts $out "# clock $clock_name generated [expr {[get_property $clock is_generated] ? 1 : 0}]"
    foreach edge {rise fall} {
        foreach cell [all_registers -cells -${edge}_clock $clock_name] {
            # Names as the netlist writes them, without the timer's escapes
            puts $out "$clock_name $edge [string map {\\ {}} [get_full_name $cell]]"
            incr lines
        }
    }
}
close $out
if {$lines == 0} { puts "scan clocks: no register on any clock in mode $::env(PCC_MODE); FAIL"; exit 1 }
puts "scan clocks: mode $::env(PCC_MODE), $lines register clock lines in $::env(PCC_OUT)"
