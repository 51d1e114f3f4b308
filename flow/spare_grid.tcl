# spare-cell modules of release 2.1

# Each region is {name x0 y0 x1 y1 reach flops}, in um of the die. Every
# point of a region's rows must lie within the reach of a module, by
# Manhattan distance. The flops name the clocks of its modules' spare flops.
set spare_regions {
  {west      1.08   1.08  15.08 136.62 20 {ck_core ck_ring}}
  {south    15.08   1.08 217.84  17.28 20 {ck_core}}
  {north    15.08 101.28 217.84 136.62 14 {ck_core ck_host}}
  {control  97.96  17.28 168.40 101.28 12 {ck_core}}
  {collector 168.40 17.28 217.84 34.56 10 {ck_core}}
}

# Macro channels take modules at fixed fractions of their height, on sites
# held by a placement blockage. Each is {region macro macro fractions rows
# reach}, the reach holding for the channel's rows:
# the ingress channels have a tap at the middle of each row, so their
# modules take three rows beside it.
set spare_channels {
  {vector  u_bcast.u_vec_ram.g_macro\[0\].u_mem u_bcast.u_vec_ram.g_macro\[2\].u_mem {0.25 0.75} 2 28}
  {vector  u_bcast.u_vec_ram.g_macro\[1\].u_mem u_bcast.u_vec_ram.g_macro\[3\].u_mem {0.25 0.75} 2 28}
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

# A channel's reach holds up to the next macro row, this far past its ends,
# and its modules keep the global placement this far off.
set spare_channel_margin 1.0
set spare_channel_mouth 2.4

# The planner samples every fourth row, and a point of the rows between
# samples lies within a margin of the nearest.
set spare_sample_rows 4

# the clocks of the channel modules' flops
set spare_channel_flops {vector {ck_core} uop {ck_core} psum {ck_core} ingress {ck_core ck_host}}

# Cells of a module, dealt to its rows by width. The gates are LVT, because
# a metal-only change cannot swap a threshold afterwards; the flops are the
# RVT flop of the design's registers. A region with a second clock adds a
# flop of it.
set spare_cells {
  {dff_ck_core DFFHQNx1_ASAP7_75t_R}
  {xor2 XOR2x2_ASAP7_75t_L}
  {aoi22 AOI22x1_ASAP7_75t_L}
  {aoi21 AOI21x1_ASAP7_75t_L}
  {oai21 OAI21x1_ASAP7_75t_L}
  {buf BUFx4f_ASAP7_75t_L}
  {nand2_0 NAND2x1_ASAP7_75t_L}
  {nand2_1 NAND2x1_ASAP7_75t_L}
  {nor2_0 NOR2x1_ASAP7_75t_L}
  {nor2_1 NOR2x1_ASAP7_75t_L}
  {inv_0 INVx1_ASAP7_75t_L}
  {inv_1 INVx1_ASAP7_75t_L}
  {tie_low TIELOx1_ASAP7_75t_L}
}
set spare_flop_master DFFHQNx1_ASAP7_75t_R

# Control registers, by name: the schedulers, sequencers, decoder with its
# job queue, the register block, and the collector's control, which is all
# of it but the lanes' adders, the return buffers and the addend store.
set control_units {
  {^u_sched[0-9]\.}
  {^u_seq[0-9]\.}
  {^u_decoder\.}
  {^u_regs\.}
  {^u_abort\.}
  {^u_host_phase\.}
  {^u_collector\.(?!g_lane\[[0-9]+\]\.u_add\.|u_return[0-9]\.|addend)}
}

# a level with a floorplan of its own brings its own regions and channels
if {[info exists ::env(SPARE_GRID)] && $::env(SPARE_GRID) ne ""} {
  source $::env(SPARE_GRID)
}
