# Crossing skew check

source [file join [file dirname [info script]] load_timing.tcl]

set skew_limit 0.5
set pairs [expr {[info exists ::env(PCC_CROSSINGS)] ? $::env(PCC_CROSSINGS) : {clk_core clk_div2 clk_core clk_div4}}]
set failures 0
set watch [expr {[info exists ::env(PCC_CROSSING_WATCH)] ? $::env(PCC_CROSSING_WATCH) : ""}]
set watched 0
proc pass {text} { puts "crossing skew: pass  $text" }
proc fail {text} { upvar #0 failures failures; incr failures; puts "crossing skew: FAIL  $text" }

# Find the clock pin of the register or memory that owns a pin
proc clock_pin_of {pin} {
    set cell [get_cells -of_objects $pin]
    lindex [get_pins -of_objects $cell -filter "is_register_clock == 1"] 0
}

# Compare the clock arrivals at both ends of every path between the two
# clocks, in each direction. The skew is the capture arrival less the
# launch arrival, so a positive skew helps setup and costs hold. A
# direction may have no path, but a pair of clocks must have one.
foreach {core divided} $pairs {
    set pair_paths 0
    foreach clock [list $core $divided] {
        if {[get_clocks -quiet $clock] eq ""} {
            fail "no clock $clock in mode $::env(PCC_MODE)"
            exit 1
        }
    }
    foreach {from to} [list $core $divided $divided $core] {
        set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
            -group_path_count 1000000 -endpoint_path_count 1000 -unique_paths_to_endpoint]
        set pairs_seen {}
        set launches {}
        set captures {}
        set worst ""
        foreach path $paths {
            set start [get_property $path startpoint]
            if {[get_property $start is_port]} continue
            set launch [clock_pin_of $start]
            set capture [clock_pin_of [get_property $path endpoint]]
            if {$launch eq "" || $capture eq ""} continue
            set key "[get_full_name $launch] [get_full_name $capture]"
            if {[dict exists $pairs_seen $key]} continue
            set skew [expr {[clock_arrival $capture] - [clock_arrival $launch]}]
            dict set pairs_seen $key $skew
            dict set launches [get_full_name $launch] 1
            dict set captures [get_full_name $capture] 1
            if {$worst eq "" || abs($skew) > abs($worst)} { set worst $skew; set worst_pair $key }
            if {$watch ne "" && [string match $watch [get_full_name $capture]]} {
                incr watched
                puts [format "crossing skew: watched pair %s, skew %.3f ns" $key $skew]
            }
        }
        if {![dict size $pairs_seen]} {
            puts "crossing skew: no register path from $from to $to"
            continue
        }
        incr pair_paths [dict size $pairs_seen]
        set skews [lsort -real [dict values $pairs_seen]]
        puts [format "crossing skew: %s to %s, %d register pairs, %d launch and %d capture registers, skew %.3f to %.3f ns" \
            $from $to [dict size $pairs_seen] [dict size $launches] [dict size $captures] [lindex $skews 0] [lindex $skews end]]
        puts "crossing skew: worst pair $worst_pair"
        set line [format "%s to %s crossing skew %.3f ns (limit %.1f)" $from $to $worst $skew_limit]
        if {abs($worst) > $skew_limit} { fail $line } else { pass $line }
    }
    if {!$pair_paths} { fail "no register path between $core and $divided" }
}

# A watched capture register must be reached by a crossing
if {$watch ne "" && !$watched} { fail "no crossing path reaches $watch" }

if {$failures} {
    puts "crossing skew: $failures failed in mode $::env(PCC_MODE) at $::env(PCC_CORNER)"
    exit 1
}
puts "crossing skew: all passed in mode $::env(PCC_MODE) at $::env(PCC_CORNER)"
