# Read-back of the abstract and one corner's timing view in the layout tool,
# as a chip's place-and-route reads them: the abstract is checked pin by
# pin and placed in a top, and the top is timed through the view on the
# same port paths that the flat read-back times

foreach name {PCC_TECH_LEF PCC_CELL_LEF PCC_VIEW_LEF PCC_CELL_LIB PCC_VIEW_LIB PCC_WRAPPER PCC_CORNER PCC_SDC
              PCC_DIE PCC_PORT_BITS PCC_MEANS } {
    if {![info exists ::env($name)]} { puts "read-back view: no $name; FAIL"; exit 1 }
}
source [file join [file dirname [info script]] readback_paths.tcl]
set name "view $::env(PCC_CORNER)"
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

# The block's own constraints for the compared ports, as the hand-off SDC
# gives them; each line is looked up in that SDC first, so a changed
# budget stops the read-back instead of comparing other constraints
set sdc [read [set handle [open $::env(PCC_SDC)]]]
close $handle
foreach line {
    {create_clock -name clk_core -period 6.45 [get_ports clk_core]}
    {create_clock -name hclk -period 20.0 [get_ports hclk]}
    {set_clock_uncertainty -setup 0.1935 [get_clocks clk_core]}
    {set_clock_uncertainty -setup 0.6 [get_clocks hclk]}
    {set_clock_uncertainty -hold 0.05 [all_clocks]}
    {set_timing_derate -early 0.95 -cell_delay -net_delay}
    {set_timing_derate -late 1.05 -cell_delay -net_delay}
    {set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]}
    {set_load 0.010 [all_outputs]}
    {set_input_delay {*}$ahb_clock -max 10.0 $ahb_inputs}
    {set_input_delay {*}$ahb_clock -min 0.0 $ahb_inputs}
    {set_output_delay {*}$ahb_clock -max 10.0 $ahb_outputs}
    {set_output_delay {*}$ahb_clock -min 0.0 $ahb_outputs}
    {set_output_delay {*}$core_clock -max 3.2 $phase}
    {set_output_delay {*}$core_clock -min 0.0 $phase}
} {
    if {[string first $line $sdc] < 0} { puts "read-back $name: the hand-off SDC has no line '$line'; FAIL"; exit 1 }
}

# Mean clock arrivals at the block's registers, from the flat read-back
set means [read [set handle [open $::env(PCC_MEANS)]]]
close $handle
foreach clock {clk_core hclk} {
    if {![regexp "mean arrival $clock (\[-0-9.\]+)" $means -> mean($clock)]} {
        puts "read-back $name: no mean arrival of $clock in $::env(PCC_MEANS); FAIL"; exit 1
    }
}

create_clock -name clk_core -period 6.45 [get_ports clk_core]
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.1935 [get_clocks clk_core]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
# No derate in the top: the view was written with the block's derates, so
# they are in its arcs already. Derated again, its output paths read 0.13 ns
# worse than flat at the slow corner.
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.010 [all_outputs]
set_propagated_clock [all_clocks]
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set phase [get_ports {phase_west phase_east}]
# In the flat block a budget counts from the reference register's clock
# arrival, which the timer derates: late for a launch in a setup check and
# early for a capture, the other way round for hold. The view's top has no
# such register, so the mean arrival is derated here in the same way.
set late 1.05
set early 0.95
set_input_delay -clock hclk -max [expr {10.0 + $late * $mean(hclk)}] $ahb_inputs
set_input_delay -clock hclk -min [expr {0.0 + $early * $mean(hclk)}] $ahb_inputs
set_output_delay -clock hclk -max [expr {10.0 - $early * $mean(hclk)}] $ahb_outputs
set_output_delay -clock hclk -min [expr {0.0 - $late * $mean(hclk)}] $ahb_outputs
set_output_delay -clock clk_core -max [expr {3.2 - $early * $mean(clk_core)}] $phase
set_output_delay -clock clk_core -min [expr {0.0 - $late * $mean(clk_core)}] $phase
puts "read-back $name: budgets counted from the mean arrivals clk_core $mean(clk_core), hclk $mean(hclk) ns"

readback_report_ports $name
if {$failures} { puts "read-back $name: $failures failed; FAIL"; exit 1 }
puts "read-back $name: done"
