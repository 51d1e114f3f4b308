Release 3.0's first layout
==========================

Commit 264217d adds level ``avocet_pims_8000_compact``: release 2.2's
synthesized netlist in a 202.23 x 126.36 um core with its own floorplan,
upper mesh and spare grid. It was built from the floorplan to GDS (``make
LEVEL=compact eco``, eight threads, 3 min 27 s) and signed off whole with the
configuration of that commit. The plan's section on the derivative was
written after this layout had been placed, and its budgets come from release
2.1's layout, not from this run.

The floorplan came to 65.26% (5,447 um2 of cells, 88 um2 of taps, 11,142 um2
of macros) and a die of 26,268 um2. The spare step placed 65 modules, 860
cells and 97.2 um2. Placement with ideal clocks was +84.4 ps at SS and
69.5% placed. Global routing left 84 tracks over on 73 gcell edges, all with
free tracks, the tightest at the top of the westmost ingress channel (109%);
detailed routing ended with 0 violations.

Sign-off failed on its crossings and on its record only::

    FAIL  crossings    4 of 6 items passed
            fail unlisted/func: 20 crossings with no [[crossing]] entry: u_ring_node.reg_addr[7] (ck_ring) to u_regs.hold_n[1] (ck_core), ...
            fail synchroniser/u_ring_node.reg_req: u_ring_node.reg_req reaches scan_out[11], which is no flip-flop
    ERROR record       0 of 1 items passed
    figures: ... setup_slack_ns=0.060991 hold_slack_ns=0.009213 ... ir_drop_pct=1.557 ... power_mw=140.93
    SIGNOFF FAIL avocet_pims_8000_compact (not signed off): 27 passed; failed: crossings, record

Setup at SS was +61.0 ps, hold +28.0, +17.4 and +9.2 ps at SS, TT and FF,
and the static drop 1.56%, against 2.7% predicted for a centred mesh. The
hold bits, which release 2.2 made of spare flops, are ordinary registers
here and need their own qualified crossing. The ck_ring chain ended on the
ring's request flop, whose output also feeds the request synchronizer, so
``scan_out[11]`` became a second load of a synchronized crossing.

.. list-table:: Regions at placement, against the plan
   :header-rows: 1

   * - Region
     - Planned final density
     - Placed (um2)
     - Placed density
   * - ingress row
     - 48%
     - 27
     - 4.2%
   * - west strip
     - 34%
     - 973
     - 59.4%
   * - write band
     - 55%
     - 649
     - 59.9%
   * - vector block
     - 35%
     - 395
     - 40.5%
   * - east
     - 60%
     - 4,384
     - 52.2%

The ingress row held almost nothing: its channels carried the releases'
soft blockage, so the capture register was placed in the west strip and east
of the ingress row, away from its pins, and the schedulers and broadcast
stage spread into the west strip. The hold-buffer split of this layout was
not recorded, and its build folder was overwritten by run d2.

Fixes: the chain-end rule (run d2), the hold bits' crossing entry, and the
ingress channels without blockage (run d3).
