# ECO 1: clip flag and version register

# Read both corners and the released routed layout
define_corners slow fast
foreach lib $::env(PCC_SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(PCC_FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(PCC_ODB_IN)
source [file join [file dirname [info script]] parasitics.tcl]
set ::clock_tree_built 1
read_sdc $::env(PCC_FUNC_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set work $::env(PCC_ECO1_WORK)
file mkdir $work
set max_fanout 8

# Names in the database escape the hierarchy and bit separators
proc escaped {name} { string map {/ \\/ [ \\[ ] \\]} $name }

proc register {name} {
    set inst [$::block findInst [escaped $name]]
    if {$inst eq "NULL"} { error "eco1: no register $name" }
    return $inst
}

proc loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr count } }
    return $count
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Start the incremental route before any edit, so that it sees every change
global_route -start_incremental

# Cells and nets of the patch
set new_cells {}
set new_nets {}
set touched_nets {}
set serial 0

proc new_net {name} {
    set net [odb::dbNet_create $::block eco1_net_$name]
    if {$net eq "NULL"} { error "eco1: net eco1_net_$name exists" }
    lappend ::new_nets $net
    return $net
}

# Make a cell, join its pins to nets and give its output a new net
proc gate {name master pins {output ""}} {
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} { error "eco1: no cell $master" }
    set inst [odb::dbInst_create $::block $cell eco1_$name]
    if {$inst eq "NULL"} { error "eco1: instance eco1_$name exists" }
    foreach {pin net} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "eco1: $master has no pin $pin" }
        $iterm connect $net
    }
    lappend ::new_cells $inst
    if {$output eq ""} { return $inst }
    set net [new_net $name]
    [$inst findITerm $output] connect $net
    return $net
}

# Find a net that carries a register's output with room for more loads
# A register at its fanout limit is read through one of its own buffers or
# inverters; a missing polarity gets a new inverter.
proc tap {name {need 2} {polarity 1}} {
    set inst [register $name]
    set q [[$inst findITerm Q] getNet]
    set found [dict create 1 {} 0 {}]
    set queue [list $q 1 0]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net sign depth]
        if {[loads $net] <= $::max_fanout - $need} { dict lappend found $sign $net }
        if {$depth >= 2} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            set out [[$iterm getInst] findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]]
            if {[regexp {^sg13g2_(buf|inv)_\d+$} $master -> kind] && $out ne "NULL" && [$out getNet] ne "NULL"} {
                lappend queue [$out getNet] [expr {$kind eq "buf" ? $sign : 1 - $sign}] [expr {$depth + 1}]
            }
        }
    }
    if {[llength [dict get $found $polarity]] > 0} {
        set net [lindex [dict get $found $polarity] 0]
    } elseif {[llength [dict get $found [expr {1 - $polarity}]]] > 0} {
        set other [lindex [dict get $found [expr {1 - $polarity}]] 0]
        incr ::serial
        set net [gate tap_inv$::serial sg13g2_inv_1 [list A $other] Y]
        lappend ::touched_nets $other
        puts "eco1: $name read through new inverter eco1_tap_inv$::serial"
        return $net
    } else {
        error "eco1: no net of $name has room for another load"
    }
    lappend ::touched_nets $net
    return $net
}

# Put a gate between a register's D pin and the logic that drives it
proc intercept {name label master pins} {
    set d [[register $name] findITerm D]
    set old [$d getNet]
    $d disconnect
    lappend ::touched_nets $old
    $d connect [gate $label $master [concat [list A $old] $pins] X]
}

