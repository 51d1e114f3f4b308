Run r13, release 2.1
====================

Run r13 rebuilt and signed off all four levels from a clean clone of commit
cf1b179, with an empty build folder and an empty HOME, at the pinned eight
threads::

    make signoff SIGNOFF_FLAGS=--record RUN_NAME=r13

It took 87 minutes. Every level passed sign-off and the project's own
checks::

    SIGNOFF PASS avocet_pims: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS avocet_pims_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS avocet_pims_8000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS avocet_pims_8000_spare: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The csv rows that the run wrote equal those committed at cf1b179 (from run
s3), so cf1b179 is release 2.1. On that build, ``signoff run
signoff/avocet_pims_8000_spare.toml --release`` took 15 minutes::

    PASS  record       18 of 18 items passed
    SIGNOFF PASS avocet_pims_8000_spare: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``signoff/pending`` is empty.

GDS
---

.. list-table::
   :header-rows: 1

   * - Level
     - sha256 of ``avocet_pims.gds``
     - Against
   * - ``avocet_pims`` (1.0)
     - ``167d1609f0477cb3...``
     - run r11, bit-exact
   * - ``avocet_pims_eco1`` (1.1)
     - ``20414080b2bf66ac...``
     - run r11, bit-exact
   * - ``avocet_pims_8000`` (2.0)
     - ``fc87b5160e8cbf34...``
     - run r12, bit-exact
   * - ``avocet_pims_8000_spare`` (2.1)
     - ``2fe4e68031e48799def515f10cb0cc9c2dd84a3d413caf45c7d1bdfd14c48c3f``
     - run s3, bit-exact

Figures of release 2.1
----------------------

Setup at SS is +82.3 ps in func mode and +929.7 ps in shift mode. Hold is
+26.5, +15.2 and +9.6 ps at SS, TT and FF in both modes. The worst paths of
each front are in ``runs/r13-worst-paths.rst``. The flow's timer agrees
with sign-off's at the worst endpoint of each front to within 0.16 ps
(``make LEVEL=spare timer-correlation``, run on run s3's identical layout).

The spare step placed 88 modules, 1,165 cells with 109 flops, in 131.9 um2.
The distance from every standard cell to its nearest module, measured by the
own spare check on the final layout:

.. list-table::
   :header-rows: 1

   * - Region
     - Cells
     - Mean (um)
     - Worst (um)
     - Reach (um)
   * - control
     - 11,587
     - 4.7
     - 11.74
     - 12
   * - collector
     - 2,476
     - 4.0
     - 9.77
     - 10
   * - north
     - 11,841
     - 6.5
     - 13.90
     - 14
   * - south
     - 9,081
     - 8.5
     - 19.84
     - 20
   * - west
     - 3,606
     - 7.1
     - 18.68
     - 20
   * - vector channels
     - 2,459
     - 10.9
     - 23.54
     - 28
   * - partial-sum channels
     - 832
     - 9.0
     - 19.09
     - 23
   * - ingress channels
     - 926
     - 7.8
     - 17.39
     - 20
   * - micro-op channel
     - 149
     - 6.4
     - 14.01
     - 16

Skew over every clock sink, spare flops counted and reported as a group
(the own targets check, SS; TT and FF are lower at every clock):

.. list-table::
   :header-rows: 1

   * - Clock, mode
     - Spare flops
     - Their arrival (ps)
     - Skew with them (ps)
     - Without them (ps)
     - Margin to 80 ps
   * - ck_core, func
     - 88
     - 243.3 to 256.3
     - 57.1
     - 57.1
     - 22.9
   * - ck_host, func
     - 17
     - 248.4 to 253.4
     - 56.7
     - 55.1
     - 23.3
   * - ck_ring, func
     - 4
     - 256.4 to 257.3
     - 1.5
     - 1.5
     - 78.5
   * - ck_scan, shift
     - 109
     - 289.0 to 303.0
     - 65.7
     - 65.7
     - 14.3

At TT and FF the skew is 47.6 and 45.7 ps on ck_core, 45.8 and 39.9 ps on
ck_host, and 51.5 and 45.7 ps on ck_scan. A ck_host spare flop is that
clock's latest sink at every corner, 1.5 to 1.6 ps after the latest register.

Control endpoints' setup slack at SS, from sign-off's table (``make
LEVEL=spare check-control-slack``):

.. list-table::
   :header-rows: 1

   * - Unit
     - Endpoints
     - Worst (ps)
     - Under 100 ps
   * - scheduler 0, 1
     - 443, 443
     - 164.6, 135.4
     - 0
   * - sequencer 0, 1
     - 313, 313
     - 142.7, 124.0
     - 0
   * - decoder, job queue
     - 213, 236
     - 110.7, 189.4
     - 0
   * - register block
     - 153
     - 186.7
     - 0
   * - abort, host phase
     - 4
     - 457.6
     - 0
   * - collector control
     - 1,999
     - 125.2
     - 0

Release 2.0 had five control endpoints under 100 ps (82.3 ps the worst).
The control-margin stage swapped 37 cells on six endpoints' paths to a
faster flavor, and 51 drivers for slew; SLVT stays at 5.7% of cells.

Utilization is 56.5% at the floorplan (the grade's synthesized cells, no
spares), 61.9% final, and 61.5% final without the spares' 132 um2. Hold
buffers take 2.62% of the standard-cell area (crossings 1.37, scan 0.88,
macros 0.35, other 0.01). IR drop is 1.53% (10.7 mV), an estimate.

Power at TT on the workload is 140.6 mW, an estimate, split from sign-off's
per-instance table (``runs/power_split.py``):

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Power (mW)
   * - function's cells
     - 42,957
     - 13.88
   * - spare flops
     - 109
     - 0.114, their clock pins' internal power
   * - spare gates and ties
     - 1,056
     - 0.001, leakage
   * - macros
     - 22
     - 126.6 (the specification's access figures)

The spare flops' clock pins also load their leaf nets, whose switching
power is counted with the tree's drivers and is not split out.

Hand-off
--------

``build/avocet_pims_8000_spare/handoff`` holds the GDS, LEF, Liberty at SS,
TT and FF, netlist, LVS netlist, SPEF, SDC of both modes, the clock report,
``spare_cells.txt`` (1,165 lines, one a spare: instance, cell, place,
orientation, region, clock) and ``MANIFEST.txt`` with their checksums, the
commit and the run.

Not run in r13
--------------

``make model``, ``make LEVEL=8000 formal-mutants`` and ``sim-random-start``
are outside ``make signoff``; the spare level has the grade's RTL and
testbench, whose runs of these stand. CI ran from a clean clone of cf1b179
with an empty HOME and passed in 11 minutes 15 seconds (its own run, before
r13).
