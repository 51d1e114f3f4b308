Release 3.1 worst paths
=======================

Release 3.1's final layout (run p4, GDS ``85302bac``) was timed with ``make
LEVEL=lowpower worst-paths`` on its hand-off SPEF and both modes'
constraints, beside sign-off's figures of the same layout. Every worst
slack agrees with sign-off's within 0.1 ps::

    check  mode   corner      slack    signoff  endpoint
    setup  func   ss        105.4      105.6  u_collector.g_lane[6].u_add.s2_sum[27]$_DFF_P_/D
    hold   func   ff         10.6       10.6  u_seq1.tile[2]$_DFFE_PP_/SI
    hold   func   ss         19.7       19.6  u_collector.u_jobs.state[0][1]$_SDFFE_PP0P_/SI
    setup  shift  ss        937.8      937.8  u_host_reset_sync.stage$_DFF_P_/D

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ps)
     - Start, end
     - Limited by
   * - Setup at SS, func
     - +105.4
     - ``u_collector.g_lane[6].u_add.s1_shift[0]`` to ``s2_sum[27]``
     - the FP32 adder's second stage, 23 cells and 0.5% wire
   * - Setup at SS, shift
     - +937.8
     - ``rst_host_n`` to ``u_host_reset_sync.stage``
     - the reset input's 1 ns budget
   * - Hold at FF, both modes
     - +10.6
     - ``u_seq0.tiles_m1[4]`` to ``u_seq1.tile[2]/SI``
     - a logic-free scan link between the two sequencers
   * - Hold at SS and TT, both modes
     - +19.7, +17.5
     - a scan link into ``u_collector.u_jobs.state[0][1]``
     - a logic-free scan link

The five worst setup paths are the collector adders' second stage (lanes
6 and 4) and the job table's expected count (``u_collector.u_jobs``), at
+105.4 to +116.4 ps, all set by logic depth with under 1% in wires. The
closing stage's 60 ps margin brought the adder paths up to SLVT and LVT
cells, where run p2 had left +36.2 ps.

The worst hold at FF is again a scan link, as in release 3.0, but the
closing stage buffered the seven links under 11 ps, so it now reads
+10.6 ps against release 3.0's +8.5 and release 2.2's +9.6. The links keep
the stitch plan's order. On the worst one, between the two sequencers'
registers, the capture clock is 24.7 ps later than the launch clock, less
23.6 ps of common-path credit, against a 27.8 ps path and 8.0 ps of hold
time and uncertainty each.
