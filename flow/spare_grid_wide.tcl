# spare-cell regions of release 4.0: release 3.0's outline with one vector channel

source [file dirname [info script]]/spare_grid_compact.tcl

# Six modules down the middle of the 16.4 um channel keep every row of it
# within about 13 um of one, where three left 22.
set channels {{vector u_bcast.u_vec_ram.g_macro\[0\].u_mem u_bcast.u_vec_ram.g_macro\[1\].u_mem
  {0.0833 0.25 0.4167 0.5833 0.75 0.9167} 2 14}}
foreach channel $spare_channels {
  if {[lindex $channel 0] ne "vector"} {
    lappend channels $channel
  }
}
set spare_channels $channels
