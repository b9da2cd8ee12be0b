# Scan flop swap

# This runs before the power grid, because the kit's own scan replacement
# crashes once the grid is built. Supplies are joined by the grid script.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_twin {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "scan: no scan_en net" }

# Swap each flop for its scan twin, keeping name, nets and place
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twin $master_name]} continue
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} { lappend nets [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master_name]] $name]
    foreach {pin net} $nets {
        set sig [$net getSigType]
        if {$sig eq "POWER" || $sig eq "GROUND"} continue
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops swapped for scan flops"

# Open inferred clock gates in shift. Their test enable comes tied low from
# synthesis, and a closed gate would stop its registers shifting.
set opened 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set pin [$inst findITerm SCE]
    set net [$pin getNet]
    if {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_tielo* [[[$driver getInst] getMaster] getName]]} continue
        $pin disconnect
    }
    $pin connect $scan_enable
    incr opened
}
puts "scan: $opened inferred clock gates opened by scan_en"

# Read the constraints again. The timer drops exceptions whose instances
# were replaced, and the next stages take the constraints from this one.
read_sdc $::env(PCC_SDC)
