The spare level's first layout
==============================

Commit 73f3f88 (with a93dd18 for the make include) adds level
``avocet_pims_8000_spare``. It was built from the grade's first global
placement to GDS (``make LEVEL=spare gds``, eight threads, about four
minutes) and signed off whole.

The spare step placed 79 modules (13 in the channels), 1,060 cells and
122.5 um2, with a ck_host flop in every north module and a ck_ring flop in
every west module, 112 flops in all. Placement with ideal clocks came to
+88.2 ps at SS, against +57.5 ps for release 2.0's, and the trees to +75.8
ps. The routed layout had 0 router violations and +80.0 ps setup and
+9.9 ps hold at FF in the flow's timer.

Sign-off passed every check but its record, which wants the level's csv
row::

    ERROR record       0 of 1 items passed
    figures: ... setup_slack_ns=0.082107 hold_slack_ns=0.009773 ... power_mw=140.52

The own targets check failed on skew, which the review had foretold (X1)::

    ok    skew func ss ck_core: 78.5 ps over 9078 sinks, from u_ingress.u_fifo.g_macro[4].u_mem/rclk to u_collector.u_return1.g_word[6].word[8]$_DFF_P_/CLK (limit 80)
    ok    skew func ss ck_host: 79.8 ps over 1096 sinks, from u_ingress.u_fifo.g_macro[4].u_mem/wclk to spare_north_x210_y104_dff_ck_host/CLK (limit 80)
    FAIL  skew shift ss ck_scan: 85.1 ps over 10345 sinks, from u_ingress.u_fifo.g_macro[4].u_mem/wclk to u_collector.u_return1.g_word[6].word[8]$_DFF_P_/CLK (limit 80)

Two causes were read from the sinks. ck_host's latest sink is a spare flop
whose clock pin hangs 55.6 um from the nearest pin of its leaf, because the
north band east of the egress has no ck_host register; the farthest stub,
a ck_ring flop in the south-west corner, was 61.6 um. ck_core's and
ck_scan's span runs from the earliest ingress macro pin to a return-buffer
flop: the macro clusters led the registers by 58.9 ps at SS after routing,
against the 45 ps that the tree step sets, and the closing stage corrects
only drifts over 20 ps. Release 2.0 had the same lead (57 ps) and read 75.5
ps.

Four control endpoints were under 100 ps at SS in sign-off's table (the
collector's expected counts at 95.7 ps and the decoder's tile segments at
92.4 ps). The control-margin stage did not yet exist in this build.

The build folder of this run was overwritten by run s2, so its global-route
congestion report and its worst paths of each front were not kept; the
figures above are those read during the run.

Fixes, in run s2: a flop of a second clock only where a register of that
clock lies within the module's reach, and the closing stage holding the
macro clusters within 5 ps of their lead.
