# Floorplan rows and columns

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set ::plan_core_x [expr {[$core xMin] / double($dbu)}]
set ::plan_core_y [expr {[$core yMin] / double($dbu)}]
set ::plan_core_top [expr {[$core yMax] / double($dbu)}]

set bank_master [[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
set table_master [[ord::get_db] findMaster RM_IHPSG13_1P_64x64_c2_bm_bist]
set ::plan_macro_width [expr {[$bank_master getWidth] / double($dbu)}]
set ::plan_bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set ::plan_table_height [expr {[$table_master getHeight] / double($dbu)}]

# Columns of the west, centre and east macros, from the core's west edge.
# Two gaps of 100 um carry the north-south wires between the columns, and
# the rest of the width is shared equally by the west and east margins.
set ::plan_gap 100.0
set core_width [expr {[$core dx] / double($dbu)}]
set side_margin [expr {($core_width - 3 * $::plan_macro_width - 2 * $::plan_gap) / 2.0}]
set ::plan_columns {}
for {set column 0} {$column < 3} {incr column} {
    lappend ::plan_columns [expr {$side_margin + $column * ($::plan_macro_width + $::plan_gap)}]
}

# Rows from the north: delay line, channel, delay line, engine 0's tables
set top_margin 20.0
set ::plan_channel 140.0
set table_gap 20.0
set ::plan_top_row [expr {$::plan_core_top - $top_margin - $::plan_bank_height}]
set ::plan_channel_low [expr {$::plan_top_row - $::plan_channel}]
set ::plan_lower_row [expr {$::plan_channel_low - $::plan_bank_height}]
set ::plan_engine0_row [expr {$::plan_lower_row - $table_gap - $::plan_table_height}]

# Rows from the south: the band of register file and clock roots, engine 1
set ::plan_south_band 80.0
set ::plan_engine1_row [expr {$::plan_core_y + $::plan_south_band}]

# The summer band lies midway between the engine bands, and a third
# engine's tables take its place
set ::plan_summer [expr {($::plan_engine1_row + $::plan_table_height + $::plan_engine0_row) / 2.0}]
set ::plan_engine2_row [expr {round($::plan_summer - $::plan_table_height / 2.0)}]
