Release 2.0, the DDR5-8000 grade
================================

Run r12 is release 2.0 of ``avocet_pims``, the DDR5-8000 grade, level
``avocet_pims_8000``. It started from a clean clone of commit 79e9366 with
an empty build folder and an empty HOME, at the pinned eight threads, and
ran ``make signoff SIGNOFF_FLAGS=--record RUN_NAME=r12``: release 1.0's
synthesis, layout, views, sign-off and own checks, then release 1.1's patched
copy, ECO stage, views, sign-off and own checks, then the grade's copy, its
flow from synthesis to GDS, its views, sign-off and own checks. The run wrote
the grade's rows of ``runs/signoff.csv``, which commit 1e6fda3 holds, and
then ``signoff run signoff/avocet_pims_8000.toml --release`` ran on the same
build at that commit. The commits between 79e9366 and 1e6fda3 change
documents and records only.

Verdicts
--------

``make signoff``, 64 minutes in all::

    SIGNOFF PASS avocet_pims: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    own checks passed
    SIGNOFF PASS avocet_pims_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record
    own checks passed
    SIGNOFF PASS avocet_pims_8000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    own checks passed

``signoff run signoff/avocet_pims_8000.toml --release``::

    PASS  goals        2 of 2 items passed
    PASS  faults       4 of 4 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS avocet_pims_8000: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The ``--release`` run took 14 minutes. ``signoff/pending`` is empty.

Releases 1.0 and 1.1 were rebuilt to the same layouts as run r11. Their rows
of ``runs/signoff.csv`` were written again unchanged, and every view of
their hand-off manifests has run r11's checksum, the GDS included (1.0
``167d1609``, 1.1 ``20414080``), except the SPEF files, whose header carries
the time of the extraction and which are otherwise equal. The grade's GDS is
``fc87b516``, the same as that of run g08 in the working checkout, whose
final DEF is byte-equal to this run's.

Figures of the grade
--------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run r12
     - Release 1.1, run r11
   * - setup at SS, func and shift
     - +63.8 ps, +930.3 ps
     - +73.2 ps, +1,046.1 ps
   * - hold at SS, TT, FF
     - +29.0, +17.0, +10.6 ps
     - +23.7, +15.0, +8.5 ps
   * - hold at TT, own check
     - +17.2 ps (ck_core), +27.7 (ck_host), +34.2 (ck_ring), +17.2 (ck_scan)
     - 
   * - hold buffers
     - 1,403, 1.61% (macros 0.45, crossings 0.41, scan 0.74, other 0.01)
     - 2.37%
   * - skew over every sink, SS
     - 75.5 ps ck_core, 55.6 ck_host, 2.0 ck_ring, 75.5 ck_scan
     - 75.2, 67.0
   * - insertion, SS
     - 272.8 ps func, 299.6 ps shift
     - 274, 304 ps
   * - utilization
     - 56.5% at floorplan, 61.1% final
     - 56.1%, 60.8%
   * - SLVT
     - 2,088 of 41,664 cells, 5.0%
     - 5.6%
   * - static IR drop
     - 1.53% (10.7 mV) VDD, 1.49% VSS, estimate
     - 1.38%
   * - power at TT, workload
     - 140.3 mW, 126.6 mW of it macros, estimate
     - 126.3 mW
   * - act_window_pct
     - 95.80 (gross 93.66)
     - 95.44 (93.66)
   * - synthesized, placed cells
     - 35,819, 41,664
     - 41,859 placed

The worst path of each front is in ``runs/r12-worst-paths.rst``. The
worst setup path at SS is in the adder's align-and-add stage, and the worst
hold path is a scan input inside the adder, in both modes. The pictures of
the README (``doc/floorplan_8000.png`` and ``doc/layout_8000.png``) were
drawn from the same layout in run g08.

Timer correlation
-----------------

``make LEVEL=8000 timer-correlation`` timed the final layout in the layout
tool with the grade's settings on sign-off's own parasitics, against
sign-off's worst endpoint of each front. It ran on run g08's build, whose
final DEF and sign-off figures are those of this run:

.. list-table::
   :header-rows: 1

   * - Front
     - Sign-off's endpoint
     - Sign-off (ps)
     - Flow (ps)
   * - setup, func, SS
     - ``u_collector.g_lane[2].u_add.s2_sum[27]$_DFF_P_/D``
     - +63.8
     - +63.9
   * - setup, shift, SS
     - ``u_host_reset_sync.stage$_DFF_P_/D``
     - +930.3
     - +930.2
   * - hold, func and shift, TT
     - ``u_collector.g_lane[5].u_add.s2_sum[4]$_DFF_P_/SI``
     - +17.0
     - +17.0
   * - hold, func and shift, FF
     - ``u_collector.g_lane[5].u_add.s2_sum[4]$_DFF_P_/SI``
     - +10.6
     - +10.6

Every front agrees within 0.04 ps, inside the 1 ps that the target allows.

Not run or not judged
---------------------

- DRC ran on 62 of the die's 308 windows, as sign-off draws them, and LVS
  traced metal without device extraction. Power and IR drop are estimates.
- The grade's issue model and ``make formal-mutants`` ran outside this run
  (``make model`` and ``make LEVEL=8000 formal-mutants``, both passing on the
  grade's RTL of commit 7ef29b1 and later).
- The reset runs from a random start state ran outside this run, on the
  working checkout at commit 1e6fda3 (``make LEVEL=8000 sim-random-start``):
  reset_all, reset_core, reset_host and reset_ring from eight start states
  each, all 32 at 1,000 ps, passed.
