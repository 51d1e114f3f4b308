# spare-cell regions of release 3.0's outline

# Regions follow the floorplan: the west strip, the write band, the rows
# above the vector block and the partial sums, the control area between the
# vectors and the partial sums, and the collector's rows under them down to
# the south edge, where the read data's registers share its slack.
set spare_regions {
  {west      1.08   1.08  15.08 127.44 20 {ck_core ck_ring}}
  {south    15.08   1.08 153.87  15.12 20 {ck_core}}
  {north    15.08  96.24 203.31 127.44 14 {ck_core ck_host}}
  {control  97.96  15.12 153.87  96.24 12 {ck_core}}
  {collector 153.87 1.08 203.31 28.08 10 {ck_core}}
}

# Three modules in each vector channel bring its reach from 28 to 14 um.
set spare_channels {
  {vector  u_bcast.u_vec_ram.g_macro\[0\].u_mem u_bcast.u_vec_ram.g_macro\[2\].u_mem {0.1667 0.5 0.8333} 2 18}
  {vector  u_bcast.u_vec_ram.g_macro\[1\].u_mem u_bcast.u_vec_ram.g_macro\[3\].u_mem {0.1667 0.5 0.8333} 2 18}
  {uop     u_seq0.u_uop_ram.u_mem u_seq1.u_uop_ram.u_mem {0.5} 2 16}
  {psum    u_collector.g_bank\[0\].u_psum.g_macro\[0\].u_mem u_collector.g_bank\[1\].u_psum.g_macro\[0\].u_mem {0.5} 2 23}
  {psum    u_collector.g_bank\[0\].u_psum.g_macro\[1\].u_mem u_collector.g_bank\[1\].u_psum.g_macro\[1\].u_mem {0.5} 2 23}
  {psum    u_collector.g_bank\[0\].u_psum.g_macro\[2\].u_mem u_collector.g_bank\[1\].u_psum.g_macro\[2\].u_mem {0.5} 2 23}
  {psum    u_collector.g_bank\[0\].u_psum.g_macro\[3\].u_mem u_collector.g_bank\[1\].u_psum.g_macro\[3\].u_mem {0.5} 2 23}
  {ingress u_ingress.u_fifo.g_macro\[0\].u_mem u_ingress.u_fifo.g_macro\[1\].u_mem {0.5} 3 20}
  {ingress u_ingress.u_fifo.g_macro\[2\].u_mem u_ingress.u_fifo.g_macro\[3\].u_mem {0.5} 3 20}
  {ingress u_ingress.u_fifo.g_macro\[4\].u_mem u_ingress.u_fifo.g_macro\[5\].u_mem {0.5} 3 20}
  {ingress u_ingress.u_fifo.g_macro\[6\].u_mem u_ingress.u_fifo.g_macro\[7\].u_mem {0.5} 3 20}
}

# Rows at a region's edge can lie three rows past the last sampled one, which
# the margin of four-row sampling does not cover; every second row does.
set spare_sample_rows 2
