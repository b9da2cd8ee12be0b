# Macro placement at four fingers

source [file join [file dirname [info script]] plan.tcl]
set arrangement $::env(PCC4_TABLES)

# Find the memories by their names
set banks {}
set tables {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {g_bank\[(\d+)\]\.u_bank/u_macro$} $name -> index]} {
        dict set banks $index $inst
    } elseif {[regexp {g_engine\[0\]\.u_engine/u_table_(early|prompt|late)/u_macro$} $name -> kind]} {
        dict set tables $kind $inst
    } else {
        error "macros: no place is planned for $name"
    }
}
puts "macros: [dict size $banks] delay-line banks, [dict size $tables] tables, arrangement $arrangement"
if {[dict size $banks] != 6 || [dict size $tables] != 3} { error "macros: expected 6 delay-line banks and 3 tables" }

proc place_memory {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "macros: %-48s %8.2f %8.2f %s" [$inst getName] $x $y $orient]
}
proc column_x {column} { expr {$::plan_core_x + [lindex $::plan_columns $column]} }

# Place the delay line in three rows of two. Banks 0 and 1 face banks 2 and
# 3 across the channel, and banks 4 and 5 stand back to back with 2 and 3.
set bank_rows [list $::plan_top_row R0 $::plan_middle_row MX $::plan_low_row R0]
dict for {index inst} $banks {
    lassign [lrange $bank_rows [expr {2 * ($index / 2)}] [expr {2 * ($index / 2) + 1}]] y orient
    place_memory $inst [column_x [expr {$index % 2}]] $y $orient
}

# Place the tables. In a row, early and prompt hang under the delay line
# facing down and late stands above the south band facing up, under early.
# In a column, early and prompt face each other across their capture
# bands, and late stands back to back with prompt facing down.
switch $arrangement {
    row {
        set table_places [list early [list 0 $::plan_table_top R0] prompt [list 1 $::plan_table_top R0] \
            late [list 0 $::plan_table_bottom MX]]
    }
    column {
        set table_places [list early [list 0 $::plan_table_top R0] prompt [list 0 $::plan_table_stack1 MX] \
            late [list 0 $::plan_table_stack2 R0]]
    }
    default { error "macros: unknown table arrangement $arrangement" }
}
dict for {kind inst} $tables {
    lassign [dict get $table_places $kind] column y orient
    place_memory $inst [column_x $column] $y $orient
}

# Keep cells off a halo round each macro. The pin edge gets a narrower one,
# so that the capture registers can sit next to the pins.
set halo 20.0
set pin_halo 8.0
proc um {value} { return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}] }
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set south $halo
    set north $halo
    if {[$inst getOrient] eq "R0"} { set south $pin_halo } else { set north $pin_halo }
    odb::dbBlockage_create $block \
        [expr {[$box xMin] - [um $halo]}] [expr {[$box yMin] - [um $south]}] \
        [expr {[$box xMax] + [um $halo]}] [expr {[$box yMax] + [um $north]}]
}

# Keep the engine's logic out of the band between the lowest banks and a
# table under them. Logic placed there is cut off from the engine below the
# table, and with a 120 um band the multiplier's paths crossed the table
# three times and missed setup by 1.2 ns on the routed wires. A strip in
# front of the banks' pins stays open for their capture registers and for
# buffers of their data. Without it the registers stood 230 um away under
# the table and the read-data pins carried up to 291 fF.
set capture_strip $::env(PCC4_CAPTURE_STRIP)
set faced_banks {}
foreach column {0 1} {
    set below [lsearch -all -inline -index 0 [dict values $table_places] $column]
    if {![llength [lsearch -all -inline -index 1 $below $::plan_table_top]]} continue
    set x [column_x $column]
    odb::dbBlockage_create $block [um $x] [um [expr {$::plan_table_top + $::plan_table_height}]] \
        [um [expr {$x + $::plan_macro_width}]] [um [expr {$::plan_low_row - $pin_halo - $capture_strip}]]
    lappend faced_banks [dict get $banks [expr {4 + $column}]]
    puts [format "macros: no cells between the banks and the table in column %d but a strip of %.2f um at the banks' pins" \
        $column $capture_strip]
}