# Detect a full-scale residual on the east output registers
set res_valid [[[[[$block findNet res_valid] getFirstOutput] getInst] findITerm A] getNet]
if {$res_valid eq "NULL"} { error "eco1: no driver found behind port res_valid" }
lappend touched_nets $res_valid
foreach channel {i q} {
    set bits {}
    for {set k 0} {$k < 12} {incr k} { lappend bits [tap "u_subtractor/res_${channel}\[$k\]\$_DFF_PN0_"] }
    lassign $bits b0 b1 b2 b3 b4 b5 b6 b7 b8 b9 b10 b11
    set ones_low [gate ${channel}_ones_low sg13g2_and4_1 [list A $b0 B $b1 C $b2 D $b3] X]
    set ones_mid [gate ${channel}_ones_mid sg13g2_and4_1 [list A $b4 B $b5 C $b6 D $b7] X]
    set ones_high [gate ${channel}_ones_high sg13g2_and3_1 [list A $b8 B $b9 C $b10] X]
    set ones [gate ${channel}_ones sg13g2_and3_1 [list A $ones_low B $ones_mid C $ones_high] X]
    set zeros_low [gate ${channel}_zeros_low sg13g2_nor4_1 [list A $b0 B $b1 C $b2 D $b3] Y]
    set zeros_mid [gate ${channel}_zeros_mid sg13g2_nor4_1 [list A $b4 B $b5 C $b6 D $b7] Y]
    set zeros_high [gate ${channel}_zeros_high sg13g2_nor3_1 [list A $b8 B $b9 C $b10] Y]
    set zeros [gate ${channel}_zeros sg13g2_and3_1 [list A $zeros_low B $zeros_mid C $zeros_high] X]
    set full($channel) [gate ${channel}_full sg13g2_mux2_1 [list A0 $ones A1 $zeros S $b11] X]
}
set any_full [gate full sg13g2_or2_1 [list A $full(i) B $full(q)] X]
set clip_event [gate event sg13g2_and2_1 [list A $any_full B $res_valid] X]

# Decode the access state and target
set core u_regfile/u_core
set s0 [tap "$core/state\[0\]\$_DFFE_PN0P_"]
set s1 [tap "$core/state\[1\]\$_DFFE_PN0P_"]
set s2 [tap "$core/state\[2\]\$_DFFE_PN0P_"]
set execute [gate execute sg13g2_and2_1 [list A [gate state_02_low sg13g2_nor2_1 [list A $s0 B $s2] Y] B $s1] X]
set decode [gate decode sg13g2_and2_1 [list A [gate state_12_low sg13g2_nor2_1 [list A $s1 B $s2] Y] B $s0] X]

set t0 [tap "$core/target\[0\]\$_DFFE_PN0P_" 1]
set t1 [tap "$core/target\[1\]\$_DFFE_PN0P_" 1]
set t2 [tap "$core/target\[2\]\$_DFFE_PN0P_" 1]
set t3 [tap "$core/target\[3\]\$_DFFE_PN0P_"]
set t01 [gate target_01 sg13g2_and2_1 [list A $t0 B $t1] X]
set t012 [gate target_012 sg13g2_nor2b_1 [list A $t2 B_N $t01] Y]
set target_status [gate target_status sg13g2_nor2b_1 [list A $t3 B_N $t012] Y]
set target_version [gate target_version sg13g2_and2_1 [list A $t012 B $t3] X]

# Decode a word access to 0x0004 in the decode state
set a {}
for {set k 0} {$k < 14} {incr k} { lappend a [tap "$core/bus_address\[$k\]\$_DFFE_PN0P_"] }
set size0 [tap "$core/access_size\[0\]\$_DFFE_PN0P_"]
set size1 [tap "$core/access_size\[1\]\$_DFFE_PN0P_"]
set size2 [tap "$core/access_size\[2\]\$_DFFE_PN0P_"]
set zero0 [gate version_zero0 sg13g2_nor4_1 [list A [lindex $a 3] B [lindex $a 4] C [lindex $a 5] D [lindex $a 6]] Y]
set zero1 [gate version_zero1 sg13g2_nor4_1 [list A [lindex $a 7] B [lindex $a 8] C [lindex $a 9] D [lindex $a 10]] Y]
set zero2 [gate version_zero2 sg13g2_nor4_1 [list A [lindex $a 11] B [lindex $a 12] C [lindex $a 13] D [lindex $a 0]] Y]
set zero3 [gate version_zero3 sg13g2_nor3_1 [list A [lindex $a 1] B $size0 C $size2] Y]
set zeros [gate version_zeros sg13g2_and4_1 [list A $zero0 B $zero1 C $zero2 D $zero3] X]
set version_decode [gate version_decode sg13g2_and4_1 [list A $zeros B [lindex $a 2] C $size1 D $decode] X]

