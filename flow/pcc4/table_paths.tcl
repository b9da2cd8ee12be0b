# Table read paths at placement

define_corners slow
foreach lib $::env(PCC_LIBS) { read_liberty $lib }
read_db $::env(PCC_ODB)
read_sdc $::env(PCC_SDC)
source [file join [file dirname [info script]] .. parasitics.tcl]
estimate_parasitics -placement

# Report the worst read path of each table and its capture distance
foreach kind {early prompt late} {
    set pins [get_pins "g_engine\[0\].u_engine/u_table_$kind/u_macro/A_DOUT\[*\]"]
    if {![llength $pins]} { error "tables: no read data pins on table $kind" }
    set path [find_timing_paths -through $pins -path_delay max]
    set slack [get_property $path slack]
    puts [format "tables: %-6s worst read path slack %7.3f ns, ends at %s" $kind $slack [get_full_name [get_property $path endpoint]]]
    set paths [find_timing_paths -through $pins -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.5]
    puts [format "tables: %-6s %d read endpoints within 0.5 ns of failing" $kind [llength $paths]]
}
foreach kind {early prompt late} {
    report_checks -through [get_pins "g_engine\[0\].u_engine/u_table_$kind/u_macro/A_DOUT\[*\]"] -path_delay max -fields {fanout cap slew} -digits 3
}
