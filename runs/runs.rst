Runs
====

Each row is a run that reached the stated stage. WNS and TNS are setup at
SS, hold is the worst hold slack over SS, TT and FF, area is standard-cell
area. Records of the runs that decided something stand beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Result
   * - r01 trial synthesis
     - b002b3d
     - synthesis, LANES 8 and 4
     - -12.8 / -100.8
     - -12.9 / -264.8
     - not timed
     - n/a
     - n/a
     - 5,317 / 4,781
     - LANES 8 kept
   * - r02 first placement
     - be4ac1c
     - placement
     - +63.9 (ideal clocks)
     - 0
     - not timed
     - n/a
     - n/a
     - 6,337
     - within the 5% bound
   * - r03 first bench
     - 7994cf4
     - RTL simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 12 of 17 items, host_ready fixed
   * - r04 first sign-off
     - 8b645c7
     - GDS, whole sign-off
     - +105
     - 0
     - +10.2 (FF)
     - 0
     - 0
     - 6,615
     - FAIL, 9 checks on one naming fault
   * - r05 second sign-off
     - 49f3c0c
     - GDS, whole sign-off
     - +82.3
     - 0
     - +9.8 (FF)
     - 0
     - 0
     - 6,615
     - FAIL, IR 6.9%, crossings, constants
   * - r06 third sign-off
     - 35f95ec
     - GDS, whole sign-off
     - +81.9
     - 0
     - +9.9 (FF)
     - 0
     - 0
     - 6,621
     - SIGNOFF PASS
   * - r07 clean checkout
     - d12e1c1
     - GDS, whole sign-off
     - +81.9
     - 0
     - +9.9 (FF)
     - 0
     - 0
     - 6,621
     - SIGNOFF PASS, record 17 of 17
   * - r08 reset rules
     - 4e4f7fb
     - GDS, whole sign-off
     - +56.2
     - 0
     - +9.6 (FF)
     - 0
     - 0
     - 6,669
     - SIGNOFF PASS; own TT hold check mended
   * - r09 read-enable fix
     - 3e14427
     - GDS, whole sign-off
     - +73.2
     - 0
     - +8.5 (FF)
     - 0
     - 0
     - 6,634
     - FAIL, crossings (ring chain end renamed)
   * - r10 release 1.0
     - e7db442
     - clean checkout, whole sign-off and ``--release``
     - +73.2
     - 0
     - +8.5 (FF)
     - 0
     - 0
     - 6,634
     - SIGNOFF PASS, and PASS with ``--release``, record 18 of 18
   * - r11 release 1.1
     - b2ca54b
     - clean checkout, both levels' whole sign-off, ECO stage, ``--release``
       on the ECO level
     - +73.2
     - 0
     - +8.5 (FF)
     - 0
     - 0
     - 6,633
     - SIGNOFF PASS on both levels, and PASS with ``--release``, record 18
       of 18 (``runs/r11-release-1.1.rst``)
   * - g01 grade throughput
     - cd4ad96, 7ef29b1
     - RTL simulation at 1,000 ps
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 94.36 with the fixed slots, 95.80 with the new rule
   * - g02 grade bench, reset values only
     - cd4ad96
     - lock, design, bench, coverage, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 5 checks pass, figure 94.36 under the goal
   * - g03 grade, first placement
     - cd4ad96
     - placement at 1,000 ps
     - +50.7 (ideal clocks)
     - 0
     - not timed
     - n/a
     - n/a
     - 6,379
     - within 5%, adder's last stage the front
   * - g04 grade, four-stage adder
     - 848909f
     - routing, stopped in its hold-buffer report
     - +45.1 placed, +32.3 after the trees
     - 0
     - +10.0 (FF, trees)
     - 0
     - 0
     - 6,766 (trees)
     - adder front gone; report mended
   * - g05 grade, first GDS
     - 848909f
     - GDS, sign-off slack and electrical
     - +97.7
     - 0
     - +10.4 (FF)
     - 0
     - 0
     - 6,861
     - both items pass
   * - g06 grade, slot rules
     - 7ef29b1
     - GDS, sign-off slack and electrical
     - +90.4
     - 0
     - +9.8 (FF)
     - 0
     - 0
     - 6,775
     - both items pass
   * - g07 lane operand select, trial
     - 7ef29b1 and a changed collector outside the repository
     - GDS, sign-off slack and electrical
     - +87.4
     - 0
     - +9.9 (FF)
     - 0
     - 0
     - 6,774
     - pre-repair front removed, sign-off unchanged
   * - g08 grade, first whole sign-off
     - 671319c
     - GDS, hand-off, whole sign-off, own checks
     - +63.8
     - 0
     - +10.6 (FF)
     - 0
     - 0
     - 6,720
     - FAIL on the scan chain's crossing entry and the record; entry renamed
   * - r12 release 2.0
     - 79e9366 (1e6fda3 with the csv rows)
     - GDS of all three levels, whole sign-off, own checks, --release
     - +63.8
     - 0
     - +10.6 (FF)
     - 0
     - 0
     - 6,720
     - SIGNOFF PASS on all three levels, PASS with --release on the grade
   * - s1 spare cells, first layout
     - 73f3f88, a93dd18
     - GDS, whole sign-off, own targets check
     - +82.1
     - 0
     - +9.8 (FF)
     - 0
     - 0
     - 6,896
     - sign-off passed all but its csv row; own skew check FAIL, ck_scan 85.1 ps at SS
   * - s2 spare cells, second-clock flops near their registers, macro drift 5 ps
     - 9d06a12, f1dc692
     - GDS, sign-off (stopped), own targets check
     - +100.6 (flow)
     - 0
     - +10.1 (FF, flow)
     - 0
     - 0
     - not recorded
     - skew within 80 ps; sign-off electrical FAIL, 24 pins of the scan_en tree over 320 ps
   * - s3 spare cells, planner coverage and slew pass
     - 9dd4b58
     - GDS, hand-off, whole sign-off, own checks and their faults
     - +82.3
     - 0
     - +9.6 (FF)
     - 0 (5 before repair)
     - 0
     - 6,946
     - SIGNOFF PASS; own checks pass; layout rebuilt unchanged up to cf1b179
   * - r13 release 2.1
     - cf1b179
     - GDS of all four levels, whole sign-off, own checks, --release
     - +82.3
     - 0
     - +9.6 (FF)
     - 0
     - 0
     - 6,946
     - SIGNOFF PASS on all four levels, PASS with --release on the spare level
   * - e1 hold bits, first ECO layout
     - b141130 without its buffers
     - ECO edit and routing, flow timing
     - +78.3 (extraction without layer resistances)
     - 0
     - +9.3 (FF, same)
     - n/a
     - 0
     - 6,946
     - 10 slew violations (335 ps at most) on the load enable and read-back
   * - e2 hold bits with spare buffers
     - b141130
     - ECO, GDS, hand-off, whole sign-off
     - +82.3
     - 0
     - +9.6 (FF)
     - n/a
     - 0
     - 6,946
     - SIGNOFF FAIL: frozen (layer list), crossings (unlisted), record
   * - e3 hold bits sign-off
     - 6a80496
     - whole sign-off on run e2's layout
     - +82.3
     - 0
     - +9.6 (FF)
     - n/a
     - 0
     - 6,946
     - SIGNOFF PASS; own checks not run
   * - r14 release run at 44cd1a0
     - 44cd1a0
     - GDS of all five levels, whole sign-off of each
     - +82.3
     - 0
     - +9.6 (FF)
     - 0
     - 0
     - 6,946
     - SIGNOFF PASS on releases 1.0 to 2.1, bit-exact; release 2.2 FAIL
       (no synthesized netlist for size, equiv and gatesim); PASS with 31
       checks once it was built in the same folder
   * - r15 release 2.2
     - 257a2a3
     - GDS of all five levels, whole sign-off of each, own checks
     - +82.3
     - 0
     - +9.6 (FF)
     - 0
     - 0
     - 6,946
     - SIGNOFF PASS on all five levels, resumed from release 1.1 after a
       full disk; all GDS bit-exact
   * - c1 cost of a spare-cell fix
     - 3d90462, on run r12's layout
     - routed probes on release 2.0, SS
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 per probe
     - n/a
     - 19.6 ps + 2.6 ps/um (LVT NAND2); reach and LVT spares follow
   * - d1 release 3.0, first layout
     - 264217d
     - GDS, hand-off, whole sign-off
     - +61.0
     - 0
     - +9.2 (FF)
     - 84 tracks before detailed routing, 0 after
     - 0
     - 6,929
     - SIGNOFF FAIL: crossings (hold bits unlisted, ring request at
       scan_out[11]), record; IR 1.56%
   * - d2 chain ends off crossing sources
     - f30dc69
     - GDS (flow only)
     - +58.3 (flow)
     - 0
     - +10.1 (FF, flow)
     - not recorded
     - 0
     - not recorded
     - crossings' hold buffers 1.43%, ck_host skew 19.6 ps at FF; releases
       rebuilt bit-exact
   * - d3 ingress channels without blockage
     - 7d15623
     - GDS, hand-off, sign-off (stopped at 811 s)
     - +48.7 (flow)
     - 0
     - +9.4 (FF, flow)
     - not recorded
     - 0
     - 6,946 (flow)
     - crossings' hold buffers 1.10%, ck_host skew 8.2 ps; crossings FAIL on
       the ck_ring chain end; ingress row 65.6% final
   * - d4 closing hold margin 11 and 10 ps
     - 7d15623 with the margin set
     - GDS (flow only), twice
     - +48.8, +48.7 (flow)
     - 0
     - +12.9 (FF, flow)
     - not recorded
     - 0
     - not recorded
     - hold buffers 4.53% and 4.35%; dropped
   * - d5 mesh edges, collector reach
     - 832fd0c
     - GDS, hand-off, whole sign-off
     - +110.9
     - 0
     - +9.75 (FF)
     - 23 tracks before detailed routing, 0 after
     - 0
     - 6,934
     - every design check passes; faults (die fault refused) and record
       ERROR; IR 1.44%; layout frozen as release 3.0
   * - d6 spare planner on every second row
     - c489c8c
     - GDS, hand-off, whole sign-off, own checks
     - +62.6
     - 0
     - +8.5 (FF)
     - 23 tracks before detailed routing, 0 after
     - 0
     - 6,911
     - every design check and own check passes; rebuilt and its fault on
       the old checksum, record; layout frozen as release 3.0
   * - r16 release 3.0
     - a2797a8
     - GDS of all six levels, whole sign-off and own checks of each,
       --release on the compact level
     - +62.6
     - 0
     - +8.5 (FF)
     - 0
     - 0
     - 6,911
     - SIGNOFF PASS on all six levels from one uninterrupted make signoff
       (148 min), PASS with --release (31 checks); every GDS bit-exact
   * - p1 release 3.1, first layout (ICGx5 gates)
     - 0696726
     - GDS, sign-off stopped
     - +98.4 (flow)
     - 0
     - +11.1 (FF, flow)
     - 73 tracks before detailed routing, 0 after
     - 0
     - 6,950
     - bench reached inside the design (read-port bind) and a ck_ring
       chain end unlisted; shift insertion 303.6 ps over the plan's budget
   * - p2 gates sized ICGx8DC
     - c6f1285
     - GDS, sign-off stopped for p3
     - +36.2 (flow)
     - 0
     - +11.2 (FF, flow)
     - 64 tracks before detailed routing, 0 after
     - 0
     - 6,951
     - one register-tree delay buffer less; setup left by the routing
       stage's sizing
   * - p3 closing setup margin of 60 ps
     - a8df363
     - GDS, whole sign-off
     - +61.2
     - 0
     - +11.0 (FF)
     - 64 tracks before detailed routing, 0 after
     - 0
     - 6,950
     - power 51.11 mW; mutants ERROR (models unreadable as black boxes),
       slew 328 ps at four scan enable leaves
   * - p4 scan enable tree held
     - 3f69d56
     - GDS, hand-off, whole sign-off, own checks
     - +105.6
     - 0
     - +10.6 (FF)
     - 107 tracks before detailed routing, all with free tracks, 0 after
     - 0
     - 6,989
     - every design check passes, power 51.18 mW; record on the release
       run; layout frozen as release 3.1
   * - r17 release 3.1
     - 23da7b7
     - GDS of all seven levels, whole sign-off and own checks of each,
       trace comparison, --release on the lowpower level
     - +105.6
     - 0
     - +10.6 (FF)
     - 107 tracks before detailed routing, all with free tracks, 0 after
     - 0
     - 6,989
     - SIGNOFF PASS on all seven levels from one uninterrupted make signoff
       (161 min), PASS with --release (31 checks); every GDS bit-exact
   * - w0 release 4.0, first placement
     - 04c8b64
     - placement, stopped
     - n/a
     - n/a
     - not timed
     - n/a
     - n/a
     - n/a
     - spare planner: six channel modules leave rows 15.2 um from a module, over the 14 um reach
   * - w1 release 4.0, first layout
     - 04c8b64, eight channel modules
     - detailed routing
     - +75.2 (flow)
     - 0
     - +9.8 (FF, flow)
     - 10 edges, one track each, before detailed routing, 0 after
     - 0 (router)
     - 6,966
     - 5 edges at the east vector pin edge from micro-op and sequencer cells in the channel; registers 8 to 13 ps later than release 3.1
   * - w2 routability-driven placement, register arrival target
     - 71c696d
     - detailed routing
     - +66.0 (flow)
     - 0
     - +10.0 (FF, flow)
     - 5 edges
     - 0 (router)
     - 6,959
     - ck_host's tree overshot by 11 ps; ck_host spares far from a leaf
   * - w3 channel blockage, finer delay buffers
     - 71c696d with both (not committed)
     - detailed routing
     - +75.5 (flow)
     - 0
     - +9.0 (FF, flow)
     - 10 edges, none at the vector pin edge
     - 0 (router)
     - n/a
     - ingress branch 34 ps ahead; shift 348.4 ps at the spares; finer buffers dropped
   * - x4, x4b trials on a copy
     - 0244d7c variants (not committed)
     - detailed routing
     - +105.4, +11.9 (flow)
     - 0
     - +8.6, +10.7 (FF, flow)
     - 6 (east half blocked), 9 (no blockage)
     - 0 (router)
     - n/a
     - the full blockage kept; x1 (partial blockage) failed the placement check
   * - w4 blockage, release 3.1's tree step
     - 0244d7c
     - detailed routing
     - +60.9 (flow)
     - 0
     - +8.9 (FF, flow)
     - 8 edges
     - 0 (router)
     - n/a
     - shift 356.3 ps at ck_host spares 178 um from their leaf
   * - w5 spares on the nearest tree net
     - 0244d7c with the fallback (not committed)
     - GDS
     - +68.6 (flow)
     - 0
     - +11.3 (FF, flow)
     - 4 edges
     - 0 (router)
     - 7,022
     - skew 187.5 ps at spares beside the root; dropped
   * - w6, w8 spares on leaves
     - 0244d7c
     - GDS, hand-off, whole sign-off (w8)
     - +69.1
     - 0
     - +10.9 (FF)
     - 8 edges
     - 0
     - 7,000
     - sign-off FAIL: clock slew 118.7 ps at TT at ten ck_host spares, skew 84.1 ps; chain end crossing unlisted
   * - w7 spares in the trees
     - 0244d7c with the join (not committed)
     - GDS
     - +97.4 (flow)
     - 0
     - +11.1 (FF, flow)
     - 15 edges
     - 0 (router)
     - 6,980
     - trees grew 18 to 32 ps to reach the spares; dropped
   * - w9 spare branch
     - 261efaa
     - GDS, hand-off, whole sign-off, own checks
     - +73.8
     - 0
     - +11.0 (FF)
     - 15 edges, one track each, all with free tracks, 0 after
     - 0
     - 6,982
     - SIGNOFF PASS (30), own checks and their faults pass, power 50.24 mW; layout frozen as release 4.0
   * - r18 release 4.0, first release run
     - ddf8a00
     - GDS of seven levels, their sign-off and own checks, both trace comparisons, the drop-in check
     - +73.8 (4.0)
     - 0
     - +11.0 (FF, 4.0)
     - 15 edges (4.0), 0 after
     - 0
     - 6,982 (4.0)
     - stopped at release 2.2's spare list (a side file looked for too early in the streams' job slots); seven SIGNOFF PASS; not the release run
   * - r19 release 4.0
     - 6c750f2
     - GDS of all eight levels, whole sign-off and own checks of each, both trace comparisons, the drop-in check, --release on the wide level
     - +73.8
     - 0
     - +11.0 (FF)
     - 15 edges one track over the reserve, all with free tracks, 0 after
     - 0
     - 6,982
     - SIGNOFF PASS on all eight levels from one uninterrupted make signoff (133 min, two streams); every GDS bit-exact; PASS with --release (31 checks)
   * - a1 sustained workload
     - df116c3 and 4b0af8f with the target and run before they landed, and 2206a21 (release 4.1)
     - RTL simulation at 1,000 ps (releases 4.0, 3.1) and 1,111 ps (release 1.0), 16 seeds
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - act_window_pct 94.86 to 94.98 over 437 windows (94.94 pooled) and 94.72 to 95.22 over 130, goal of 95 missed with every ACTab at its first legal cycle, release 1.0 95.05
   * - f1 repair trial, command words
     - uncommitted: df116c3 with ec79e66's command words alone
     - GDS
     - +61.4
     - 0
     - +11.0 (FF)
     - not read
     - 0
     - 7,065
     - trial with the command words only; hold buffers 4.04%
   * - f2 repair trial, with the collector wait
     - ec79e66
     - GDS
     - +59.9
     - 0
     - +11.4 (FF)
     - not read
     - 0
     - 6,982
     - trial without the ring mend; hold buffers 3.09%
   * - f3 release 4.1 layout
     - ddaafc2's sources; sign-off at 3555d12 and 9a86115
     - GDS, hand-off, whole sign-off, own checks, drop-in check
     - +91.4
     - 0
     - +11.5 (FF)
     - 13 edges one track over the reserve, all with free tracks, 0 after
     - 0
     - 6,977
     - first sign-off FAIL on 15 testbench runs and a moved chain end (mended in 9a86115), then every check passed; power 50.13 mW; layout of release 4.1
   * - r20 release 4.1
     - b774950
     - GDS of all eight levels, whole sign-off and own checks of each, both trace comparisons, the drop-in check, --release on the wide level
     - +91.4
     - 0
     - +11.5 (FF)
     - 13 edges one track over the reserve, all with free tracks, 0 after
     - 0
     - 6,977
     - SIGNOFF PASS on all eight levels from one uninterrupted make signoff (150 min, two streams); every GDS bit-exact; PASS with --release (31 checks)
   * - i1 CTRL.enable back to 1
     - 687f29b, and d3dd599 with the tRCD 1 variant
     - RTL simulation at 1,000 ps, release 4.1 (seeds 1 to 8) and a copy of release 3.1's testbench that was not kept (seeds 1, 2)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - first ACTab in W + 7 for a stopped and for a waiting job; after aimed writes every ACTab in the later of its rules and W + 7, up to 7 cycles after a stopped tile's PREab; the fault with the enable one flop later caught