# Load VERSION into the target register and refuse only its writes
foreach k {0 1 3} {
    intercept "$core/target\[$k\]\$_DFFE_PN0P_" target${k}_next sg13g2_or2_1 [list B $version_decode]
}
set write [tap "$core/bus_write\$_DFFE_PN0P_"]
set ready [tap "$core/ready_count\[4\]\$_DFF_PN0_"]
set version_read [gate version_read_n sg13g2_nand3_1 [list A $version_decode B $ready C [gate write_low sg13g2_inv_1 [list A $write] Y]] Y]
intercept "$core/access_error\$_DFFE_PN0P_" error_next sg13g2_and2_1 [list B $version_read]

# Keep the clip flag beside the resync flag
set resync [register "$core/resync_status\$_DFF_PN0_"]
set clip_name [escaped "$core/clip_status\$_DFF_PN0_"]
set clip [odb::dbInst_create $block [$db findMaster sg13g2_sdfrbpq_1] $clip_name]
if {$clip eq "NULL"} { error "eco1: $clip_name exists" }
lappend new_cells $clip
set clip_q [new_net clip_status]
[$clip findITerm Q] connect $clip_q

set error_flag [tap "$core/access_error\$_DFFE_PN0P_"]
set wdata2 [tap "$core/bus_wdata\[2\]\$_DFFE_PN0P_"]
set clear_n [gate clear_n sg13g2_nand4_1 [list A $execute B $target_status C $write D [gate wdata2_ok sg13g2_nor2b_1 [list A $error_flag B_N $wdata2] Y]] Y]
set clip_d [gate clip_next sg13g2_a21o_1 [list A1 $clip_q A2 $clear_n B1 $clip_event] X]
[$clip findITerm D] connect $clip_d

# Return bit 2 of STATUS and VERSION's bits 1 and 8
set read_clip [gate read_clip sg13g2_and3_1 [list A $execute B $target_status C $clip_q] X]
set read_version [gate read_version sg13g2_and2_1 [list A $execute B $target_version] X]
intercept "$core/response_rdata\[1\]\$_DFFE_PN0P_" rdata1_next sg13g2_or2_1 [list B $read_version]
intercept "$core/response_rdata\[8\]\$_DFFE_PN0P_" rdata8_next sg13g2_or2_1 [list B $read_version]
intercept "$core/response_rdata\[2\]\$_DFFE_PN0P_" rdata2_next sg13g2_or2_1 [list B $read_clip]

# Hang the flag on the resync flag's clock, reset and scan enable
# A net at its fanout limit is replaced by the same net of the nearest
# core register that has room.
proc neighbour_net {pin near} {
    set net [[$near findITerm $pin] getNet]
    if {[loads $net] < $::max_fanout} { return $net }
    lassign [center $near] x y
    set best ""
    foreach inst [$::block getInsts] {
        if {![string match "u_regfile\\\\/u_core\\\\/*" [$inst getName]]} continue
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        if {[loads [$iterm getNet]] >= $::max_fanout} continue
        if {$pin eq "CLK" && [[[[$iterm getNet] getFirstOutput] getInst] getMaster] ne [[[[[$near findITerm CLK] getNet] getFirstOutput] getInst] getMaster]} continue
        lassign [center $inst] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$best eq "" || $distance < $best_distance} { set best [$iterm getNet]; set best_distance $distance }
    }
    if {$best eq ""} { error "eco1: no $pin net near [$near getName] has room" }
    return $best
}
foreach pin {CLK RESET_B SCE} {
    set net [neighbour_net $pin $resync]
    [$clip findITerm $pin] connect $net
    lappend touched_nets $net
    puts "eco1: clip flag $pin on [$net getName] ([loads $net] loads)"
}

# Stitch the flag into the chain just ahead of the resync flag
set chain_in [[$resync findITerm SCD] getNet]
[$resync findITerm SCD] disconnect
[$clip findITerm SCD] connect $chain_in
[$resync findITerm SCD] connect $clip_q
lappend touched_nets $chain_in
puts "eco1: clip flag stitched between [$chain_in getName] and [$resync getName]"
puts "eco1: [llength $new_cells] cells and [llength $new_nets] nets added"
global_connect
write_db $work/1_insert.odb

