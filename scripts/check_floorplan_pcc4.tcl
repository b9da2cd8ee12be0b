# Floorplan and scan check at four fingers

# Read the placed design and the settings that it was made with
set settings_file $::env(PCC_SETTINGS)
set settings {}
proc read_settings {path} {
    upvar #0 settings settings
    set handle [open $path r]
    set lines [split [read $handle] \n]
    close $handle
    foreach line $lines {
        if {[regexp {^\s*include\s+(.*\S)\s*$} $line -> included]} {
            regsub {^.*\)} $included {} included
            read_settings [file normalize [file join [file dirname $path] $included]]
        } elseif {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
            dict set settings $name $value
        }
    }
}
read_settings $settings_file
foreach lib $::env(PCC_LIBS) { read_liberty $lib }
read_db $::env(PCC_ODB)
read_sdc $::env(PCC_SDC)
puts "check: $::env(PCC_ODB) against $settings_file"

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0
proc pass {text} { puts "check: pass  $text" }
proc fail {text} { upvar #0 failures failures; incr failures; puts "check: FAIL  $text" }
proc setting {name} {
    upvar #0 settings settings
    if {![dict exists $settings $name]} { fail "setting $name is missing"; return "" }
    return [dict get $settings $name]
}
proc plain {name} { string map {\\ ""} $name }

# Compare the die and core with the settings
set die [$block getDieArea]
set core [$block getCoreArea]
set die_um [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / $dbu} }]
set core_um [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {$value / $dbu} }]
set planned_die [setting DIE_AREA]
set die_miss 0
foreach have $die_um want $planned_die { if {$want eq "" || abs($have - $want) > 0.01} { set die_miss 1 } }
if {$die_miss} { fail "die $die_um is not $planned_die" } else { pass "die $die_um" }
set core_miss 0
foreach have $core_um want [setting CORE_AREA] { if {$want eq "" || abs($have - $want) > 4.0} { set core_miss 1 } }
if {$core_miss} { fail "core $core_um is not [setting CORE_AREA]" } else { pass "core $core_um" }

