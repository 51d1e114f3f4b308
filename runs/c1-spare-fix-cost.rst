What a spare-cell fix costs at 1,000 ps
=======================================

Run c1 measured, on release 2.0's routed layout (run r12's ``7_eco.odb``
and its final extraction), what one added gate costs a control path at SS
in func mode, and worked the plan's four fixes through. The script is
``runs/spare_cost.tcl``, run in a layout-tool session as a flow stage is
(the make include's layout command, four threads), with ``EXPERIMENT=detour``
or ``EXPERIMENT=fix`` and ``SOURCE_ODB``, ``SOURCE_SPEF`` and ``WORK_DIR`` in
the environment. It wrote ``runs/spare_cost_detours.tsv`` and
``runs/spare_cost_fixes.tsv``. Every change was made in the session only.

For each probe the new cell was legalized to the free site nearest its
target, the touched nets were routed again (0 router violations every
time) and extracted with the flow's rules, and the endpoint's slack change
was read. The cuts were at four control endpoints: a scheduler's window
flag (197.4 ps in sign-off), the register block's done counter (191.0 ps),
the collector's job counts (165.2 ps) and a sequencer's tile row (86.5 ps).

.. list-table:: Added delay, extracted, mean over the four paths (ps)
   :header-rows: 1

   * - Distance (um)
     - NAND2 LVT
     - NAND2 RVT
     - INVx1 LVT
   * - 0
     - 20
     - 24
     - 14
   * - 10
     - 46
     - 55
     - 37
   * - 20
     - 73 (62 to 88)
     - 87 (75 to 105)
     - 56 (47 to 66)
   * - 30
     - 97
     - 113
     - 76

A least-squares fit gives 19.6 ps plus 2.60 ps per um of distance for the
LVT NAND2 and 23.8 plus 3.06 for the RVT one. The flow's placement estimate
reads 35 to 40% more per um than extraction, about 16 ps too much at 20 um.
Rerouting a long net alone moved its slack by up to 7 ps, about the
accuracy of any one extracted figure here. The gate used here is the
NAND2xp5, weaker than the spares' NAND2x1, so the figures are on the safe
side for the spares.

The four fixes and their figures are in the plan (section Spare cells
(release 2.1), Four fixes worked through). Their logic was not built in
full (the new bit's write decode, the drain's host-phase enable) and none
was simulated.
