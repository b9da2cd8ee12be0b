# Utilization check

# Read the layout, from a DEF with its LEFs or from a database
set limit [expr {[info exists ::env(PCC_UTILIZATION_LIMIT)] ? $::env(PCC_UTILIZATION_LIMIT) : 63.0}]
set floor [expr {[info exists ::env(PCC_UTILIZATION_FLOOR)] ? $::env(PCC_UTILIZATION_FLOOR) : 0.0}]
if {[info exists ::env(PCC_DEF)]} {
    foreach lef $::env(PCC_LEFS) { read_lef $lef }
    read_def $::env(PCC_DEF)
    set source $::env(PCC_DEF)
} else {
    read_db $::env(PCC_ODB)
    set source $::env(PCC_ODB)
}
puts "utilization: $source"

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
if {$core_area <= 0.0} {
    puts "utilization: FAIL  the layout has no core rows"
    exit 1
}

# Sum cells and macros. Fill is left out, since it only takes up the
# room that the rest leaves, and so are I/O cells and covers.
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
set fill 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macros
    } elseif {[$master getType] eq "CORE_SPACER"} {
        incr fill
    } elseif {[$master isCore]} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
puts [format "utilization: %d cells %.0f um2, %d macros %.0f um2, %d fill cells left out" \
    $cells $cell_area $macros $macro_area $fill]
puts [format "utilization: core %.0f um2" $core_area]

set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set line [format "utilization %.2f%% of the core, limit %.1f%%" $utilization $limit]
if {$floor > 0.0} { append line [format ", floor %.1f%%" $floor] }
if {$cells == 0 || $utilization > $limit || $utilization < $floor} {
    puts "utilization: FAIL  $line"
    exit 1
}
puts "utilization: pass  $line"
