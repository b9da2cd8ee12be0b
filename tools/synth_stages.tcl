# Synthesis with stages for eqcheck
#
# gatesyn tools/synth_stages.tcl FILE_LIST NETLIST REPORT_DIR STAGE_DIR [SDC]

lassign $argv file_list netlist report_dir stage_dir sdc
set argv [list $file_list $netlist $report_dir]
if {$sdc ne ""} { lappend argv $sdc }

# Cap the threads, at four unless HINT_THREADS says otherwise
set thread_limit 4
if {[info exists ::env(HINT_THREADS)]} { set thread_limit $::env(HINT_THREADS) }
rename set_thread_count flow_set_thread_count
proc set_thread_count {count} { flow_set_thread_count [expr {min($count, $::thread_limit)}] }

# Write the stages from the flow's own synthesize step
# The stages do not change the netlist, so this run's netlist must match the flow's byte for byte.
rename synthesize flow_synthesize
proc synthesize {args} { flow_synthesize -stages $::stage_dir {*}$args }

source [file join [file dirname [info script]] synth.tcl]
