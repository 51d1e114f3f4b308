Clock sinks of the skew check on the release layout
===================================================

The own skew and insertion check and the hand-off clock report were widened
to every clock sink and run again on the build of release 1.0 (run r10). The
layout was not rebuilt. ``make check-targets`` and ``make check-targets-fault``
ran at four threads, and the clock report of each corner was written again
from the final database and the hand-off SPEF.

Cause
-----

Both took their sinks from the timer's register clock pins. The timer counts
a macro pin there only where Liberty gives it a clock-to-output arc, so the
``clk`` and ``rclk`` pins were in and the ``wclk`` pins of the 16 register
files were not. Those pins are placed ahead of the registers like the other
macro clock pins, and on ck_host they are the only macro pins, so the check
read ck_host's skew over its registers alone.

Fix
---

A sink is now every pin that the clock reaches and that Liberty marks as a
clock pin. The clock gates' clock pins are left out, because the gates pass
the clock on, and the check prints how many it passed through. The gates
stand high in the trees (from 184.0 ps on ck_core at SS), so counted as
sinks they would read as 90.4 ps of skew on ck_core and ck_scan. The check
prints the count of each kind of sink per mode and clock, gives insertion
and skew on lines of their own, and fails on a clock with no sink, a sink
with no rising arrival or a corner not timed::

    ok    sinks func ck_core: 8672 clock pins (flops 8642, macro clk 6, macro rclk 16, macro wclk 8), 35 clock gates passed through
    ok    skew func ss ck_core: 75.2 ps over 8672 sinks, from u_collector.g_bank[1].u_psum.g_macro[3].u_mem/wclk to u_collector.u_drain.out_data[43]$_DFF_P_/CLK (limit 80)
    ok    sinks func ck_host: 1071 clock pins (flops 1063, macro wclk 8), 9 clock gates passed through
    ok    skew func ss ck_host: 67.0 ps over 1071 sinks, from u_ingress.u_fifo.g_macro[3].u_mem/wclk to u_ingress.g_capture[6].slice_data[5]$_DFF_P_/CLK (limit 80)
    ok    sinks shift ck_scan: 9906 clock pins (flops 9868, macro clk 6, macro rclk 16, macro wclk 16), 44 clock gates passed through
    TARGETS PASS

The ``wclk`` pins arrive at 199.1 to 201.5 ps on ck_core and 192.8 to
196.0 ps on ck_host at SS (late arrival, no derates), and at 228.5 to
233.8 ps on ck_scan in shift mode.

The fault check now also puts one host ingress register file's ``wclk``
behind a delay cell and a buffer. Its ck_host skew fails at SS while its
insertion stays within the limit::

    targets damage: u_ingress.u_fifo.g_macro[0].u_mem/wclk behind 2 delay cells
    ok    insertion func ss ck_host: 332.9 ps at u_ingress.u_fifo.g_macro[0].u_mem/wclk (limit 350)
    FAIL  skew func ss ck_host: 113.0 ps over 1071 sinks, from u_ingress.u_fifo.g_macro[4].u_mem/wclk to u_ingress.u_fifo.g_macro[0].u_mem/wclk (limit 80)
    targets check caught every damage

The check as it stood passed the same damaged layout, with ck_host's skew at
3.2 ps over its 1,063 registers. With the damage left out, the fault check
stops with ``targets check missed the damage behind: late
u_ingress.u_fifo.g_macro[0].u_mem/wclk``.

Figures
-------

Insertion is the latest sink and skew the spread over the sinks, at SS,
where every clock has its largest figures. TT and FF are smaller in each
case (ck_core 58.2 and 49.5 ps of skew, ck_host 50.9 and 42.2 ps).

.. list-table:: Own check, SS, ps (limits 350 and 80 ps)
   :header-rows: 1

   * - Clock
     - Mode
     - Sinks before
     - Skew before
     - Sinks after
     - Skew after
     - Insertion
   * - ck_core
     - func
     - 8,664
     - 75.1
     - 8,672
     - 75.2
     - 274.4
   * - ck_host
     - func
     - 1,063
     - 7.0
     - 1,071
     - 67.0
     - 259.8
   * - ck_ring
     - func
     - 163
     - 1.7
     - 163
     - 1.7
     - 249.7
   * - ck_scan
     - shift
     - 9,890
     - 75.1
     - 9,906
     - 75.2
     - 303.7

In the hand-off clock report, which takes each pin at the mean of its early
and late arrival with the derates on, the skew over all sinks at SS is
71.0 ps on ck_core and ck_scan, 65.2 ps on ck_host and 1.3 ps on ck_ring.

Not checked
-----------

Sign-off was not run again, and the checksum list of the hand-off folder was
not written again after the clock report changed. The clock tree reports that
the layout stages write still count the macros' ``clk`` and ``rclk`` pins
only, because their common script is an input of every stage from the clock
tree on. The check's failure on a sink with no rising arrival was not seen,
because no such sink exists in this layout.
