source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/session.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set final [expr {[info exists ::env(FINAL_DIR)] ? $::env(FINAL_DIR) : "[file dirname $results]/final"}]
set routed [expr {[info exists ::env(ROUTED_ODB)] ? $::env(ROUTED_ODB) : "$results/5_route.odb"}]
file mkdir $reports $final
set_thread_count $::env(THREADS)

# hold is also reported at TT
set corners {ss tt ff}
read_libraries_by_scene
read_db $routed
set ::clock_tree_built 1
read_constraints
set_wire_values
set block [ord::get_db_block]

set stage final
set stage_odb 6_final.odb
source [file dirname [info script]]/final.tcl
