source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/session.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports
set threads $::env(THREADS)
set_thread_count $threads

read_libraries_by_scene
read_db $results/4_cts.odb
set ::clock_tree_built 1
read_constraints
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# global route
# M2 and M3 carry the pin access of dense rows, so they keep more room
# in reserve than the upper layers.
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20
global_route -congestion_iterations 100 -congestion_report_file $reports/route_congestion.rpt -verbose
write_db $results/5_1_global_route.odb

estimate_parasitics -global_routing
set fd [open $reports/global_route_summary.txt w]
report_slacks $fd
close $fd

# repair on global routes
# Setup at SS and hold at FF, on the wires that the router chose; cells
# that move are rerouted at the end of the session.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5.0
repair_timing -hold -hold_margin 8.0
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt
check_placement -verbose
write_db $results/5_2_global_route_repair.odb

# detailed route
# A second pass over the routed die clears most knots that the first leaves
# at the macros' pin edges.
set columns [close_pin_columns]
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
set violations [router_violations $reports/route_drc.rpt]
for {set pass 2} {$pass <= 3 && $violations > 0} {incr pass} {
  puts "route: $violations violations, pass $pass"
  detailed_route -output_drc $reports/route_drc.rpt -verbose 1
  set violations [router_violations $reports/route_drc.rpt]
}
open_pin_columns $columns
write_db $results/5_route.odb

# figures
estimate_parasitics -global_routing
set fd [open $reports/route_summary.txt w]
puts $fd "router_violations $violations"
report_slacks $fd
report_clock_trees $fd
report_hold_buffers $fd [hold_buffer_names] [report_area $fd]
close $fd
puts [exec cat $reports/route_summary.txt]
