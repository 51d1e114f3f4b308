First GDS of the DDR5-8000 grade
================================

With the hold-buffer report mended, the netlist of run g04 (commit 848909f)
was taken through clock trees, routing, finishing, the ECO stage and the GDS
merge (``make LEVEL=8000 gds``, eight threads, 3.2 minutes). Sign-off's
slack and electrical items then ran on the final DEF
(``signoff run signoff/avocet_pims_8000.toml --only slack,electrical``)::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    figures: period_ns=1 setup_slack_ns=0.097723 hold_slack_ns=0.01041

Global routing left no overflow beyond five gcell edges over the adjusted
capacity, all with free tracks, and the detailed router ended with no
violation. Setup read +25.6 ps on the global routes before repair and
+90.9 ps after routing, on the flow's estimates. Hold buffers grew from 1,838
after the trees to 2,902 at the end (3.47% of cell area), mostly on scan
paths (1.45%) and other paths (1.14%).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, SS
     - Hold, FF
   * - clock trees
     - +32.3 ps
     - +10.0 ps
   * - global route, before repair
     - +25.6 ps
     - +3.5 ps
   * - routed
     - +90.9 ps
     - +10.8 ps
   * - final, extracted
     - +92.0 ps
     - +10.5 ps
   * - sign-off, extracted
     - +97.7 ps
     - +10.4 ps

Not run here: the rest of sign-off (clocks, skew and insertion over every
sink, IR drop, DRC, LVS, equivalence, crossings, bench), the project's own
checks and the hand-off views.
