source [file dirname [info script]]/platform.tcl

set start_odb $::env(RESULTS_DIR)/3_pdn.odb
source [file dirname [info script]]/place_setup.tcl

# first placement, for the spare grid and the chain order
set density 0.6
global_placement -timing_driven -density $density
write_db $results/4_1_global_place.odb

source [file dirname [info script]]/spare_cells.tcl
write_db $results/4_1_spare_cells.odb

source [file dirname [info script]]/place_detail.tcl
