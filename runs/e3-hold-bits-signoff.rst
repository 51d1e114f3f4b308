Release 2.2 sign-off
====================

Commit 6a80496 (the hold bits' testbench and the configuration fixes), on
run e2's layout (the same GDS). ``signoff run
signoff/avocet_pims_8000_eco1.toml -j 8 --record`` took 15 min 29 s::

    PASS  frozen       13 of 13 items passed
    PASS  crossings    8 of 8 items passed
    PASS  equiv        6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  faults       7 of 7 items passed
    PASS  goals        7 of 7 items passed
    SIGNOFF PASS avocet_pims_8000_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

The goals read cells_added, cells_removed, cells_resized and cells_moved 0
and nets_rerouted 37. Setup at SS is +82.3 ps and hold +9.57 ps, release
2.1's figures, with 140.63 mW and 6,945.6 um2 of cells. The gate-level run
passed every testbench run, the hold bits' checks among them, on the
resynthesized RTL and on the ECO netlist.

The flow's report on the endpoints behind the change (``make LEVEL=8000eco1
metal-eco-report``) is summarised in the plan (section Metal-only ECO
(release 2.2)). The own checks were not run on this layout.
