Release 2.2 with the spare buffers
==================================

Commit b141130 drives the load enable and both read-back wires through spare
buffers. The ECO stage took 22 spare cells and routed 37 nets, and the
flow's figures equal release 2.1's: setup at SS +80.2 ps, hold at FF
+9.6 ps, no slew, capacitance or fanout violation. The GDS did not change
when the stage ran again with only its reports changed (sha256 prefix
1eda5aed).

Sign-off, first with ``--only equiv,frozen,goals`` and then whole (with the
testbench of commit f65cf19, before the hold bits' runs), found:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - equiv
     - PASS, 6 of 6
     - ``u_regs.hold_n`` paired with the spare flops
   * - frozen
     - FAIL, layers M2 to M7 and V1 to V6, then M1
     - ``layers`` lists the layers that must stay, not those that may
       change; each new via to a cell pin then showed as an M1 change
       (``_09712_ (VIA12 new at 104.949 17.631)``)
   * - crossings
     - FAIL, 19 unlisted
     - the ring's address and write flag reach the spare flops through the
       load enable, and the ck_ring chain's end at ``scan_out`` was listed
       only in release 2.1's configuration
   * - record
     - no row
     - a new level
   * - every other check
     - PASS
     - setup +82.3 ps, hold +9.57 ps, as release 2.1

Fixes, in run e3: ``layers`` holds M8, M9, Pad and V7 to V9, with M1 left
out because of the via enclosures (the cells' own M1 stands under
base_layers); the crossing of the hold bits names the address, flag and data;
the chain-end entry is repeated for the level.