# Index the filler of each row
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_of {}
foreach row [$block getRows] {
    lassign [$row getOrigin] rx ry
    dict set row_of $ry [$row getOrient]
}
set fillers [dict create]
foreach inst [$block getInsts] {
    if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] fx fy
    dict lappend fillers $fy [list $fx [[$inst getMaster] getWidth] $inst]
}
dict for {y list} $fillers { dict set fillers $y [lsort -integer -index 0 $list] }

# Place a cell on a run of abutting filler near a point
# Filler is taken out only under the cell; a run longer than the cell gets
# new filler in what is left.
set removed_fill {}
set added_fill {}
set fill_serial 0
proc land {inst tx ty} {
    set width [[$inst getMaster] getWidth]
    set best ""
    foreach y [dict keys $::fillers] {
        if {abs($y + $::row_height / 2 - $ty) > 120000} continue
        set list [dict get $::fillers $y]
        set count [llength $list]
        for {set i 0} {$i < $count} {incr i} {
            lassign [lindex $list $i] x0
            if {abs($x0 - $tx) > 150000} continue
            set end $x0
            for {set j $i} {$j < $count} {incr j} {
                lassign [lindex $list $j] fx fw
                if {$fx != $end} break
                set end [expr {$fx + $fw}]
                if {$end - $x0 >= $width} break
            }
            if {$end - $x0 < $width} continue
            set left [expr {($end - $x0 - $width) / $::site_width}]
            set cost [expr {abs($x0 + $width / 2 - $tx) + abs($y + $::row_height / 2 - $ty) + $left * 2000}]
            if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $y $i $j $x0 $end] }
        }
    }
    if {$best eq ""} { error "eco1: no free sites near [$inst getName]" }
    lassign $best cost y i j x0 end
    set list [dict get $::fillers $y]
    foreach entry [lrange $list $i $j] {
        set filler [lindex $entry 2]
        set index [lsearch -exact $::added_fill $filler]
        if {$index >= 0} {
            set ::added_fill [lreplace $::added_fill $index $index]
        } else {
            lappend ::removed_fill [$filler getName]
        }
        odb::dbInst_destroy $filler
    }
    $inst setOrient [dict get $::row_of $y]
    $inst setLocation $x0 $y
    $inst setPlacementStatus PLACED
    set kept [lreplace $list $i $j]
    set x [expr {$x0 + $width}]
    while {$x < $end} {
        set master [expr {$end - $x >= 2 * $::site_width ? "sg13g2_fill_2" : "sg13g2_fill_1"}]
        set filler [odb::dbInst_create $::block [$::db findMaster $master] eco1_fill_[incr ::fill_serial]]
        if {$filler eq "NULL"} { error "eco1: filler eco1_fill_$::fill_serial exists" }
        $filler setOrient [dict get $::row_of $y]
        $filler setLocation $x $y
        $filler setPlacementStatus PLACED
        lappend ::added_fill $filler
        lappend kept [list $x [[$filler getMaster] getWidth] $filler]
        set x [expr {$x + [[$filler getMaster] getWidth]}]
    }
    dict set ::fillers $y [lsort -integer -index 0 $kept]
}

# Find each new cell's place by relaxation on its wires
# Every cell moves to the middle of the cells it connects to, with the
# start cells fixed and the flag fixed beside the resync flag, until the
# places settle. Tapped nets count only their driver, so a register's
# far loads pull nothing.
proc peers {inst} {
    set peers {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[$iterm isInputSignal]} {
            set driver [$net getFirstOutput]
            if {$driver ne "NULL"} { lappend peers [$driver getInst] }
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal]} { lappend peers [$load getInst] }
            }
        }
    }
    return $peers
}
set point [dict create]
dict set point $clip [center $resync]
set movable [lsearch -all -inline -not -exact $new_cells $clip]
foreach inst $movable { dict set point $inst [center $resync] }
for {set round 0} {$round < 50} {incr round} {
    foreach inst $movable {
        set sx 0.0
        set sy 0.0
        set count 0
        foreach peer [peers $inst] {
            if {[dict exists $point $peer]} { lassign [dict get $point $peer] x y } else { lassign [center $peer] x y }
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
            incr count
        }
        if {$count > 0} { dict set point $inst [list [expr {int($sx / $count)}] [expr {int($sy / $count)}]] }
    }
}

