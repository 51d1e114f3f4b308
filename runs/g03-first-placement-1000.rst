First placement of the DDR5-8000 grade
======================================

The grade was synthesized and placed at its own periods (``make LEVEL=8000
place``, eight threads) on the frozen outline, pins and macro places, with
the grade's RTL as the level was added (commit cd4ad96, release 1.1's
three-stage FP32 adder). The constraints of every level now take the ck_core
period from a variable. The grade sets it to 1,000 ps in
``constraints/avocet_pims_8000.sdc``, which the flow, synthesis and sign-off
read ahead of the shared files, and ck_host follows at twice the period. The
reset pins' and the ck_ring handshake's ``set_max_delay`` take the same
variable in both modes. Synthesis joins the files of a mode into one before
reading it, because it ends the variables of each constraint file that it
reads.

Synthesis reported::

    [FLOW-040] 35419 cells, 9868 of them registers, area 16261.3; the clock
    of 1000 ps is met with 4 ps to spare

Placement was timed at SS with the scan flops swapped and the chains
stitched, the clock gates in place, 5% OCV and 33 ps of uncertainty, with
ideal clocks and placement parasitics. The worst path ends in the adder's
last stage (normalize and round)::

    clock ck_core worst_slack_ps 50.7
    u_collector.g_lane[1].u_add.s2_sum[3] -> u_collector.g_lane[1].u_add.sum[26]  50.66
    u_collector.u_order.sub[1] -> u_collector.old_filled                          54.06

No endpoint failed. Of the 144 endpoints under 100 ps, 126 are in the adder's
last stage and 14 in its first two stages. These paths run through 26 to 28
cells with 3 to 5 ps of wire over spans of 10 to 17 um, so they are logic
depth, which the fourth adder stage of the plan removes. The other four are
the collector's ``old_filled`` (21 cells, 57 ps of wire over a 122 um span,
because the flag sits with the collector's control and its source
``u_order.sub`` drives all eight partial-sum macros' read addresses), two bits
of the expected-count update (23 cells, 2 ps of wire) and one bit of a
sequencer's tile row (20 cells, 2 ps of wire). Of the 950 endpoints under
200 ps, 790 are in the adder. Nothing in the flow's placement settings
depends on the period, so none was changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - ck_core worst setup slack, SS, ideal clocks
     - +50.7 ps
   * - ck_host and ck_ring worst setup slack
     - +606.6 ps, +4,731.5 ps
   * - endpoints under 100 ps / 200 ps
     - 144 / 950
   * - placed cells, cell area
     - 38,370, 6,378.6 um2
   * - utilization after placement, SLVT share
     - 59.6%, 5.7%

The early check of sign-off on the placed DEF passed its lock, placement,
constrained, exceptions and sdc items in both modes with
``max_delays_ns=1``. The 19 unconstrained endpoints that the timer lists
are the chains' first scan inputs, whose ports are cut in func mode, and the
first stages of the reset synchronizers, as in release 1.1.

Release 1.0's constraints did not change. Its netlist, synthesized from the
changed scripts, equals the one synthesized at cd4ad96 byte for byte, and
sign-off's early run on that netlist wrote the same effective SDC in both
modes at SS, TT and FF before and after the change (the audit SDC of func
mode lists the same lines, two macro derates in another order). A rebuild of
release 1.0 to GDS from the changed scripts gave run r11's checksum
(167d1609). Release 1.1 reads the same files and was not rebuilt.
