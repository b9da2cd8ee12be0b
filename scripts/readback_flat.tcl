# Read-back of the hand-off netlist with one mode's SDC and one corner's
# SPEF in the timer, as a chip team times the block flat

foreach name {PCC_LIBS PCC_NETLIST PCC_SPEF PCC_SDC PCC_MODE PCC_CORNER} {
    if {![info exists ::env($name)]} { puts "read-back flat: no $name; FAIL"; exit 1 }
}
source [file join [file dirname [info script]] readback_paths.tcl]
set name "flat $::env(PCC_MODE) $::env(PCC_CORNER)"

# Time recovery and removal at the asynchronous resets too, as sign-off does
set sta_recovery_removal_checks_enabled 1

foreach lib $::env(PCC_LIBS) { read_liberty $lib }
read_verilog $::env(PCC_NETLIST)
link_design pcc

# The port budgets count from the clocks' arrivals at the registers, so the
# constraints are read as for a built tree, after the wires. The SPEF is
# read again after them, since the timer takes the ports' loads from the
# SDC only with the SPEF read later.
read_spef $::env(PCC_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PCC_SDC)
read_spef $::env(PCC_SPEF)

# Every net that has wires must have them from the SPEF
set cells [llength [get_cells *]]
set nets [llength [get_nets *]]
puts "read-back $name: $cells instances, $nets nets in $::env(PCC_NETLIST)"
report_parasitic_annotation

# Worst slack of every check, and the totals
foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set paths [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} { puts "read-back $name: no $check path; FAIL"; exit 1 }
    set worst ""
    foreach path $paths {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
    }
    puts [format "read-back %s: worst %-5s slack %8.3f  %s -> %s" $name $check [get_property $worst slack] \
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}

# Mean clock arrival of the clocks that the port budgets count from, which
# the view's read-back adds to the same budgets
if {$::env(PCC_MODE) eq "func"} {
    foreach clock {clk_core hclk} {
        puts [format "read-back %s: mean arrival %s %.4f" $name $clock [mean_clock_arrival $clock]]
    }
    readback_report_ports $name
}
puts "read-back $name: done"
