# Timing view of the routed block

# Load one corner and one mode, with the extraction read from its SPEF
source [file join [file dirname [info script]] load_timing.tcl]

# Leave clk_core alone to time the divided domains through their gates
# Written with clk_div2 and clk_div4 defined, the arc of dsp_valid held
# only the clk_div2 register's path and not that of the clk_div4 reset
# synchronizer, so it read 0.72 ns optimistic at the slow corner. The arcs
# go to the clk_core pin in either case.
set generated [lmap clock [all_clocks] { expr {[get_property $clock is_generated] ? [get_full_name $clock] : [continue]} }]
if {[llength $generated]} {
    delete_generated_clock [get_clocks $generated]
    set_propagated_clock [all_clocks]
    puts "view: $generated left out, their registers timed from clk_core"
}

# Write the view
# The view is written in a session of its own for each corner. With both
# corners loaded, the fast view took the slow corner's clock-to-output.
write_timing_model -library_name pcc_$::env(PCC_CORNER) -cell_name pcc $::env(PCC_VIEW)
puts "view: $::env(PCC_VIEW) at corner $::env(PCC_CORNER)"