# Keep every memory's read registers in front of their own pins, eight
# bits to a region. At full size the tables' registers were pulled far off
# by their other loads. In the first layout at four fingers the delay
# line's registers stood up to 1,300 um from their banks, and a band along
# a whole bank still let a register stand 700 um from its pin. With no
# strip the banks' registers are left free, as they were then.
set word_band 15.12
set group_bits 8
set group_margin 6.0
set word_regions 0
set word_groups {}
set fronted [dict values $tables]
if {$capture_strip > 0} { lappend fronted {*}[dict values $banks] }
foreach inst $fronted {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set low [expr {[$box yMin] - [um [expr {$pin_halo + $word_band}]]}]
        set high [expr {[$box yMin] - [um $pin_halo]}]
    } else {
        set low [expr {[$box yMax] + [um $pin_halo]}]
        set high [expr {[$box yMax] + [um [expr {$pin_halo + $word_band}]]}]
    }

    # Collect each bit group's registers and the reach of its pins
    set spans {}
    set members {}
    foreach iterm [$inst getITerms] {
        if {![regexp {^A_DOUT\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit] || [$iterm getNet] eq "NULL"} continue
        set index [expr {$bit / $group_bits}]
        set pin [$iterm getBBox]
        if {[dict exists $spans $index]} {
            lassign [dict get $spans $index] west east
            dict set spans $index [list [expr {min($west, [$pin xMin])}] [expr {max($east, [$pin xMax])}]]
        } else {
            dict set spans $index [list [$pin xMin] [$pin xMax]]
        }
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal] && [$load getInst] ne $inst && [[[$load getInst] getMaster] isSequential]} {
                dict lappend members $index [$load getInst]
            }
        }
    }

    set count 0
    dict for {index span} $spans {
        lassign $span west east
        set name "words_$word_regions"
        set region [odb::dbRegion_create $block $name]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region [expr {max([$box xMin], $west - [um $group_margin])}] $low \
            [expr {min([$box xMax], $east + [um $group_margin])}] $high
        set group [odb::dbGroup_create $region $name]
        dict set word_groups [$inst getName] $index $group
        if {[dict exists $members $index]} {
            foreach register [lsort -unique [dict get $members $index]] {
                $group addInst $register
                incr count
            }
        }
        incr word_regions
    }
    puts [format "macros: %d read registers of %s kept in front of their pins in %d regions" \
        $count [$inst getName] [dict size $spans]]
}

# Drive each write-data pin of a bank over the band from a buffer at the
# pin, in the region of its bit. Repair left these pins on wires from the
# far side of the band, with slews up to 1.19 ns at the slow corner, and
# global placement removes the buffers unless they are kept.
foreach inst $faced_banks {
    if {$capture_strip <= 0} break
    set buffers 0
    foreach iterm [$inst getITerms] {
        if {![regexp {^A_DIN\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit] || [$iterm getNet] eq "NULL"} continue
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
        set y [expr {[[$inst getBBox] yMin] / double($dbu) - $pin_halo - 2.0}]
        set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list [sta::db_to_sta_pin $iterm]] \
            -location [list $x $y] -buffer_name write_data]
        set buffer [$block findInst [get_full_name $buffer]]
        $buffer setDoNotTouch 1
        [dict get $word_groups [$inst getName] [expr {$bit / $group_bits}]] addInst $buffer
        incr buffers
    }
    puts [format "macros: %d write-data buffers at the pins of %s" $buffers [$inst getName]]
}

# Thin out the logic in the central gap, which carries the north-south
# wires past the macros
set gap_density 30.0
set gap_west [expr {[column_x 0] + $::plan_macro_width}]
set gap_east [column_x 1]
set lowest [tcl::mathfunc::min {*}[lmap place [dict values $table_places] { lindex $place 1 }]]
set blockage [odb::dbBlockage_create $block [um $gap_west] [um $lowest] [um $gap_east] [um $::plan_core_top]]
$blockage setMaxDensity $gap_density
puts [format "macros: gap %.2f to %.2f at most %.0f%% full" $gap_west $gap_east $gap_density]

# Fix the clock and reset roots under their pins
source [file join [file dirname [info script]] .. clock_roots.tcl]
