# Floorplan rows and columns at four fingers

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

# Two macro columns share the core's width with one central gap, and the
# west and east margins take equal shares of the rest
set ::plan_gap 160.0
set core_width [expr {[$core dx] / double($dbu)}]
set ::plan_side_margin [expr {($core_width - 2 * $::plan_macro_width - $::plan_gap) / 2.0}]
set ::plan_columns [list $::plan_side_margin [expr {$::plan_side_margin + $::plan_macro_width + $::plan_gap}]]

# Delay-line rows from the north: two facing across the channel, the third
# back to back with the second and its pins facing south
set top_margin 20.0
set ::plan_channel 140.0
set ::plan_back_gap 40.0
set ::plan_top_row [expr {$::plan_core_top - $top_margin - $::plan_bank_height}]
set ::plan_channel_low [expr {$::plan_top_row - $::plan_channel}]
set ::plan_middle_row [expr {$::plan_channel_low - $::plan_bank_height}]
set ::plan_low_row [expr {$::plan_middle_row - $::plan_back_gap - $::plan_bank_height}]

# Table rows under the delay line. The lowest banks' pins face a routing
# band of their own, and the engine's logic takes the height between the
# tables and the south band.
set ::plan_south_band 80.0
set ::plan_under_banks 80.0
set ::plan_capture_band 70.0
set ::plan_table_top [expr {$::plan_low_row - $::plan_under_banks - $::plan_table_height}]
set ::plan_table_bottom [expr {$::plan_core_y + $::plan_south_band}]
set ::plan_table_stack1 [expr {$::plan_table_top - $::plan_capture_band - $::plan_table_height}]
set ::plan_table_stack2 [expr {$::plan_table_stack1 - $::plan_back_gap - $::plan_table_height}]

# Place the summer midway between the tables and the south band
set ::plan_summer [expr {($::plan_table_top + $::plan_core_y + $::plan_south_band) / 2.0}]
