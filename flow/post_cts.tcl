# Timing repair after the clock tree

# Balance the hclk tree against the clk_core tree. In shift both trees
# carry scan_clk and their registers make one domain, and the hclk tree is
# far shallower, so delay cells go in at the hclk root until its registers
# are clocked within 0.1 ns of the mean clk_core register.
estimate_parasitics -placement
proc register_clock_mean {clock} {
    set total 0.0
    set pins [all_registers -clock $clock -clock_pins]
    foreach pin $pins { set total [expr {$total + [get_property $pin arrival_max_rise]}] }
    return [expr {$total / [llength $pins]}]
}
set hclk_root [get_pins u_clkgen/u_hclk_mux/u_cell/X]
set root_box [[[ord::get_db_block] findInst u_clkgen/u_hclk_mux/u_cell] getBBox]
set root_x [expr {[$root_box xMax] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set root_y [expr {[$root_box yMin] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set core_mean [register_clock_mean clk_core]
set delays {}
while {[llength $delays] < 16} {
    set hclk_mean [register_clock_mean hclk]
    puts [format "post cts: hclk registers at %.3f ns, clk_core registers at %.3f ns" $hclk_mean $core_mean]
    if {$core_mean - $hclk_mean < 0.1} break
    set root_net [get_nets -of_objects $hclk_root]
    lappend delays [insert_buffer -net $root_net -buffer_cell sg13g2_dlygate4sd1_1 \
        -location [list [expr {$root_x + 4.0 * [llength $delays]}] [expr {$root_y + 3.78}]] \
        -buffer_name hclk_balance -net_name hclk_balance]
    estimate_parasitics -placement
}
if {[llength $delays]} { set_dont_touch [get_cells hclk_balance*] }
puts "post cts: [llength $delays] delay cells at the hclk root"

# Read the constraints again so that port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(PCC_SDC)
repair_timing_helper
detailed_placement
