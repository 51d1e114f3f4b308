The spare level signed off
==========================

Commit 9dd4b58 (the planner's coverage and the slew pass) was built from
the spare step to GDS in 3.8 minutes at eight threads and signed off whole
with ``--record``::

    SIGNOFF PASS avocet_pims_8000_spare: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    figures: ... cell_area_um2=6945.6 ... power_mw=140.63 period_ns=1 setup_slack_ns=0.082314 hold_slack_ns=0.009574

The spare step placed 88 modules (13 in the channels) with 1,165 cells,
109 flops, in 131.9 um2. Global routing left 5 overflows before repair
(2 on M2, 3 on M6, against none for release 2.0) and the detailed router
none. The control-margin stage swapped 51 drivers for slew and 37 cells on
the paths of six control endpoints under 100 ps, and left none under
100 ps in the flow's timer. After it, every own check passed, and every
damaged input of the own checks' faults was caught.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (run r12)
     - Run s3
   * - Setup at SS, func
     - +63.8 ps
     - +82.3 ps
   * - Hold at FF
     - +10.6 ps
     - +9.6 ps
   * - Skew over every sink at SS, ck_core / ck_host / ck_scan
     - 75.5 / 55.6 / 75.5 ps
     - 57.1 / 56.7 / 65.7 ps
   * - Hold buffers
     - 1.61%
     - 2.62%
   * - Control endpoints under 100 ps at SS
     - 5
     - 0

Hold buffers grew from 1.61% to 2.62% of the standard-cell area, most of
it on the paths between ck_core and ck_host (0.41% to 1.37%, budget 2.0%).
At FF the ck_host registers' mean arrival came 2.6 ps after ck_core's, where
release 2.0 had it 1.9 ps before, which tightens hold on the 523 crossing
endpoints from ck_core to ck_host. The closing stage leaves such a drift
alone below 20 ps, because moving a tree costs more buffers on these buses
than it saves. The total is within the 10% limit and each cause within its
budget.

Its worst paths of each front are those of run r13, which rebuilt the same
layout (``runs/r13-worst-paths.rst``), and its pictures are
``doc/floorplan_8000_spare.png``, spares in black, and
``doc/layout_8000_spare.png``.

The layout was rebuilt at each later commit up to cf1b179 to the same GDS
(sha256 2fe4e680...), including from the final stage after the closing
stages learned to read their input extraction from the results folder.
