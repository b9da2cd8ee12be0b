# Port paths that the read-back compares between the flat block and its
# timing view, and the slack lines that both sessions print

# Ports on hclk and clk_core, whose checks the view keeps against the clock
# pin. Ports on the divided clocks are left out: the view has no divided
# clock, so their arcs are not the same checks.
set ::readback_inputs {haddr[*] hwdata[*] hsel}
set ::readback_outputs {hrdata[*] hreadyout phase_west phase_east}

# Give the worst path from or to a set of ports, or fail
proc readback_port_path {side ports direction} {
    set found [get_ports -quiet $ports]
    if {$found eq ""} { error "read-back: no port $ports" }
    set where [expr {$direction eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths $where $found -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} { error "read-back: no $side path $where $ports" }
    set worst ""
    foreach path $paths {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
    }
    return $worst
}

# Print one line a port set and check, as "read-back NAME: ..."
proc readback_report_ports {name} {
    foreach side {max min} {
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        foreach direction {input output} {
            set list [expr {$direction eq "input" ? $::readback_inputs : $::readback_outputs}]
            foreach ports $list {
                set path [readback_port_path $side $ports $direction]
                set slack [get_property $path slack]
                if {![string is double -strict $slack]} { error "read-back: no slack on the $check path of $ports" }
                puts [format "read-back %s: port %-6s %-7s %-12s slack %8.3f  %s -> %s" $name $check $direction $ports \
                    $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
            }
        }
    }
}
