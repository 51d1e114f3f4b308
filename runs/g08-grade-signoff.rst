g08: the grade's first whole sign-off
=====================================

The grade was built in the working checkout at commit 671319c, after the
constraint lists, the timer settings that read as sign-off does and the
grade's testbench patch had landed (``make LEVEL=8000 handoff-level``,
eight threads, 4.1 minutes from synthesis to the hand-off views), and the
sign-off command ran whole on it::

    FAIL  crossings    5 of 7 items passed
        fail unlisted/func: 1 crossings with no [[crossing]] entry: u_ring_node.in_data[6] (ck_ring) to scan_out[8] (ck_core)
        fail other/u_ring_node.in_data[7]: u_ring_node.in_data[7], scan_out: matches no crossing that an earlier entry has not taken
    ERROR record       0 of 1 items passed
        error run: runs/signoff.csv has no row for avocet_pims_8000: run once with --record, and commit it
    figures: ... power_mw=140.31 period_ns=1 setup_slack_ns=0.063828 hold_slack_ns=0.010615 ...
    SIGNOFF FAIL avocet_pims_8000 (not signed off): 28 passed; failed: crossings, record

Every other check passed. The ck_ring scan chain ends on the flop whose
scan_out is not observed in functional mode, and the stitch by location
ends it on ``u_ring_node.in_data[6]`` in the grade, where the releases end
it on ``in_data[7]``. The grade's crossing entry now names ``in_data[6]``
with the same reason, and ``--only crossings`` passed 7 of 7 items. The
record check needs the grade's row in ``runs/signoff.csv``, which a run with
``--record`` writes; run r12 does that.

With the timer reading as sign-off does, the flow repairs less than in run
g06 and the routed slack is lower, but positive at every stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup func SS, flow (ps)
     - Hold func FF, flow (ps)
   * - placement, ideal clocks
     - +57.5
     - not timed
   * - clock trees
     - +46.7
     - +10.0
   * - global route, before repair
     - +52.6
     - not timed
   * - routed
     - +59.7
     - +10.6
   * - closure stage
     - +59.1
     - +10.7
   * - sign-off, extracted
     - +63.8
     - +10.6

Sign-off's worst setup path at SS is now in the adder's align-and-add stage
(``u_collector.g_lane[2].u_add.s1_shift[1]`` to ``s2_sum[27]``), and its
worst hold path is a scan input in the adder (``s2_sum[3]`` to
``s2_sum[4]/SI``). The project's own checks passed on this layout
(``make LEVEL=8000 own-checks``): all 16 chains shift, hold at TT +17.2 ps,
hold buffers 1.61% (macros 0.45, crossings 0.41, scan 0.74, other 0.01),
skew over every sink 75.5 ps on ck_core and ck_scan and 55.6 ps on ck_host
at SS, insertion 272.8 ps in func and 299.6 ps in shift mode, SLVT 5.0%, and
the hand-off SDC timing 23,488 setup and 23,485 hold endpoints in func mode,
as sign-off does. Power at TT with the workload's activity is 140.3 mW, of
which 126.6 mW is the macros', and the worst static IR drop 1.53% (10.7 mV),
both estimates.

The router's check on the final database finds no violation. With the
temporary obstructions over the macros' pin columns put back, it finds the
one M5 marker of releases 1.0 and 1.1, at the same place (VDD stripe against
the obstruction at x = 136.632 to 136.668 um), so the grade's layout has no
spacing error there either.
