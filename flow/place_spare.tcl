source [file dirname [info script]]/platform.tcl

# The grade's first global placement, with the spare modules added before
# the chains are stitched and the logic is placed again around them.
set start_odb $::env(GLOBAL_PLACE_ODB)
source [file dirname [info script]]/place_setup.tcl
set density 0.6

source [file dirname [info script]]/spare_cells.tcl
write_db $results/4_1_spare_cells.odb

source [file dirname [info script]]/place_detail.tcl
