# Congestion picture at four fingers

foreach lef $::env(PCC_LEFS) { read_lef $lef }
read_def $::env(PCC_DEF)

# Route globally with the flow's layers and adjustments
source [file join [file dirname [info script]] .. routing_layers.tcl]
global_route -allow_congestion -congestion_report_file $::env(PCC_REPORT)

# Show the whole die without the supply grid
save_image -resolution 2.5 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {{Heat Maps/Routing Congestion} true} \
    $::env(PCC_PNG)
