g01: workload throughput at the DDR5-8000 grade's register values
==================================================================

The workload run (``+test=workload +seed=1``) was simulated at
``+period_ns=1.0`` with the grade's timing register values as reset values
(T_RCD 17, T_RAS 33, T_RP 17, T_CCD 5, T_RTP 8, T_WR 34, T_WTR 27, T_RFC 296,
T_REFI 3,900, T_AAW 569, N_AAW 4, T_RDEN 14), before any layout work. The
first measurement took release 1.1's RTL with only the reset values changed
(commit cd4ad96), the second the grade's RTL with the new slot rules (commit
7ef29b1), each with the testbench of its commit.

::

    workload: 502 ACTab in 68 and 68 whole windows, 20 REFab inside them
    workload: the ideal issuer holds 532 ACTab in the same intervals, 544 without refresh, 544 by NAAW per window
    FIGURE act_window_pct 94.36

At T_CCD 5 the fixed vector slot (MACab of a subchannel on alternate cycles)
rounds MACab gaps up to 6 cycles, and the fixed pacing slot (RDRES of a
subchannel one cycle in four) rounds RDRES gaps up to 8. The workload's
stream tiles of 12 MACs and 2 result reads then take 143 cycles from ACTab to
ACTab, longer than the 142.25 cycles per ACTab that the window allows, so the
window is not kept full. The goal of 95 was missed, and the slot rules were
redesigned (plan, section DDR5-8000 grade): the vector-memory port goes to
subchannel 0's claim first, and each subchannel spaces its own RDRES. The
same tiles then take 129 cycles::

    workload: 502 ACTab in 67 and 67 whole windows, 20 REFab inside them
    workload: the ideal issuer holds 524 ACTab in the same intervals, 536 without refresh, 536 by NAAW per window
    FIGURE act_window_pct 95.80

.. list-table::
   :header-rows: 1

   * - RTL
     - ACTab
     - Capacity
     - act_window_pct
     - Gross
   * - release 1.1, grade values (cd4ad96)
     - 502
     - 532
     - 94.36
     - 92.28
   * - grade slots (7ef29b1)
     - 502
     - 524
     - 95.80
     - 93.66

The fourth adder stage (commit 848909f) leaves the figure at 94.36 with the
old slots. With the new rule, seeds 2 to 9 of the workload give the same
95.80. The ACTab count is the same in both runs, and the measured interval
fits one window fewer, because the tiles are shorter. The release 1.1
testbench's DRAM model checks the fixed slots themselves, so with the new
rule the grade's testbench patch replaces those two checks by checks of the
grade's rule. Not run here: the grade's layout, which follows in later runs.
