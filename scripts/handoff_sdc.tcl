# Self-contained hand-off SDC

foreach name {PCC_LIBS PCC_NETLIST PCC_SPEF PCC_SDC PCC_MODE PCC_CORNER PCC_OUT} {
    if {![info exists ::env($name)]} { puts "hand-off sdc: no $name; FAIL"; exit 1 }
}
set name "hand-off sdc $::env(PCC_MODE) $::env(PCC_CORNER)"
proc stop {text} { puts "$::name: $text; FAIL"; exit 1 }

# Load the block as the flat read-back does
foreach lib $::env(PCC_LIBS) { read_liberty $lib }
read_verilog $::env(PCC_NETLIST)
link_design pcc
read_spef $::env(PCC_SPEF)
set ::clock_tree_built 1

# Record every port delay as the constraints set it, with the reference pin
# that the port-budget helper gives
set ::port_delays {}
foreach command {set_input_delay set_output_delay} {
    rename ::$command ::as_read_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set clock ""
        set reference ""
        set side ""
        set value ""
        for {set index 0} {$index < [llength $args] - 1} {incr index} {
            set word [lindex $args $index]
            switch -- $word {
                -clock { set clock [lindex $args [incr index]] }
                -reference_pin { set reference [lindex $args [incr index]] }
                -max - -min { set side [string range $word 1 end] }
                -add_delay - -clock_fall - -rise - -fall - -source_latency_included - -network_latency_included {}
                default { if {$value eq ""} { set value $word } }
            }
        }
        lappend ::port_delays [list COMMAND $clock $reference $side $value]
        ::as_read_COMMAND {*}$args
    }]
}
read_sdc $::env(PCC_SDC)
read_spef $::env(PCC_SPEF)
puts "$name: [llength $::port_delays] port delays read from $::env(PCC_SDC)"

# Clock arrival of a reference pin, early and late, from the clock's rising edge
proc reference_arrival {pin clock} {
    set head "($clock ^) r "
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        stop "no rising arrival of $clock at [get_full_name $pin]"
    }
    set rise [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
    return [list [expr {$early - $rise}] [expr {$late - $rise}]]
}

# Turn each budget into a number against its clock
# With a reference pin the timer counts an input delay from the pin's late
# arrival for -max and its early arrival for -min, and an output delay in
# the same way (late for setup, early for hold), so each number takes the
# arrival of its own side.
set numbers {}
set gates {}
foreach delay $::port_delays {
    lassign $delay command clock reference side value
    if {$reference eq ""} { stop "$command against $clock without a reference pin: read the SDC after the tree" }
    if {$side eq ""} { stop "$command against $clock gives no -max or -min" }
    lassign [reference_arrival $reference $clock] early late
    set arrival [expr {$side eq "max" ? $late : $early}]
    if {$command eq "set_output_delay" && [get_property [get_clocks $clock] is_generated]} {
        # For an output on a divided clock the timer takes the clock up to
        # the divider gate from the other side (early for setup, late for
        # hold) and the rest from the reference pin's own side.
        set gate [lindex [get_property [get_clocks $clock] sources] 0]
        lassign [reference_arrival $gate $clock] gate_early gate_late
        set arrival [expr {$side eq "max" ? $late - $gate_late + $gate_early : $early - $gate_early + $gate_late}]
        dict set gates $clock [format "%s early %.4f, late %.4f ns at its divider gate %s" $clock $gate_early $gate_late [get_full_name $gate]]
    }
    set number [expr {$command eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
    lappend numbers [format %.4f $number]
    dict set references $clock [format "%s early %.4f, late %.4f ns at %s" $clock $early $late [get_full_name $reference]]
}
foreach text [concat [dict values $references] [dict values $gates]] { puts "$name: $text" }

# Copy the constraints command by command, with the numbers in place of
# the helper
set handle [open $::env(PCC_SDC)]
set lines [split [read $handle] \n]
close $handle
set out {}
set pending ""
set next 0
set budget_clocks {}
foreach line $lines {
    append pending $line
    if {![info complete $pending] || [string index $pending end] eq "\\"} { append pending \n; continue }
    set text $pending
    set pending ""
    if {[regexp {^\s*source\s+(\S+)\s*$} $text -> file]} {
        if {[file tail $file] ne "sdc.tcl"} { stop "the SDC sources $file" }
        lappend out "# The budgets count from the clocks' arrivals through the built tree."
        lappend out "set_propagated_clock \[all_clocks\]"
        continue
    }
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $text -> variable clock]} {
        dict set budget_clocks $variable $clock
        continue
    }
    if {[regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(.*)$} $text -> indent verb variable rest]} {
        if {![dict exists $budget_clocks $variable]} { stop "\$$variable is no budget clock" }
        lassign [lindex $::port_delays $next] command clock reference side value
        if {$command ne $verb || $clock ne [dict get $budget_clocks $variable]} {
            stop "budget [expr {$next + 1}] was read as $command against $clock, the SDC has '$text'"
        }
        if {![regsub {^-(max|min)\s+(\S+)} $rest "-\\1 [lindex $numbers $next]" rest] || $side ni {max min}} {
            stop "no -max or -min value first in '$text'"
        }
        lappend out "$indent$verb -clock $clock -source_latency_included $rest"
        incr next
        continue
    }
    if {[regexp {at_mean_arrival|mean_clock_arrival|reference_pin} $text]} { stop "no rule for '$text'" }
    lappend out $text
}
if {$next != [llength $::port_delays]} { stop "$next budget lines in the SDC for [llength $::port_delays] port delays read" }

# Header and file
set mode_title [lindex $out 0]
set header [list "$mode_title, $::env(PCC_CORNER) corner" \
    "# Generated by scripts/handoff_sdc.tcl from $::env(PCC_SDC), with the" \
    "# netlist and [file tail $::env(PCC_SPEF)] of this hand-off. Edit the source, not this file." \
    "# Each port budget is the block's budget plus, for an input, or minus, for an" \
    "# output, the clock's arrival at the register nearest the mean arrival of its" \
    "# domain: the late arrival for -max and the early one for -min. For an output" \
    "# on a divided clock the part up to the divider gate is taken from the other" \
    "# side. The arrivals run from the clock pins, so the delays carry" \
    "# -source_latency_included:"]
dict for {clock text} $references { lappend header "#   $text" }
dict for {clock text} $gates { lappend header "#   $text" }
set handle [open $::env(PCC_OUT) w]
while {[lindex $out end] eq ""} { set out [lrange $out 0 end-1] }
puts $handle [join [concat $header [lrange $out 1 end]] \n]
close $handle
puts "$name: $next budgets written as numbers to $::env(PCC_OUT)"
puts "$name: done"
