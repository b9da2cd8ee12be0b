# Scan chain stitching

# Stitch by location after the first global placement. Each chain stays in
# one clock domain, so no lockup latch is needed, and chains are divided
# among the domains by their flop counts.
set block [ord::get_db_block]
set chain_count $::env(PCC_SCAN_CHAINS)
# The timer also counts the divided clocks' registers as clk_core's, so the
# divided clocks come first.
set domains {clk_div2 clk_div4 hclk clk_core}

proc sorted_by {axis insts} {
    set keyed {}
    foreach inst $insts {
        set box [$inst getBBox]
        if {$axis eq "x"} {
            lappend keyed [list [expr {[$box xMin] + [$box xMax]}] $inst]
        } else {
            lappend keyed [list [expr {[$box yMin] + [$box yMax]}] $inst]
        }
    }
    return [lmap pair [lsort -integer -index 0 $keyed] { lindex $pair 1 }]
}

# Collect the scan flops of each domain
set domain_of {}
set members {}
foreach clock $domains {
    dict set members $clock {}
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {$inst eq "NULL" || [$inst findITerm SCD] eq "NULL"} continue
        if {[dict exists $domain_of $inst]} continue
        dict set domain_of $inst $clock
        dict lappend members $clock $inst
    }
}
set total [dict size $domain_of]
set unclocked 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && ![dict exists $domain_of $inst]} { incr unclocked }
}
if {$unclocked} { error "scan: $unclocked scan flops are in none of $domains" }

# Find first synchronizer stages: flops whose data comes straight from a
# register on the other side of the hclk crossing or from a constant. The
# divided clocks are synchronous to clk_core and have no synchronizers.
proc family {clock} { expr {$clock eq "hclk" ? "hclk" : "core"} }
proc source_inst {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return NULL }
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|inv)} [[$inst getMaster] getName]]} { return $inst }
        set net [[$inst findITerm A] getNet]
    }
    return NULL
}

set first_stage {}
dict for {inst clock} $domain_of {
    set source [source_inst [$inst findITerm D]]
    if {$source eq "NULL"} continue
    set source_master [[$source getMaster] getName]
    if {[string match sg13g2_tie* $source_master]} {
        dict set first_stage $inst 1
    } elseif {[dict exists $domain_of $source] && [family [dict get $domain_of $source]] ne [family $clock]} {
        dict set first_stage $inst 1
    }
}
puts "scan: $total flops, [dict size $first_stage] first synchronizer stages"

# Give each domain one chain, then each further chain to the domain whose
# chains are longest, which keeps the longest chain as short as it can be
set shares {}
set given 0
foreach clock $domains {
    if {![llength [dict get $members $clock]]} { dict set shares $clock 0; continue }
    dict set shares $clock 1
    incr given
}
while {$given < $chain_count} {
    set best ""
    foreach clock $domains {
        set share [dict get $shares $clock]
        if {!$share} continue
        set per_chain [expr {[llength [dict get $members $clock]] / double($share)}]
        if {$best eq "" || $per_chain > $best_per_chain} { set best $clock; set best_per_chain $per_chain }
    }
    dict incr shares $best
    incr given
}

# Cut each domain into strips from west to east, one chain each, and walk
# each strip from south to north. The hclk chain comes first, because the
# functional constraints time scan_in[0] and scan_out[0] on hclk.
set chains {}
foreach clock {hclk clk_div2 clk_div4 clk_core} {
    set share [dict get $shares $clock]
    if {!$share} continue
    set sorted [sorted_by x [dict get $members $clock]]
    set count [llength $sorted]
    for {set strip 0} {$strip < $share} {incr strip} {
        set first [expr {$strip * $count / $share}]
        set last [expr {($strip + 1) * $count / $share - 1}]
        set chain [sorted_by y [lrange $sorted $first $last]]
        # Never end a chain on a first synchronizer stage
        set end [expr {[llength $chain] - 1}]
        for {set index $end} {$index >= 0} {incr index -1} {
            if {![dict exists $first_stage [lindex $chain $index]]} break
        }
        if {$index < 0} { error "scan: chain of $clock holds only first synchronizer stages" }
        if {$index != $end} {
            set keeper [lindex $chain $index]
            set chain [linsert [lreplace $chain $index $index] end $keeper]
        }
        lappend chains [list $clock $chain]
    }
}

proc output_net {block inst} {
    set pin [$inst findITerm Q]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $pin connect $net
    }
    return $net
}

proc join_pin {pin net} {
    if {[$pin getNet] ne "NULL"} { $pin disconnect }
    $pin connect $net
}

# Wire each chain from scan_in to scan_out
# Each chain leaves through an AND with scan_en, so scan_out is held low
# outside shift. Chains can end on the coefficient tables' read registers,
# which load the memories' read data every cycle, and the memory model reads
# X until a table is written, so an open scan_out shows X in func mode.
# The gates are fixed on the second row under the scan data pins (from 60
# to 500 um east of the centre), and pin placement then puts each scan_out
# beside its gate.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "scan: no scan_en net" }
set hold_master [[ord::get_db] findMaster sg13g2_and2_1]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set rows [lsort -integer -index 0 [lmap row [$block getRows] { list [lindex [$row getOrigin] 1] $row }]]
set hold_row [lindex $rows 1 1]
lassign [$hold_row getOrigin] row_x row_y
set site_width [[$hold_row getSite] getWidth]
set hold_step [expr {440.0 / $chain_count}]

set replaced {}
set index 0
foreach entry $chains {
    lassign $entry clock chain
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} { error "scan: no port scan_in or scan_out $index" }
    set net [$scan_in getNet]
    foreach inst $chain {
        join_pin [$inst findITerm SCD] $net
        set net [output_net $block $inst]
    }
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
        $scan_out disconnect
        dict set replaced [$old getName] $old
    }

    # Hold scan_out low outside shift
    set hold [odb::dbInst_create $block $hold_master "scan_out_hold_$index"]
    [$hold findITerm A] connect $net
    [$hold findITerm B] connect $scan_enable
    set net [odb::dbNet_create $block "scan_out_held_$index"]
    [$hold findITerm X] connect $net
    set x [expr {$centre + round((60.0 + ($index + 0.5) * $hold_step) * $dbu)}]
    set x [expr {$row_x + (($x - $row_x) / $site_width) * $site_width}]
    $hold setOrient [$hold_row getOrient]
    $hold setLocation $x $row_y
    $hold setPlacementStatus FIRM
    $scan_out connect $net
    puts [format "scan: chain %2d %-8s %5d flops, last %s" $index $clock [llength $chain] [[lindex $chain end] getName]]
    incr index
}

# Remove the tie cells that drove the scan outputs
foreach {name net} $replaced {
    if {[llength [$net getBTerms]]} continue
    set loads 0
    set ties {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            lappend ties [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads} continue
    foreach tie $ties { odb::dbInst_destroy $tie }
    odb::dbNet_destroy $net
}
puts "scan: [llength $chains] chains stitched"
