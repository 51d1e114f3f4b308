# spare-cell regions of release 4.0: release 3.0's outline with one vector channel

source [file dirname [info script]]/spare_grid_compact.tcl

# Eight modules down the middle of the 16.4 um channel keep every row of it
# within 14 um of one, where three left 22 (six left 15.2).
set channels {{vector u_bcast.u_vec_ram.g_macro\[0\].u_mem u_bcast.u_vec_ram.g_macro\[1\].u_mem
  {0.0625 0.1875 0.3125 0.4375 0.5625 0.6875 0.8125 0.9375} 2 14}}
foreach channel $spare_channels {
  if {[lindex $channel 0] ne "vector"} {
    lappend channels $channel
  }
}
set spare_channels $channels