# Give cells that drive long wires the stronger twin
proc span {inst} {
    set xs {}
    set ys {}
    foreach peer [concat [list $inst] [peers $inst]] {
        if {[dict exists $::point $peer]} { lassign [dict get $::point $peer] x y } else { lassign [center $peer] x y }
        lappend xs $x
        lappend ys $y
    }
    expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}
}
foreach inst $movable {
    set master [[$inst getMaster] getName]
    set twin [$db findMaster [regsub {_1$} $master _2]]
    set length [span $inst]
    if {$length > 250 && $twin ne "NULL" && $twin ne [$inst getMaster]} {
        $inst swapMaster $twin
        puts [format "eco1: %s drives %.0f um, sized to %s" [$inst getName] $length [$twin getName]]
    }
}

# Legalize the flag first, then the rest from their relaxed places
land $clip {*}[dict get $point $clip]
foreach inst $movable { land $inst {*}[dict get $point $inst] }
set sites 0
foreach inst $new_cells { incr sites [expr {[[$inst getMaster] getWidth] / $site_width}] }
puts "eco1: [llength $removed_fill] filler cells taken out, [llength $added_fill] put back in what was left"
puts "eco1: the new cells cover $sites sites"
set handle [open $work/summary.txt w]
puts $handle "new_cells [llength $new_cells]\nsites $sites\nremoved_fill [llength $removed_fill]\nadded_fill [llength $added_fill]"
close $handle
set handle [open $work/removed_fill.txt w]
puts $handle [join $removed_fill \n]
close $handle
foreach inst $new_cells {
    lassign [$inst getLocation] x y
    puts [format "eco1: placed %-40s %-18s %9.2f %9.2f" [$inst getName] [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
global_connect
check_placement -verbose
write_db $work/2_place.odb

# Time the new logic on placement estimates
estimate_parasitics -placement
set through [get_nets eco1_*]
foreach corner {slow fast} {
    puts "eco1: corner $corner, paths through the new nets"
    report_checks -corner $corner -path_delay max -through $through -format end -group_path_count 20
    report_checks -corner $corner -path_delay min -through $through -format end -group_path_count 20
}
report_checks -corner slow -path_delay max -through [get_nets eco1_net_clip_next] -fields {slew cap fanout}
report_checks -corner slow -path_delay max -through [get_nets eco1_net_version_decode] -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators
if {[info exists ::env(PCC_ECO1_STOP)] && $::env(PCC_ECO1_STOP) eq "place"} { exit 0 }

# Report every path of the layout on placement estimates, before routing
puts "eco1: whole layout on placement estimates"
report_worst_slack -max
report_worst_slack -min

# Route the new nets and the nets whose pins changed
set rerouted [lsort -unique [concat $touched_nets $new_nets]]
foreach net $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco1: [llength $rerouted] nets to route, [llength [lsort -unique $touched_nets]] of them start nets"
set handle [open $work/routed_nets.txt w]
puts $handle [join [lmap net $rerouted { $net getName }] \n]
close $handle
global_route -end_incremental
write_db $work/3_global_route.odb
detailed_route -output_drc $work/drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
set violations [check_antennas -verbose]
puts "eco1: $violations nets break the antenna rule"
global_connect
check_placement
write_db $work/4_route.odb

# Time the routed layout on its extracted wires
extract_parasitics -ext_model_file $::env(PCC_RCX)
write_spef $work/nominal.spef
foreach corner {slow fast} {
    scale_spef $work/nominal.spef $work/$corner.spef [corner_capacitance_scale $corner]
    read_spef -corner $corner $work/$corner.spef
}
foreach corner {slow fast} {
    puts "eco1: corner $corner, routed and extracted"
    report_checks -corner $corner -path_delay max -through $through -format end -group_path_count 20
    report_checks -corner $corner -path_delay min -through $through -format end -group_path_count 20
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "eco1: whole layout, routed and extracted"
report_worst_slack -max
report_worst_slack -min
