Capture register in the ingress channels
========================================

With the ingress row flush with the north edge, the releases' 4 um strip
above it is gone, and the plan puts the capture register into the four
ingress channels. Commit 7d15623 takes the soft blockage off those channels
(the micro-op and partial-sum channels keep theirs) and lists the hold bits'
qualified crossing. The level was built again from the floorplan.

.. list-table:: Flow figures, run d2 against run d3
   :header-rows: 1

   * - Figure
     - d2
     - d3
   * - setup at SS (flow)
     - +58.3 ps
     - +48.7 ps
   * - hold at FF (flow)
     - +10.1 ps
     - +9.4 ps
   * - ck_host skew at FF
     - 19.6 ps
     - 8.2 ps
   * - hold buffers, all
     - 3.35%
     - 3.16%
   * - at crossings
     - 1.43%
     - 1.10%
   * - at macros
     - 0.64%
     - 0.56%
   * - for scan
     - 1.13%
     - 1.34%

.. list-table:: Regions of run d3 (cells, spares apart)
   :header-rows: 1

   * - Region
     - Free (um2)
     - Planned final
     - Placed
     - Final
   * - ingress row
     - 650
     - 314 (48%)
     - 357 (55.0%)
     - 426 (65.6%)
   * - west strip
     - 1,639
     - 550 (34%)
     - 878 (53.5%)
     - 914 (55.8%)
   * - write band
     - 1,084
     - 594 (55%)
     - 629 (58.0%)
     - 640 (59.0%)
   * - vector block
     - 974
     - 343 (35%)
     - 372 (38.2%)
     - 380 (39.0%)
   * - east
     - 8,400
     - 5,012 (60%)
     - 4,192 (49.9%)
     - 4,501 (53.6%)

The capture register now sits under its pins, and ck_host's skew and the
crossings' hold buffers fell below release 2.1's. The ingress row ended at
65.6%, over the plan's 65%, with part of the decoder (51 um2) and buffers
drawn in; the west strip took about 330 um2 more than planned, mostly
schedulers and broadcast cells, which the east region gave up.

Sign-off of this layout passed every check that it reached except the
crossings, where the ck_ring chain now ended on ``u_ring_node.reg_wdata[23]``
and so drove ``scan_out[9]``, a ck_core output, in functional mode; the
releases list their own chain end in the same way. The run was stopped at 811
s, after the macros check, because run d5's flow rewrote the layout files
that it was reading; its later checks and its verdict do not count.
