# Layout picture

foreach lef $::env(PCC_LEFS) { read_lef $lef }
read_def $::env(PCC_DEF)

# Leave the supply grid out, so that macros and cells show
set options {{Nets/Power false} {Nets/Ground false}}

# Leave out the wires and fill of a routed layout too, since they cover the cells
if {[info exists ::env(PCC_ROUTED)]} {
    lappend options {Nets/Signal false} {Nets/Clock false} {Nets/Reset false} {{Nets/Tie off} false} \
        {Nets/Scan false} {{Instances/Physical/Fill cell} false}
}
set arguments {}
foreach option $options { lappend arguments -display_option $option }
save_image -resolution 2.5 \
    {*}$arguments $::env(PCC_PNG)
