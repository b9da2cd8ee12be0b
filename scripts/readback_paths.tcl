# Port paths that the read-back compares between the flat block and its
# timing view, and the slack lines that both sessions print

# Port groups of each mode, by direction
set ::readback_ports(func,input) {haddr[*] hwdata[*] hsel fe_i[*] fe_q[*] fe_strobe mod_*}
set ::readback_ports(func,output) {hrdata[*] hreadyout phase_west phase_east res_* dsp_*}
set ::readback_ports(shift,input) {scan_in[*]}
set ::readback_ports(shift,output) {scan_out[*] hrdata[*] hreadyout phase_* res_* dsp_*}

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

# Give the clock reconvergence pessimism removed on the worst path between
# two points, from the timer's report of that path
proc readback_crpr {side start end slack} {
    set from [expr {[llength [get_ports -quiet $start]] ? [list -from [get_ports $start]] : [list -through [get_pins $start]]}]
    set to [expr {[llength [get_ports -quiet $end]] ? [get_ports $end] : [get_pins $end]}]
    with_output_to_variable text [list report_checks {*}$from -to $to -path_delay $side -format full_clock_expanded -digits 4]
    if {![regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $text -> crpr]
        || ![regexp {(-?[0-9.]+)\s+slack} $text -> reported] || abs($reported - $slack) > 0.0001} {
        error "read-back: no report of the $side path $start -> $end with slack $slack"
    }
    return $crpr
}

# Print one line a port group and check, as "read-back NAME: port ..."
proc readback_report_ports {name mode} {
    foreach side {max min} {
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        foreach direction {input output} {
            foreach ports $::readback_ports($mode,$direction) {
                set path [readback_port_path $side $ports $direction]
                set slack [get_property $path slack]
                if {![string is double -strict $slack]} { error "read-back: no slack on the $check path of $ports" }
                set start [get_full_name [get_property $path startpoint]]
                set end [get_full_name [get_property $path endpoint]]
                puts [format "read-back %s: port %-6s %-7s %-12s slack %9.4f crpr %7.4f  %s -> %s" $name $check $direction $ports \
                    $slack [readback_crpr $side $start $end $slack] $start $end]
            }
        }
    }
}

# Print the worst slack of every port bit that has a path, clock ports
# aside, as "read-back NAME: bit ..."
proc readback_report_bits {name} {
    set sources {}
    foreach clock [all_clocks] { foreach pin [get_property $clock sources] { lappend sources [get_full_name $pin] } }
    foreach side {max min} {
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
            if {$port in $sources} continue
            set direction [get_property [get_ports $port] direction]
            set where [expr {$direction eq "input" ? "-from" : "-to"}]
            set paths [find_timing_paths $where [get_ports $port] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
            set worst ""
            foreach path $paths {
                set slack [get_property $path slack]
                if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} { set worst $slack }
            }
            if {$worst ne ""} { puts [format "read-back %s: bit %-5s %s %.4f" $name $check $port $worst] }
        }
    }
}
