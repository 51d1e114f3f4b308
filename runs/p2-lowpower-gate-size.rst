Release 3.1, gates sized as the node buffer
===========================================

Run p1's gates were slower than the node buffers they replaced. At SS and
5.76 fF the kit's ICGx8DC SLVT takes 14.9 ps from clock to output, the
BUFx12f node buffer 15.3 ps and ICGx5 22.4 ps, so commit c6f1285 sizes the
gates ICGx8DC. The layout was built again from the tree step on run p1's
placement::

    cts: ck_core registers wait 2 delay buffers for the macros
    cts: ck_core tree 190.0 ps from its mux after 0 delay buffers
    cts: ck_core registers at 249.6 ps from the port after 0 delay buffers

.. list-table:: Runs p1 and p2, the flow's figures on the final layout
   :header-rows: 1

   * - Figure
     - p1 (ICGx5)
     - p2 (ICGx8DC)
   * - register trees' wait for the macros
     - 3 delay buffers
     - 2
   * - ck_core registers at SS, func
     - 237.1 to 254.8 ps
     - 230.7 to 248.0 ps
   * - ck_scan registers at SS, shift
     - 271.2 to 289.1 ps
     - 258.5 to 275.8 ps
   * - macro pins ahead of the register mean
     - 39.3 ps
     - 42.2 ps
   * - setup at SS, func
     - +98.4 ps
     - +36.2 ps
   * - hold at FF, func and shift
     - +11.1 ps
     - +11.2 ps
   * - global route over capacity
     - 73 tracks, 69 edges
     - 64 tracks, 62 edges

The gates now cost the branch nothing, and the registers arrive 13 ps
earlier in both modes. These are the flow's figures over the registers; the
own targets check, which reads every sink at its late arrival, gave 303.6
ps in shift mode for run p1 and 304.7 ps for run p4, over the plan's 290 ps
budget and within the 350 ps limit. Setup fell by 62 ps with no change of placement or of any
path's logic: the worst path is again an FP32 adder stage of the collector,
whose cells the routing stage's repair sizes from whatever slack it starts
with, as the record of release 3.0's worst paths found for runs d5 and d6.
The closing stage repairs setup to no margin, so nothing brings the figure
back. Run p3 gives it a margin.
