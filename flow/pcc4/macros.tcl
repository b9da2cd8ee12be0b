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

# Keep cells out of the band between the lowest banks and a table under
# them. Logic placed there is cut off from the engine below the table, and
# with a 120 um band the multiplier's paths crossed the table three times
# and missed setup by 1.2 ns on the routed wires.
foreach column {0 1} {
    set below [lsearch -all -inline -index 0 [dict values $table_places] $column]
    if {![llength [lsearch -all -inline -index 1 $below $::plan_table_top]]} continue
    set x [column_x $column]
    odb::dbBlockage_create $block [um $x] [um [expr {$::plan_table_top + $::plan_table_height}]] \
        [um [expr {$x + $::plan_macro_width}]] [um $::plan_low_row]
    puts [format "macros: no cells between the banks and the table in column %d" $column]
}

# Keep each table's read registers in a band in front of its pins, as at
# full size, where their other loads pulled them far from the table
set word_band 15.12
set word_regions 0
dict for {kind inst} $tables {
    set registers {}
    foreach iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal] && [[$load getInst] getMaster] ne [$inst getMaster] && [[[$load getInst] getMaster] isSequential]} {
                lappend registers [$load getInst]
            }
        }
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set low [expr {[$box yMin] - [um [expr {$pin_halo + $word_band}]]}]
        set high [expr {[$box yMin] - [um $pin_halo]}]
    } else {
        set low [expr {[$box yMax] + [um $pin_halo]}]
        set high [expr {[$box yMax] + [um [expr {$pin_halo + $word_band}]]}]
    }
    set name "words_$word_regions"
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [$box xMin] $low [$box xMax] $high
    set group [odb::dbGroup_create $region $name]
    foreach register [lsort -unique $registers] { $group addInst $register }
    puts [format "macros: %d read registers of %s kept in front of its pins" [llength [lsort -unique $registers]] [$inst getName]]
    incr word_regions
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
