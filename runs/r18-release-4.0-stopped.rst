Release 4.0, first release run (stopped)
========================================

Run r18 was ``make signoff SIGNOFF_FLAGS=--record RUN_NAME=r18`` from a
clean checkout of ddf8a00, with an empty build folder and an empty HOME, at
the pinned eight threads, the first with the two streams side by side.
Seven levels passed, each with its own checks, and then release 2.2's level
stopped before its sign-off, after 110 min 52 s::

    SIGNOFF PASS avocet_pims: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS avocet_pims_8000_compact: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS avocet_pims_eco1: 31 passed; not applicable: antenna, levels, record
    SIGNOFF PASS avocet_pims_8000_lowpower: 30 passed; not applicable: frozen, antenna, levels, record
    TRACE COMPARE PASS: 12 runs, every port the same at every edge
    SIGNOFF PASS avocet_pims_8000: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS avocet_pims_8000_wide: 30 passed; not applicable: frozen, antenna, levels, record
    TRACE COMPARE PASS: 12 runs, every port the same at every edge
    DROP-IN LEF PASS: avocet_pims 204.39 x 128.52 um, 2267 pins with the same direction, use, layers and shapes, obstructions on the same 15 layers
    LIBERTY ARCS LISTED: 3 corners compared, 24 ports, arcs and tables on one side only
    SIGNOFF PASS avocet_pims_8000_spare: 30 passed; not applicable: frozen, antenna, levels, record
    make[2]: *** No rule to make target 'build/avocet_pims_8000_eco1/reports/metal_eco_spares.txt', needed by 'build/avocet_pims_8000_eco1/handoff/spare_cells.txt'.  Stop.

Release 2.2's spare list takes the ECO's record of the spares in use, which
the ECO stage's recipe writes beside its database. In a serial make the
database comes first and the record is there when the list needs it; with
the streams' two job slots shared by every level, make looked for the
record while the ECO stage ran and found no rule for it. Commit 6c750f2
runs every level of both streams with ``-j 1``, so that each level is made
in order as before, and run r19 was started from it.

Release 4.0's level passed here on its own, with its GDS equal to the
committed checksum (ded62122), its trace comparison and its drop-in check,
but the run does not count as the release run, which must pass all eight
levels uninterrupted. CI at 793e7b5 passed in 19 min 8 s beside the run's
last stream.
