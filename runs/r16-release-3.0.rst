Release 3.0, one run of all six levels
======================================

Run r16 is the release run of release 3.0, level
``avocet_pims_8000_compact``. It started from a clean clone of commit
a2797a8 with an empty build folder and an empty HOME, at the pinned eight
threads, and ran ``make signoff SIGNOFF_FLAGS=--record RUN_NAME=r16`` once,
without a stop, resume or second make: the free-space check, then for each
of the six levels its synthesis or patched copy, layout or ECO stage,
hand-off views, GDS, sign-off and own checks. A CI run (``make ci``, 15 min
5 s, passed) shared the machine with it for its first quarter of an hour.
``signoff run signoff/avocet_pims_8000_compact.toml --release`` then ran on
the same build.

Verdicts
--------

``make signoff``, 148 min 22 s::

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

``signoff run signoff/avocet_pims_8000_compact.toml --release``::

    PASS  goals        2 of 2 items passed
    PASS  faults       4 of 4 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS avocet_pims_8000_compact: 31 passed; not applicable: frozen, antenna, levels

It took 17 min 48 s.

Every GDS equals its committed checksum: 1.0 ``167d1609``, 1.1
``20414080``, 2.0 ``fc87b516``, 2.1 ``2fe4e680``, 2.2 ``28a658d3`` and 3.0
``ddadf7ed``. The csv rows that the run wrote for releases 1.0 to 2.2 equal
the committed ones, and release 3.0's 16 rows are new; commit 3e880e1 holds
them. Every sign-off figure of release 3.0 equals that of run d6, the
layout which the run rebuilt, save the simulator's run time.

Figures of release 3.0
----------------------

From sign-off's report and the own checks of the run:

::

    figures: ... die_area_um2=26268 core_area_um2=25554 cell_area_um2=6911.4 wire_length_um=4.0085e+05
             power_mw=140.52 period_ns=1 setup_slack_ns=0.06259 hold_slack_ns=0.008502 ...
    ok    hold buffers 2086, 162.5 um2, 2.35 % of standard-cell area (limit 10 %)
    hold buffers crossings   543      45.4 um2   0.66 %  budget 2.0 %
    ok    starting utilization 65.3 % (synthesized cells 5447 um2, taps 88 um2 and macros 11142 um2 over 25554 um2), target 65 %
    ok    final utilization 71.0 % (cells 6911 um2, taps 88 um2 and macros 11142 um2 over 25554 um2), ceiling 71.7 %
    ok    SLVT cells 2830 of 43821, 6.5 % (limit 28 %)
    ok    skew shift ss ck_scan: 67.7 ps over 10323 sinks, ... (limit 80)
    spare area 107.5 um2 in 952 cells of 72 modules, 1.56 % of the standard-cell area

The release history gives the targets against these results beside release
2.2's, the hold buffers by cause beside release 2.1's, and the spares by
region. Nothing stands in ``signoff/pending``.

Not run: ``make model``, ``formal-mutants`` and ``sim-random-start``,
because no RTL or model changed.
