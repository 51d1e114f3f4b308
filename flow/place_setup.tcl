set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports
set_thread_count $::env(THREADS)

read_libraries ss
read_db $start_odb
foreach file $::env(SDC) {
  read_sdc $file
}
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

