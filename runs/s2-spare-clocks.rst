The spare level with its clock fixes
====================================

Commits 9d06a12 and f1dc692 keep a second clock's spare flop only where a
register of that clock lies within the module's reach, and bring the macro
clusters back to their lead from a drift of 5 ps in the closing stage. The
level was built from the spare step to GDS, with the control-margin stage.

The spare step placed 1,048 cells (119.0 um2), 100 of them flops, and the
farthest spare clock pin was 37.3 um from a pin of its leaf. The macro lead
came to 38.5 ps at SS, and the own targets check passed:

.. list-table::
   :header-rows: 1

   * - Skew over every sink, SS
     - Run s1
     - Run s2
   * - ck_core, func
     - 78.5 ps
     - 57.2 ps
   * - ck_host, func
     - 79.8 ps
     - 53.5 ps
   * - ck_scan, shift
     - 85.1 ps (FAIL)
     - 67.6 ps

The flow's timer read +100.6 ps setup at SS and +10.1 ps hold at FF, and
every control endpoint was at 100 ps or more, so the margin stage swapped
nothing.

Sign-off's electrical check failed, and the run was stopped after 12 of its
checks::

    FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 24 pins over; worst rebuffer3199/A 0.3346 ns (at most 0.32)

The 24 pins are two nets of the scan_en buffer tree, each driven by an RVT
INVx1 (``rebuffer3197``, ``rebuffer3297``) into 12 inverters and 17 to
22 fF. Both modes hold scan_en constant by case analysis, so the flow's
timer gives these nets no slew (32.6 ps at the same pin with the same
parasitics) and repair never saw them, while sign-off's slew check does.
Release 2.0's placement happened to leave those drivers lighter loaded.

The own spare check, run on this layout, found every cell within its
region's reach but for a margin of the planner's sampling: control
12.02 um (reach 12), north 14.69 um (14), south 21.09 um (20) and west
20.25 um (20). The planner covered samples every 1 um on every fourth row,
and a cell between samples could lie up to 1.04 um farther.

The sign-off run was stopped, so its worst paths were not written; the
flow's summary above and the failing slew report are what was read.

Fixes, in run s3: the planner covers its samples within the reach less
that 1.04 um, the channels' reaches follow their lengths (vector 28,
partial-sum 23, ingress 20 um), and the control-margin stage lifts
scan_en's case analysis and gives every driver within 5% of the 320 ps
limit at SS a faster threshold flavor.
