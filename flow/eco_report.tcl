source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/session.tcl

set reports $::env(REPORTS_DIR)
set_thread_count $::env(THREADS)

read_libraries_by_scene
read_db $::env(FINAL_DIR)/avocet_pims.odb
set ::clock_tree_built 1
read_constraints [at_every_corner $::env(ECO_SPEF)]
set_wire_values

set fd [open $reports/eco_summary.txt w]
report_slacks $fd
report_clock_trees $fd
set cell_area [report_area $fd]
report_hold_buffers $fd [hold_buffer_names] $cell_area
close $fd
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.txt
report_checks -path_delay max -scene func_ss -group_path_count 5 -fields {slew cap fanout} > $reports/eco_setup.txt
report_checks -path_delay min -scene func_ff -group_path_count 5 > $reports/eco_hold.txt
puts [exec cat $reports/eco_summary.txt]
