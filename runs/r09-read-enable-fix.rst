Sign-off after the read-enable fix
==================================

The read-enable delay now holds through a core reset (post-freeze finding
F1), and the flow was taken from synthesis to GDS on the frozen outline at
eight threads, then through a whole sign-off run in a separate work tree at
commit 3e14427. Synthesis grew by 21 um2 of cells (5,329 against 5,308), so
the floorplan starts at 56.1% in the same die.

Crossings failed and every other check passed::

    FAIL  crossings    5 of 7 items passed
            fail unlisted/func: 1 crossings with no [[crossing]] entry: u_ring_node.in_data[7] (ck_ring) to scan_out[7] (ck_core)
            fail other/u_ring_node.in_valid: u_ring_node.in_valid, scan_out: matches no crossing that an earlier entry has not taken

The ck_ring scan chain is stitched by location, and the new netlist ends it
on ``u_ring_node.in_data[7]`` in place of ``u_ring_node.in_valid``. The
entry for that chain end now names the new flop (commit 64166a8), and the
crossings check alone then passed (7 of 7). The own checks passed on this
layout. Placement also stopped once on the new netlist, because scan
stitching read an instance list that still held a removed repair buffer; the
clock gates are now listed before any driver is removed (commit 9c4792a).

.. list-table::
   :header-rows: 1

   * - Figure
     - r08
     - r09
   * - setup slack at SS, func / shift
     - +56.2 / +1,032.4 ps
     - +73.2 / +1,046.1 ps
   * - hold slack at FF / TT / SS
     - +9.6 / +15.7 / +26.4 ps
     - +8.5 / +15.0 / +23.7 ps
   * - placed cells
     - 42,334
     - 41,863
   * - cell area
     - 6,669 um2
     - 6,634 um2
   * - hold buffers, share of cell area
     - 3.27%
     - 2.37% (macros 0.60, crossings 0.51, scan 1.14, other 0.11)
   * - static IR drop, worst rail
     - 1.41%
     - 1.38%
   * - insertion from the port, SS, func / shift
     - 286 / 300 ps
     - 274 / 304 ps
   * - skew ck_core with macro pins, SS
     - 74.2 ps
     - 75.1 ps
   * - act_window_pct
     - 101.77 (from the first ACTab)
     - 101.53 (whole windows from the first fill), gross share 93.66
