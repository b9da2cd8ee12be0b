# Timing view of the routed block

# Load one corner and one mode, with the extraction read from its SPEF
source [file join [file dirname [info script]] load_timing.tcl]

# Write the view
# The view is written in a session of its own for each corner. With both
# corners loaded, the fast view took the slow corner's clock-to-output.
write_timing_model -library_name pcc_$::env(PCC_CORNER) -cell_name pcc $::env(PCC_VIEW)
puts "view: $::env(PCC_VIEW) at corner $::env(PCC_CORNER)"
