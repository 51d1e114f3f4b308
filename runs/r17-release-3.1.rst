Release 3.1, one run of all seven levels
========================================

Run r17 is the release run of release 3.1, level
``avocet_pims_8000_lowpower``. It started from a clean clone of commit
23da7b7 with an empty build folder and an empty HOME, at the pinned eight
threads, and ran ``make signoff SIGNOFF_FLAGS=--record RUN_NAME=r17`` once,
without a stop, resume or second make: the free-space check, then for each
of the seven levels its synthesis or patched copy, layout or ECO stage,
hand-off views, GDS, sign-off and own checks, and for release 3.1 the port
trace comparison with release 3.0. A CI run (``make ci``, 15 min 42 s,
passed) shared the machine with it for its first quarter of an hour.
``signoff run signoff/avocet_pims_8000_lowpower.toml --release`` then ran
on the same build.

Verdicts
--------

``make signoff``, 160 min 43 s::

    SIGNOFF PASS avocet_pims: 30 passed; not applicable: frozen, antenna, levels, record
    own checks passed
    SIGNOFF PASS avocet_pims_eco1: 31 passed; not applicable: antenna, levels, record
    own checks passed
    SIGNOFF PASS avocet_pims_8000: 30 passed; not applicable: frozen, antenna, levels, record
    own checks passed
    SIGNOFF PASS avocet_pims_8000_spare: 30 passed; not applicable: frozen, antenna, levels, record
    own checks passed
    SIGNOFF PASS avocet_pims_8000_eco1: 31 passed; not applicable: antenna, levels, record
    own checks passed
    SIGNOFF PASS avocet_pims_8000_compact: 30 passed; not applicable: frozen, antenna, levels, record
    own checks passed
    SIGNOFF PASS avocet_pims_8000_lowpower: 30 passed; not applicable: frozen, antenna, levels, record
    own checks passed
    TRACE COMPARE PASS: 12 runs, every port the same at every edge

``signoff run signoff/avocet_pims_8000_lowpower.toml --release``::

    PASS  rebuilt      1 of 1 items passed
    PASS  goals        3 of 3 items passed
    PASS  faults       7 of 7 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS avocet_pims_8000_lowpower: 31 passed; not applicable: frozen, antenna, levels

It took 14 min 1 s. The goals are the die, the starting utilization and
power at most 105 mW, and the seven faults the release 2.2 bench faults
run as this level's, the read-port, T_AAW and trace faults and the one-byte
GDS fault.

GDS and records
---------------

Every level's GDS equals its committed checksum (1.0 ``167d1609``, 1.1
``20414080``, 2.0 ``fc87b516``, 2.1 ``2fe4e680``, 2.2 ``28a658d3``, 3.0
``ddadf7ed``, 3.1 ``85302bac``), which each level's rebuilt check held.
The csv rows of releases 1.0 to 3.0 equal the committed ones, and release
3.1's 16 rows are new. Release 3.1's layout and every sign-off figure equal
run p4's::

    figures: bench_act_window_pct=95.8 ... die_area_um2=26268 core_area_um2=25554 cell_area_um2=6989.2
      wire_length_um=4.1625e+05 power_mw=51.184 period_ns=1 setup_slack_ns=0.10557 hold_slack_ns=0.010604 ...

Nothing else was checked in this run: the own checks' damaged inputs were
run on run p4's layout (``make LEVEL=lowpower own-checks-faults``, every
damaged input caught), and ``make LEVEL=lowpower sim-random-start`` passed
its 32 runs beside it.