# Count cells and macros over the core
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[$master isCore]} {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set line [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" $utilization $cell_area $macro_area $core_area]
if {$utilization > 63.0} { fail "$line, over 63%" } else { pass $line }

# Check each macro's column, row and orientation. Two columns share the
# core's width with a central gap of 160 um and equal margins west and east.
set macro_width 784.48
set bank_height 191.34
set table_height 64.36
set core_width [expr {[lindex $core_um 2] - [lindex $core_um 0]}]
set side [expr {($core_width - 2 * $macro_width - 160.0) / 2.0}]
set columns [list $side [expr {$side + $macro_width + 160.0}]]
set arrangement [setting PCC4_TABLES]
switch $arrangement {
    row { set table_plan {early {0 table0 R0} prompt {1 table0 R0} late {0 table1 MX}} }
    column { set table_plan {early {0 table0 R0} prompt {0 table1 MX} late {0 table2 R0}} }
    default { fail "table arrangement '$arrangement' is not row or column"; set table_plan {} }
}
set core_x [lindex $core_um 0]
set rows {}
set tables 0
set banks 0
foreach inst $macros {
    set name [plain [$inst getName]]
    set box [$inst getBBox]
    set x [expr {[$box xMin] / $dbu - $core_x}]
    set orient [$inst getOrient]
    if {[regexp {g_bank\[(\d+)\]\.u_bank/u_macro$} $name -> index]} {
        set want_column [lindex $columns [expr {$index % 2}]]
        set want_orient [lindex {R0 MX R0} [expr {$index / 2}]]
        set row "bank[expr {$index / 2}]"
        incr banks
    } elseif {[regexp {g_engine\[0\]\.u_engine/u_table_(early|prompt|late)/u_macro$} $name -> kind] && [dict exists $table_plan $kind]} {
        lassign [dict get $table_plan $kind] column row want_orient
        set want_column [lindex $columns $column]
        incr tables
    } else {
        fail "$name has no planned place"
        continue
    }
    dict lappend rows $row [expr {[$box yMin] / $dbu}]
    set status [$inst getPlacementStatus]
    if {abs($x - $want_column) > 0.5 || $orient ne $want_orient || [$box dx] <= [$box dy] || $status ni {FIRM LOCKED FIXED}} {
        fail [format "%s at column %.2f %s %s, planned %.2f %s, long side west to east" $name $x $orient $status $want_column $want_orient]
    } else {
        pass [format "%s at column %.2f %s" $name $x $orient]
    }
}
if {$banks != 6 || $tables != 3} { fail "$banks banks and $tables tables, planned 6 and 3" }
dict for {row heights} $rows {
    if {[llength [lsort -unique $heights]] != 1} { fail "macros of $row stand at $heights" }
}

# Check the delay line's channel, the back-to-back rows and the table order
proc row_y {row} {
    upvar #0 rows rows
    if {![dict exists $rows $row]} { return -1e9 }
    return [lindex [dict get $rows $row] 0]
}
set channel [expr {[row_y bank0] - [row_y bank1] - $bank_height}]
if {abs($channel - 140.0) > 0.5} { fail [format "delay-line channel %.2f um, planned 140" $channel] } else { pass [format "delay-line channel %.2f um" $channel] }
set back [expr {[row_y bank1] - [row_y bank2] - $bank_height}]
if {abs($back - 40.0) > 0.5} { fail [format "lower banks %.2f um apart, planned 40" $back] } else { pass [format "lower banks %.2f um apart" $back] }
set below [expr {[row_y bank2] - [row_y table0] - $table_height}]
if {$below < 40.0} { fail [format "first tables %.2f um under the delay line, planned 40 or more" $below] } else { pass [format "first tables %.2f um under the delay line" $below] }
if {[row_y table1] >= [row_y table0] || ($arrangement eq "column" && [row_y table2] >= [row_y table1])} {
    fail "tables out of order from the north"
}

# Keep cells off the macros' halos
set hard {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0.0 && [$blockage getMaxDensity] < 100.0} continue
    lappend hard [$blockage getBBox]
}
proc inside {outer inner margin} {
    expr {[$outer xMin] <= [$inner xMin] - $margin && [$outer yMin] <= [$inner yMin] - $margin &&
          [$outer xMax] >= [$inner xMax] + $margin && [$outer yMax] >= [$inner yMax] + $margin}
}
set least_halo [expr {round(5.0 * $dbu)}]
foreach inst $macros {
    set covered 0
    foreach box $hard { if {[inside $box [$inst getBBox] $least_halo]} { set covered 1; break } }
    if {!$covered} { fail "[plain [$inst getName]] has no halo of 5 um or more" }
}
set intruders 0
foreach inst $cells {
    set cell [$inst getBBox]
    foreach box $hard {
        if {[$cell xMin] < [$box xMax] && [$cell xMax] > [$box xMin] && [$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin]} {
            incr intruders
            if {$intruders <= 5} { puts "check: cell [plain [$inst getName]] lies in a halo" }
            break
        }
    }
}
if {$intruders} { fail "$intruders cells in macro halos" } else { pass "no cell in [llength $hard] halos" }

# Hold each memory's read registers and write-data drivers near its pins
set read_reach [setting PCC4_READ_REACH]
set write_reach [setting PCC4_WRITE_REACH]
proc centre {box} { list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}] }
proc reach {from to} {
    lassign $from x1 y1
    lassign $to x2 y2
    expr {(abs($x1 - $x2) + abs($y1 - $y2)) / $::dbu}
}
foreach inst $macros {
    set name [plain [$inst getName]]
    set farthest_read 0.0
    set farthest_write 0.0
    set read_pins 0
    set unread 0
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set here [centre [$iterm getBBox]]
        if {[string match A_DOUT* $pin]} {
            incr read_pins
            set registers 0
            foreach load [$net getITerms] {
                if {[$load getInst] eq $inst || ![$load isInputSignal]} continue
                set far [reach $here [centre [[$load getInst] getBBox]]]
                set farthest_read [expr {max($farthest_read, $far)}]
                if {[[[$load getInst] getMaster] isSequential]} { incr registers }
            }
            if {!$registers} { incr unread }
        } elseif {[string match A_DIN* $pin]} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set far [reach $here [centre [[$driver getInst] getBBox]]]
            set farthest_write [expr {max($farthest_write, $far)}]
        }
    }
    set line [format "%s: read data %.1f um to its loads, %d of %d pins without a register on the pin, write data %.1f um from its drivers" \
        $name $farthest_read $unread $read_pins $farthest_write]
    if {$read_reach eq "" || $write_reach eq "" || $farthest_read > $read_reach || $unread || $farthest_write > $write_reach} {
        fail "$line, at most $read_reach and $write_reach um"
    } else {
        pass $line
    }
}

