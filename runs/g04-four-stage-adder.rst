Placement and clock trees with the four-stage adder
===================================================

The grade's RTL at commit 848909f splits the adder's normalization from its
rounding. It was synthesized, placed and given its clock trees
(``make LEVEL=8000 cts``), and routing was started.

The adder's last stage left the front. Its worst path at placement now has
+95.1 ps (24 cells), against +50.7 ps in run g03. The 13 endpoints under
100 ps at placement are three fronts of logic depth, none of them wire::

    u_seq0.tiles_m1[2] -> u_seq0.tile_row[16]                                   45.09
    u_collector.g_bank[1].u_psum.g_macro[3].u_mem -> g_lane[7].u_add.s1_shift[7]  46.92
    u_sched1.u_window.count[2][3] -> u_sched1.u_window.open_window              52.84

The sequencer's tile row is the compare of the tile count, a 17-bit
three-input add (``tile_row + tiles_m1 + 2``) and the select against
``tile_row + 1``, 22 cells with 2 ps of wire. The first adder stage starts
at the partial-sum macros' read data (17 cells, 7 ps of wire). The window-open
flag takes 12 cells with 1.4 ps of wire.

The trees met their targets: ck_core insertion 273 to 289 ps at SS with
16 ps of skew among registers, the macros 44 ps ahead, and shift-mode
insertion up to 316 ps. After timing repair setup was +32.3 ps at SS (the
adder's align and add stage, ``s1_shift`` to ``s2_sum``) and hold +10.0 ps
at FF, with 2.16% of hold buffers.

Routing finished with no violation, but the stage stopped in its figures::

    Error: route.tcl, 65 invalid command name "NULL"

A hold buffer that route-stage repair put on the path to ``scan_out[8]`` in
shift mode has a port as its worst endpoint, and the hold-buffer report asked
for the macro of the port's instance, which does not exist. Such a buffer now
counts as ``other``, and run g05 repeated the stages from the trees on.

.. list-table::
   :header-rows: 1

   * - Figure
     - g03 (three stages)
     - g04 (four stages)
   * - ck_core worst setup slack at placement, SS, ideal clocks
     - +50.7 ps
     - +45.1 ps
   * - worst adder path at placement
     - +50.7 ps
     - +95.1 ps
   * - endpoints under 100 ps at placement
     - 144
     - 13
   * - placed cells, cell area
     - 38,370, 6,379 um2
     - 39,023, 6,520 um2
   * - setup / hold after the trees
     - not run
     - +32.3 ps SS / +10.0 ps FF
