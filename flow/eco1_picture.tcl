# Picture of the area that ECO 1 changed

foreach lef $::env(PCC_LEFS) { read_lef $lef }
read_def $::env(PCC_DEF)

# List the new cells, with the clip register, for the overlay
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set handle [open $::env(PCC_BOXES) w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match eco1_* $name] && ![string match {*clip_status*} $name]} continue
    if {[string match eco1_fill_* $name]} continue
    set box [$inst getBBox]
    puts $handle [format "%s %.2f %.2f %.2f %.2f" $name [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $handle

# Draw the placed cells and macros without wires, grid or filler
set options {{Nets/Power false} {Nets/Ground false} {Nets/Signal false} {Nets/Clock false} {Nets/Reset false} \
    {{Nets/Tie off} false} {Nets/Scan false} {{Instances/Physical/Fill cell} false}}
set arguments {}
foreach option $options { lappend arguments -display_option $option }
save_image -resolution 1.0 -area $::env(PCC_AREA) {*}$arguments $::env(PCC_PNG)