# Hold each port to its edge
set sides {
    {fe_* mod_* phase_west} west
    {res_* dsp_* phase_east} east
    {h* clk_core scan_clk rst_n scan_*} south
}
set misplaced 0
set counted {west 0 east 0 south 0}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set want ""
    foreach {patterns side} $sides {
        foreach pattern $patterns { if {[string match $pattern $name]} { set want $side; break } }
        if {$want ne ""} break
    }
    set box [$bterm getBBox]
    set side none
    if {[$box xMin] <= [$die xMin]} { set side west }
    if {[$box xMax] >= [$die xMax]} { set side east }
    if {[$box yMin] <= [$die yMin]} { set side south }
    if {[$box yMax] >= [$die yMax]} { set side north }
    if {$side ne $want} {
        incr misplaced
        puts "check: port $name on $side, planned $want"
    } else {
        dict incr counted $side
    }
}
if {$misplaced} { fail "$misplaced ports off their edge" } else { pass "ports by edge: $counted" }

# Check the routing layers
set low [setting MIN_ROUTING_LAYER]
set high [setting MAX_ROUTING_LAYER]
set tech [[ord::get_db] getTech]
set low_layer [$tech findLayer $low]
set high_layer [$tech findLayer $high]
set floor [$tech findLayer Metal1]
set ceiling [$tech findLayer Metal5]
if {$low_layer eq "NULL" || $high_layer eq "NULL" ||
    [$low_layer getRoutingLevel] < [$floor getRoutingLevel] || [$high_layer getRoutingLevel] > [$ceiling getRoutingLevel]} {
    fail "signal layers $low to $high, planned within Metal1 to Metal5"
} else {
    pass "signal layers $low to $high"
}

# Trace the scan chains from scan_in to scan_out. Only hclk is asynchronous
# to the others, so only its crossings have synchronizers.
proc family {clock} { expr {$clock eq "hclk" ? "hclk" : "core"} }
set domain_of {}
foreach clock {clk_div2 clk_div4 hclk clk_core} {
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        set name [get_full_name $cell]
        if {![dict exists $domain_of $name]} { dict set domain_of $name $clock }
    }
}
set scan_flops 0
foreach inst $cells { if {[$inst findITerm SCD] ne "NULL"} { incr scan_flops } }
set want_chains [setting PCC_SCAN_CHAINS]
set chains 0
set stitched 0

# Walk back from a net through buffers and inverters to the pin that drives
# it, counting the inverters
proc repeater {inst} { regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName] }
proc driver_of {net inversions_name} {
    upvar $inversions_name inversions
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return $bterm } }
            return NULL
        }
        set inst [$driver getInst]
        if {![repeater $inst]} { return $driver }
        if {[string match sg13g2_inv* [[$inst getMaster] getName]]} { incr inversions }
        set net [[$inst findITerm A] getNet]
    }
    return NULL
}

# Step back through the AND that holds scan_out low outside shift. One
# input must come from scan_en, the other carries the chain.
proc through_hold {driver inversions_name} {
    upvar $inversions_name inversions
    if {$driver eq "NULL" || [string match *BTerm* $driver]} { return $driver }
    set inst [$driver getInst]
    if {![string match sg13g2_and2_* [[$inst getMaster] getName]]} { return $driver }
    foreach {enable data} {B A A B} {
        set ignored 0
        set source [driver_of [[$inst findITerm $enable] getNet] ignored]
        if {$source ne "NULL" && [string match *BTerm* $source] && [$source getName] eq "scan_en" && !($ignored % 2)} {
            return [driver_of [[$inst findITerm $data] getNet] inversions]
        }
    }
    return $driver
}

