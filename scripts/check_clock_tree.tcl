# Clock tree check

source [file join [file dirname [info script]] load_timing.tcl]

set insertion_limit 3.0
set skew_limit 0.5
set table_lead_limit 0.3
set failures 0
proc pass {text} { puts "clock tree: pass  $text" }
proc fail {text} { upvar #0 failures failures; incr failures; puts "clock tree: FAIL  $text" }

# Group the clock pins of registers and memories by clock
set sinks {}
set arrival_of {}
foreach pin [all_registers -clock_pins] {
    set clock [clock_of_pin $pin]
    if {$clock eq ""} continue
    set name [get_full_name $pin]
    dict lappend sinks $clock $name
    dict set arrival_of $name [clock_arrival $pin]
}
if {![dict size $sinks]} {
    fail "no clocked register found"
    exit 1
}

# Measure insertion delay and skew per clock. Latencies count from the
# clock's pin, through the divider gate for a divided clock, and are all
# late arrivals, so that derates do not count as skew.
puts [format "clock tree: %-10s %7s %9s %9s %7s  %s" clock sinks first_ns last_ns skew_ns "latest sink"]
dict for {clock names} $sinks {
    set first ""
    set last ""
    foreach name $names {
        set arrival [dict get $arrival_of $name]
        if {$first eq "" || $arrival < $first} { set first $arrival }
        if {$last eq "" || $arrival > $last} { set last $arrival; set latest $name }
    }
    set memories [llength [lsearch -all $names */u_macro/*]]
    set skew [expr {$last - $first}]
    puts [format "clock tree: %-10s %7d %9.3f %9.3f %7.3f  %s" $clock [llength $names] $first $last $skew $latest]
    set line [format "%s insertion %.3f ns (limit %.1f), %d memory clock pins counted" $clock $last $insertion_limit $memories]
    if {$last > $insertion_limit} { fail $line } else { pass $line }
    set line [format "%s skew %.3f ns (limit %.1f)" $clock $skew $skew_limit]
    if {$skew > $skew_limit} { fail $line } else { pass $line }
}

# Hold each coefficient table's clock to at most 0.3 ns ahead of the
# registers that capture its read data
set tables [get_cells -filter "ref_name =~ RM_IHPSG13_1P_64x64*" *]
foreach table $tables {
    set table_name [get_full_name $table]
    set table_clock [get_pins $table_name/A_CLK]
    set table_arrival [clock_arrival $table_clock]
    set leads {}
    foreach pin [get_fanout -from [get_pins $table_name/A_DOUT*] -endpoints_only -flat] {
        set cell [get_cells -of_objects $pin]
        foreach clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
            lappend leads [expr {[clock_arrival $clock_pin] - $table_arrival}]
        }
    }
    if {![llength $leads]} {
        fail "$table_name drives no register"
        continue
    }
    set leads [lsort -real $leads]
    set line [format "%s clock leads its %d capture registers by %.3f to %.3f ns (limit %.1f)" \
        $table_name [llength $leads] [lindex $leads 0] [lindex $leads end] $table_lead_limit]
    if {[lindex $leads end] > $table_lead_limit} { fail $line } else { pass $line }
}
puts "clock tree: [llength $tables] coefficient tables"

if {$failures} {
    puts "clock tree: $failures failed in mode $::env(PCC_MODE) at $::env(PCC_CORNER)"
    exit 1
}
puts "clock tree: all passed in mode $::env(PCC_MODE) at $::env(PCC_CORNER)"
