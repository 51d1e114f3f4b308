source [file dirname [info script]]/platform.tcl

set start_odb $::env(RESULTS_DIR)/3_pdn.odb
source [file dirname [info script]]/place_setup.tcl

# first placement, for the spare grid and the chain order
set density 0.6
set place_options {}
if {[info exists ::env(PLACE_ROUTABILITY)] && $::env(PLACE_ROUTABILITY) ne ""} {
  lappend place_options -routability_driven
}
global_placement -timing_driven {*}$place_options -density $density
write_db $results/4_1_global_place.odb

source [file dirname [info script]]/spare_cells.tcl
write_db $results/4_1_spare_cells.odb

source [file dirname [info script]]/place_detail.tcl
