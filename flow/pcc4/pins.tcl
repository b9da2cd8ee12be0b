# Pin placement by edge at four fingers

source [file join [file dirname [info script]] plan.tcl]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]

proc ports {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] { lappend names [get_property $port name] }
    }
    if {![llength $names]} { error "pins: no port matches $patterns" }
    return $names
}

proc pin_region {edge low high patterns} {
    set names [ports $patterns]
    set_io_pin_constraint -pin_names $names -region [format "%s:%.2f-%.2f" $edge $low $high]
    puts [format "pins: %3d on %-6s %7.1f to %7.1f  %s" [llength $names] $edge $low $high $patterns]
}

set channel_low $::plan_channel_low
set channel_high [expr {$::plan_channel_low + $::plan_channel}]
set summer $::plan_summer

# West, modulator at the channel, front end at the summer band
pin_region left [expr {$channel_low + 20.0}] [expr {$channel_high - 20.0}] {mod_i mod_q mod_valid}
pin_region left [expr {$summer - 60.0}] [expr {$summer + 60.0}] {fe_i[*] fe_q[*] fe_strobe}
pin_region left [expr {$summer + 70.0}] [expr {$summer + 80.0}] {phase_west}

# East, residual beside the summer band, despread results above it
pin_region right [expr {$summer - 60.0}] [expr {$summer + 60.0}] {res_i[*] res_q[*] res_valid}
pin_region right [expr {$summer + 80.0}] [expr {$summer + 280.0}] {dsp_i[*] dsp_q[*] dsp_finger[*] dsp_tap[*] dsp_valid}
pin_region right [expr {$summer + 70.0}] [expr {$summer + 80.0}] {phase_east}

# South, clocks at the centre between the resets and scan controls, AHB
# to the west and scan data to the east
set centre [expr {$die_width / 2.0}]
pin_region bottom [expr {$centre - 10.0}] [expr {$centre + 10.0}] {clk_core hclk scan_clk}
pin_region bottom [expr {$centre - 40.0}] [expr {$centre - 20.0}] {rst_n hresetn}
pin_region bottom [expr {$centre + 20.0}] [expr {$centre + 40.0}] {scan_mode scan_en}
pin_region bottom [expr {$centre - 900.0}] [expr {$centre - 60.0}] \
    {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hrdata[*] hreadyout hresp}
pin_region bottom [expr {$centre + 60.0}] [expr {$centre + 500.0}] {scan_in[*] scan_out[*]}
