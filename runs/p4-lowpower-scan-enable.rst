Release 3.1, scan enable tree held
==================================

Commit 3f69d56 holds the scan enable tree's buffers as the scan step built
them (BUFx4), so that the tree step's repair no longer shrinks them. The
layout was built again from the tree step on run p1's placement, with the
ICGx8DC gates and the 60 ps closing margin::

    cts: 456 scan enable buffers held
    eco: 7 scan links under 11 ps buffered
    margin: 2 drivers swapped for slew
    margin: 0 cells swapped to a faster flavor, 0 control endpoints still under 100 ps

Sign-off of this layout (GDS ``85302bac``, ``signoff run
signoff/avocet_pims_8000_lowpower.toml -j 8``, 19 min)::

    PASS  electrical   13 of 13 items passed
    PASS  power        5 of 5 items passed
    PASS  mutants      2 of 2 items passed
    PASS  faults       6 of 6 items passed
    ERROR record       0 of 1 items passed
    figures: ... cell_area_um2=6989.2 ... power_mw=51.184 ... setup_slack_ns=0.10557 hold_slack_ns=0.010604 ...
    SIGNOFF FAIL avocet_pims_8000_lowpower (not signed off): 29 passed; failed: record

Every check of the design passed; the record wants the level's csv row,
which the release run writes. This is the layout that release 3.1 freezes.

.. list-table:: Sign-off figures of runs p3 and p4
   :header-rows: 1

   * - Figure
     - p3
     - p4
   * - setup at SS, func
     - +61.2 ps
     - +105.6 ps
   * - hold, worst corner (FF)
     - +11.0 ps
     - +10.6 ps
   * - worst slew at SS
     - 328.1 ps (scan enable leaf input)
     - within the kit's 320 ps
   * - power at TT
     - 51.11 mW
     - 51.18 mW
   * - cell area
     - 6,950.4 um2
     - 6,989.2 um2
   * - mutants
     - ERROR (models unreadable)
     - 28 of 30, 19 of 20 control

Mutants survive as in release 3.0: the same three, rows S1 to S3 of the
design review. The power is inside the plan's 48.6 to 53.8 mW. Global
routing left 107 tracks over on 101 gcell edges (110 on 106 after the
repair), all with free tracks and 75 of them on M6, against 73 in run p1 on
the same placement. They lie at x 71 to 72 um, over the east pin edges of
the ingress and vector macros that face the 8 um channel at x 72.9 to 81.2
um, where the macros' pin columns and the channel's cells meet the
wires from the north pins. The overflow is against the router's reserve of
20% on M4 to M7 only, and detailed routing finished with 0 violations, so
the layout was routed with it rather than changing release 3.0's
floorplan, which release 3.1 keeps.

.. list-table:: Power by group at TT on the workload, planned against sign-off's instance table of this run (``make LEVEL=lowpower power-groups``), mW
   :header-rows: 1

   * - Group
     - Plan
     - Run p4
     - Cause of the difference
   * - macro clock pins
     - 2.83
     - 2.83
     - none: the netlist's gates open in exactly the cycles the RTL run counted
   * - macro access power, leakage and signal pins
     - 35.19
     - 35.19
     - none
   * - clock tree
     - 3.70
     - 3.85
     - 32 more tree cells on every edge (four more branch chains, eight more
       taps, the scan enable tree held at BUFx4)
   * - registers
     - 8.04
     - 8.05
     - none
   * - logic
     - 1.31
     - 1.16
     - the closing stage's sizing and this layout's own wires
   * - hold buffers and spares
     - 0.10
     - 0.11
     - 674 more hold buffers, mostly on the crossings
   * - all
     - 51.2
     - 51.18
     -
