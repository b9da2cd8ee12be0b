# Read-back of the abstract and one corner's timing view in the layout tool,
# as a chip's place-and-route reads them: the abstract is checked pin by
# pin and placed in a top, and the top is timed through the view on the
# same port paths that the flat read-back times

foreach name {PCC_TECH_LEF PCC_CELL_LEF PCC_VIEW_LEF PCC_CELL_LIB PCC_VIEW_LIB PCC_WRAPPER PCC_MODE PCC_CORNER PCC_SDC
              PCC_DIE PCC_PORT_BITS} {
    if {![info exists ::env($name)]} { puts "read-back view: no $name; FAIL"; exit 1 }
}
source [file join [file dirname [info script]] readback_paths.tcl]
set name "view $::env(PCC_MODE) $::env(PCC_CORNER)"
set failures 0
proc fail {text} { upvar #0 failures failures name name; incr failures; puts "read-back $name: FAIL  $text" }
proc pass {text} { upvar #0 name name; puts "read-back $name: pass  $text" }

# Abstract
read_lef $::env(PCC_TECH_LEF)
read_lef $::env(PCC_CELL_LEF)
read_lef $::env(PCC_VIEW_LEF)
set master [[ord::get_db] findMaster pcc]
if {$master eq "NULL"} { puts "read-back $name: no macro pcc in $::env(PCC_VIEW_LEF); FAIL"; exit 1 }
set um [expr {1.0 / [[[ord::get_db] getTech] getDbUnitsPerMicron]}]
set width [expr {[$master getWidth] * $um}]
set height [expr {[$master getHeight] * $um}]
lassign $::env(PCC_DIE) die_width die_height
if {abs($width - $die_width) < 0.001 && abs($height - $die_height) < 0.001} {
    pass "size $width x $height um, the die of the layout"
} else {
    fail "size $width x $height um, the layout's die is $die_width x $die_height um"
}

# Each signal pin has shapes on signal layers, at the block's edge; the
# supplies have TopMetal2 stripes from edge to edge
set signal_pins 0
set edge_pins {}
foreach mterm [$master getMTerms] {
    set pin [$mterm getName]
    set layers {}
    set boxes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} continue
            lappend layers [$layer getName]
            lappend boxes [list [expr {[$box xMin] * $um}] [expr {[$box yMin] * $um}] \
                [expr {[$box xMax] * $um}] [expr {[$box yMax] * $um}]]
        }
    }
    set layers [lsort -unique $layers]
    if {![llength $boxes]} { fail "pin $pin has no shape"; continue }
    switch [$mterm getSigType] {
        POWER - GROUND {
            set across 0
            foreach box $boxes { if {[lindex $box 0] <= 0.001 && [lindex $box 2] >= $width - 0.001} { incr across } }
            if {$layers eq "TopMetal2" && $across > 0} {
                pass "supply pin $pin ([$mterm getSigType]): $across TopMetal2 stripes across the block"
                dict set ::supplies $pin $across
            } else {
                fail "supply pin $pin on $layers with $across stripes across the block"
            }
        }
        default {
            incr signal_pins
            set bad [lmap layer $layers { expr {$layer in {Metal2 Metal3 Metal4 Metal5} ? [continue] : $layer} }]
            if {[llength $bad]} { fail "pin $pin on $bad" }
            set edge ""
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {$y0 <= 0.001} { set edge south } elseif {$y1 >= $height - 0.001} { set edge north } \
                elseif {$x0 <= 0.001} { set edge west } elseif {$x1 >= $width - 0.001} { set edge east }
            }
            if {$edge eq ""} { fail "pin $pin is not at the block's edge" } else { dict lappend edge_pins $edge/[join $layers ,] $pin }
        }
    }
}
if {$signal_pins == $::env(PCC_PORT_BITS)} {
    pass "$signal_pins signal pins, one for each port bit of the netlist"
} else {
    fail "$signal_pins signal pins for $::env(PCC_PORT_BITS) port bits of the netlist"
}
foreach supply {VDD VSS} { if {![info exists ::supplies] || ![dict exists $::supplies $supply]} { fail "no supply pin $supply" } }
dict for {where pins} $edge_pins { puts "read-back $name: [llength $pins] pins on the $where edge" }

# Obstructions cover the block on every routing layer
set covered {}
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} continue
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
        lappend covered [$layer getName]
    }
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    if {$layer ni $covered} { fail "no obstruction over the whole block on $layer" }
}
if {[llength [lsort -unique $covered]] >= 7} { pass "obstructions over the whole block on [join [lsort -unique $covered] {, }]" }

