Release 4.0 worst paths
=======================

Release 4.0's final layout (run w9, GDS ``ded62122``) was timed with ``make
LEVEL=wide worst-paths WORST_SIGNOFF=build/signoff-w9`` on its hand-off
SPEF and both modes' constraints, beside the trial sign-off of the same
layout. Every worst slack agrees with sign-off's within 0.1 ps::

    check  mode   corner      slack    signoff  endpoint
    setup  func   ss         73.8       73.8  u_collector.g_lane[5].u_add.s2_sum[27]$_DFF_P_/D
    hold   func   ff         11.1       11.0  u_collector.g_lane[2].u_add.s1_shift[7]$_DFF_P_/SI
    hold   func   ss         28.9       28.9  u_collector.u_return0.write_ptr[0]$_SDFF_PP0_/SI
    hold   func   tt         18.0       18.0  u_collector.u_return0.write_ptr[0]$_SDFF_PP0_/SI
    setup  shift  ss        936.8      936.8  u_host_reset_sync.stage$_DFF_P_/D

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ps)
     - Start, end
     - Limited by
   * - Setup at SS, func
     - +73.8
     - ``u_collector.g_lane[5].u_add.s1_shift[2]`` to ``s2_sum[27]``
     - the FP32 adder's second stage, 23 cells and 0.7% wire
   * - Setup at SS, shift
     - +936.8
     - ``rst_host_n`` to ``u_host_reset_sync.stage``
     - the reset input's 1 ns budget
   * - Hold at FF, both modes
     - +11.1
     - ``u_collector.g_lane[2].u_add.s1_shift[6]`` to ``s1_shift[7]/SI``
     - a logic-free scan link
   * - Hold at SS and TT, both modes
     - +28.9, +18.0
     - a scan link into ``u_collector.u_return0.write_ptr[0]``
     - a logic-free scan link

The five worst setup paths are again the collector adders' second stage
(lanes 5, 1 and 7), at +73.8 to +86.2 ps, set by logic depth with under
1% in wires; each launches 41 to 44 ps after its capture (launch latency
274 ps against 231 ps), because the adders' stage registers sit on leaves
farther down the ck_core tree than their sum registers. Release 3.1's same
paths read +105.4 ps. The routing stage's sizing left +47.8 ps by the
flow's timer (release 3.1: +98.6 ps), the closing stage repaired to its
60 ps margin (+61.2 ps), and the control margin stage ended at +68.8 ps,
which sign-off's extraction reads as +73.8 ps.
The worst hold at FF is a scan link between neighbours of one adder stage,
as in release 3.1, at +11.1 ps over the 11 ps floor of the closing stage.
None of the worst paths passes through the vector block.