for {set index 0} {[$block findBTerm "scan_out\[$index\]"] ne "NULL"} {incr index} {
    set inversions 0
    set driver [driver_of [[$block findBTerm "scan_out\[$index\]"] getNet] inversions]
    set driver [through_hold $driver inversions]
    set length 0
    set clocks {}
    set last ""
    while {$driver ne "NULL" && [$driver getName] ne "scan_in\[$index\]"} {
        if {[string match *BTerm* $driver] || [[$driver getMTerm] getName] ne "Q"} break
        set flop [$driver getInst]
        if {[$flop findITerm SCD] eq "NULL"} break
        if {$last eq ""} { set last $flop }
        incr length
        set name [plain [$flop getName]]
        dict set clocks [expr {[dict exists $domain_of $name] ? [dict get $domain_of $name] : "none"}] 1
        set driver [driver_of [[$flop findITerm SCD] getNet] inversions]
    }
    set from_in [expr {$driver ne "NULL" && [string match *BTerm* $driver] && [$driver getName] eq "scan_in\[$index\]"}]
    if {!$length || !$from_in || [dict size $clocks] != 1 || $inversions % 2} {
        fail "chain $index: $length flops, clocks [dict keys $clocks], starts at scan_in $from_in, $inversions inverters"
        continue
    }
    # The constraints time chain 0 on hclk and the others on the core clocks
    if {($index == 0) != ([dict keys $clocks] eq "hclk")} {
        fail "chain $index is in [dict keys $clocks], and only chain 0 may be the hclk chain"
        continue
    }

    # A chain must not end on a first synchronizer stage
    set ignored 0
    set source [driver_of [[$last findITerm D] getNet] ignored]
    if {$source ne "NULL" && ![string match *BTerm* $source]} {
        set source_inst [$source getInst]
        set source_name [plain [$source_inst getName]]
        set last_name [plain [$last getName]]
        if {[string match sg13g2_tie* [[$source_inst getMaster] getName]] ||
            ([dict exists $domain_of $source_name] && [family [dict get $domain_of $source_name]] ne [family [dict get $domain_of $last_name]])} {
            fail "chain $index ends on the first synchronizer stage $last_name"
            continue
        }
    }
    incr chains
    incr stitched $length
    puts [format "check: chain %2d %-8s %5d flops, last %s" $index [dict keys $clocks] $length [plain [$last getName]]]
}
if {$chains != $want_chains} { fail "$chains chains stitched, planned $want_chains" } else { pass "$chains chains" }
if {$stitched != $scan_flops} { fail "$stitched of $scan_flops scan flops in chains" } else { pass "all $scan_flops scan flops in chains" }

# Check that scan_en reaches every scan flop upright through a buffer tree
# of its own
set pending [list [list [$block findNet scan_en] 0]]
set enables 0
set widest 0
set foreign 0
while {[llength $pending]} {
    lassign [lindex $pending 0] net inversions
    set pending [lrange $pending 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[repeater $inst]} {
            set output [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]
            set out [[$inst findITerm $output] getNet]
            if {$out ne "NULL"} { lappend pending [list $out [expr {$inversions + ($output eq "Y")}]] }
        } elseif {$pin eq "SCE" && [$inst findITerm SCD] ne "NULL" && $inversions % 2 == 0} {
            incr enables
        } else {
            incr foreign
        }
    }
    set widest [expr {max($widest, $loads)}]
}
set line "scan_en reaches $enables of $scan_flops scan flops, at most $widest loads a net, $foreign other loads"
if {$enables != $scan_flops || $widest > 32} { fail $line } else { pass $line }

if {$failures} {
    puts "check: $failures failed"
    exit 1
}
puts "check: all passed"