# Timing view, with the cells' view of the corner for the port drivers
read_liberty $::env(PCC_CELL_LIB)
read_liberty $::env(PCC_VIEW_LIB)
read_verilog $::env(PCC_WRAPPER)
link_design pcc_top

# Place the block in a top 40 um larger on each side
set margin 40
initialize_floorplan -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
    -core_area [list 10 10 [expr {$width + 2 * $margin - 10}] [expr {$height + 2 * $margin - 10}]] -site CoreSite
set inst [[ord::get_db_block] findInst u_pcc]
if {$inst eq "NULL"} { puts "read-back $name: no instance u_pcc in the top; FAIL"; exit 1 }
$inst setOrigin [expr {round($margin / $um)}] [expr {round($margin / $um)}]
$inst setPlacementStatus FIRM
set box [$inst getBBox]
pass [format "u_pcc placed at %.1f %.1f to %.1f %.1f um in the top" \
    [expr {[$box xMin] * $um}] [expr {[$box yMin] * $um}] [expr {[$box xMax] * $um}] [expr {[$box yMax] * $um}]]

# Constraints of the top, command by command from the hand-off SDC
# Commands on the block's ports and clocks are kept. The divided clocks are
# made on the top's clk_core port, since the view has their arcs on its
# clk_core pin. Commands on the block's cells and pins are left out, since
# the view holds none.
set handle [open $::env(PCC_SDC)]
set lines [split [read $handle] \n]
close $handle
set pending ""
set kept 0
set left_out {}
set clock_ports {}
foreach line $lines {
    append pending $line
    if {![info complete $pending] || [string index $pending end] eq "\\"} { append pending \n; continue }
    set command [string trim $pending]
    set pending ""
    if {$command eq "" || [string index $command 0] eq "#"} continue
    regexp {^(\S+)} $command -> verb
    switch -- $verb {
        create_clock {
            if {[regexp {\-name\s+(\S+).*\[get_ports\s+(\S+)\]} $command -> clock port]} { dict set clock_ports $port $clock }
            uplevel #0 $command
        }
        create_generated_clock {
            if {![regexp {\-name\s+(\S+)\s+-source\s+\[get_ports\s+(\S+)\]\s+-edges\s+(\{[^\}]*\})} $command -> clock port edges]
                || ![dict exists $clock_ports $port]} {
                puts "read-back $name: no rule for '$command'; FAIL"; exit 1
            }
            create_generated_clock -name $clock -source [get_ports $port] -edges [lindex $edges 0] \
                -master_clock [dict get $clock_ports $port] -add [get_ports $port]
        }
        set {
            if {[regexp {all_registers|get_cells|get_pins} $command]} { lappend left_out $verb; continue }
            uplevel #0 $command
        }
        set_clock_uncertainty - set_case_analysis - set_timing_derate - set_driving_cell - set_load -
        set_input_delay - set_output_delay - set_propagated_clock - if - for - lappend {
            uplevel #0 $command
        }
        default { lappend left_out $verb; continue }
    }
    incr kept
}
puts "read-back $name: $kept commands of $::env(PCC_SDC) in the top, left out: [lsort -unique $left_out]"

# Divided clocks at the view's clock pin
# clk_core, clk_div2 and clk_div4 all reach the view's clk_core pin in the
# top. Keep for each port group the clocks that launch or capture it in the
# block, and move the fe_strobe setup check to the second core edge as the
# SDC does on the strobe register.
if {[llength [get_clocks -quiet clk_div4]]} {
    set_false_path -from [get_ports {fe_i[*] fe_q[*] mod_*}] -to [get_clocks {clk_core clk_div2}]
    set_false_path -from [get_ports fe_strobe] -to [get_clocks {clk_div2 clk_div4}]
    set_multicycle_path -setup 2 -from [get_ports fe_strobe] -to [get_clocks clk_core]
    set_false_path -from [get_clocks {clk_core clk_div2}] -to [get_ports res_*]
    set_false_path -from [get_clocks clk_core] -to [get_ports dsp_*]
    set_false_path -from [get_clocks {clk_div2 clk_div4}] -to [get_ports {phase_west phase_east}]
}

readback_report_ports $name $::env(PCC_MODE)
if {$failures} { puts "read-back $name: $failures failed; FAIL"; exit 1 }
puts "read-back $name: done"
