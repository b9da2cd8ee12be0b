# Abstract of the routed block

read_db $::env(PCC_ODB)
write_abstract_lef -bloat_occupied_layers $::env(PCC_VIEW)
puts "view: $::env(PCC_VIEW) from $::env(PCC_ODB)"
