# Clock and reset roots

# Place the root muxes and divider gates in the third row of the core, under
# the clock pins at the south centre, and fix them there. The clk_core mux
# sits between the two divider gates that it feeds, so that the divided
# branches start next to the clk_core root and the tree can balance them.
# The reset bypass muxes go two rows higher under the reset pins. In shift
# each domain's reset runs from its pin through its bypass mux to every
# register within a bound of 6.45 ns, and a mux that placement pulls towards
# its registers cost 2.7 ns before the reset tree began.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set roots {
    u_clkgen/u_hclk_mux/u_cell    -40.0 2
    u_clkgen/u_div2_gate/u_cell   -20.0 2
    u_clkgen/u_core_mux/u_cell      0.0 2
    u_clkgen/u_div4_gate/u_cell    20.0 2
    u_reset/u_core_bypass/u_cell  -45.0 4
    u_reset/u_div_bypass/u_cell   -30.0 4
    u_reset/u_hclk_bypass/u_cell  -15.0 4
}

# Order the rows from the south
set rows [lsort -integer -index 0 [lmap row [$block getRows] { list [lindex [$row getOrigin] 1] $row }]]

# Find each cell by its plain name and fix it on a site of its row
set by_name {}
foreach inst [$block getInsts] { dict set by_name [string map {\\ ""} [$inst getName]] $inst }
foreach {name offset row_index} $roots {
    if {![dict exists $by_name $name]} { error "roots: no instance $name" }
    set inst [dict get $by_name $name]
    set row [lindex $rows $row_index 1]
    lassign [$row getOrigin] row_x row_y
    set site_width [[$row getSite] getWidth]
    set width [[$inst getMaster] getWidth]
    set x [expr {$centre + round($offset * $dbu) - $width / 2}]
    set x [expr {$row_x + (($x - $row_x) / $site_width) * $site_width}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    puts [format "roots: %-30s %8.2f %8.2f %s" $name [expr {$x / double($dbu)}] [expr {$row_y / double($dbu)}] [$row getOrient]]
}
