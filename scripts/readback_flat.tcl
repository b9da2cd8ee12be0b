# Read-back of the hand-off netlist with one mode's SDC and one corner's
# SPEF in the timer, as a chip team times the block flat

foreach name {PCC_LIBS PCC_NETLIST PCC_SPEF PCC_SDC PCC_MODE PCC_CORNER PCC_NAME} {
    if {![info exists ::env($name)]} { puts "read-back flat: no $name; FAIL"; exit 1 }
}
source [file join [file dirname [info script]] readback_paths.tcl]
set name "$::env(PCC_NAME) $::env(PCC_MODE) $::env(PCC_CORNER)"

# Time recovery and removal at the asynchronous resets too, as sign-off does
set sta_recovery_removal_checks_enabled 1

foreach lib $::env(PCC_LIBS) { read_liberty $lib }
read_verilog $::env(PCC_NETLIST)
link_design pcc

# Read the constraints as for a built tree, after the wires. The SPEF is
# read again after them, since the timer takes the ports' loads from the
# SDC only with the SPEF read later.
read_spef $::env(PCC_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PCC_SDC)
read_spef $::env(PCC_SPEF)
puts "read-back $name: constraints $::env(PCC_SDC)"

# Check that every net that has wires has them from the SPEF
set cells [llength [get_cells *]]
set nets [llength [get_nets *]]
puts "read-back $name: $cells instances, $nets nets in $::env(PCC_NETLIST)"
report_parasitic_annotation -report_unannotated

# Name the inputs that reach no pin inside the block, whose nets have no wires
foreach port [get_ports -filter "direction == input"] {
    set loads [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $port]] -filter "direction == input"]
    if {![llength $loads]} { puts "read-back $name: input [get_full_name $port] reaches no pin" }
}

# Find the worst slack of every check
foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set paths [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} { puts "read-back $name: no $check path; FAIL"; exit 1 }
    set worst ""
    foreach path $paths {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
    }
    puts [format "read-back %s: worst %-5s slack %9.4f  %s -> %s" $name $check [get_property $worst slack] \
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}

# Report the port groups and every port bit
readback_report_ports $name $::env(PCC_MODE)
readback_report_bits $name
puts "read-back $name: done"
