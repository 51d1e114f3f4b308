Timer correlation on release 1.1
================================

The ECO stage of run r11 timed release 1.1's patched layout on parasitics
that match sign-off's SPEF byte for byte after the header, and read setup
+62.8 ps at SS where sign-off read +73.2 ps. The same layout, the same SPEF
and sign-off's own Liberty files, SDC, derates and analysis settings were
then timed once in OpenROAD and once in the layout tool. OpenROAD gave
+73.17 ps and the layout tool +62.81 ps, so the gap lies in the timer and
not in the session's set-up.

Cause
-----

The worst path (``u_collector.g_lane[1].u_add.s2_sum[3]`` to ``sum[18]``)
differs at two gates whose inputs carry one net. In each the layout tool adds
a delay for inputs that switch together, which sign-off's timer does not
model. Delays in ps, with the derate, the flow's session before the change
beside sign-off's report::

    _45018_/Y (OA331x1_ASAP7_75t_L)    53.6144   sign-off 48.9210
    _45262_/Y (AO32x1_ASAP7_75t_SL)    39.7191   sign-off 35.2721

Together they take 9.0 ps of the 10.4 ps. The rest is reconvergence
pessimism (34.10 against 35.49 ps), because the layout tool carries no slew
from an input that case analysis holds constant. At the core clock's root
mux (``u_core_clk_mux.u_mux``) the held select ``scan_mode`` has a 151 ps
slew, which sign-off passes on to the mux output (29.6 ps against 24.3 ps).
That shifts launch and capture alike, so with the first cause removed the
path reads 0.16 ps below sign-off.

The other set-up differences were each tried alone and moved no worst
endpoint of any front: the Liberty order, the clock gates' Liberty without
its condition on the CLK to GCLK fall arc (which the layout tool times in
full either way), one session a corner, and the parasitics read before the
constraints as well as after.

Fix
---

The layout tool's sessions of the DDR5-8000 grade take the timer setting in
``tools/``, which times the inputs of a gate one by one. Releases 1.0 and 1.1
are frozen and keep the defaults they were built with: a later rebuild of
release 1.1 with the setting routed two of the ECO's nets otherwise, and its
GDS changed from 20414080 to 9ea35f12, while with the default it is run r11's
again. The session reads the
parasitics before the constraints as well as after, where they are given, and
sets SIGNOFF_MODE and each mode's variables from the level's sign-off
configuration before its constraints, so that constraints with period
variables read in the flow as in sign-off. Stages without parasitics read the
constraints as before.

Result
------

``make LEVEL=eco1 timer-correlation`` on run r11's ECO layout and sign-off
parasitics, with ``TIMER_SETTINGS=`` for the timer's defaults (before) and
``TIMER_SETTINGS=tools/timer.tcl`` (after). The flow's worst endpoint is sign-off's on every front.

.. list-table:: Worst endpoint of each front (ps)
   :header-rows: 1
   :widths: 18 42 10 10 10 10

   * - Front
     - Sign-off's endpoint
     - Sign-off
     - Flow before
     - Flow after
     - Difference after
   * - setup, func, SS
     - ``u_collector.g_lane[1].u_add.sum[18]$_DFF_P_/D``
     - +73.2
     - +62.8
     - +73.0
     - -0.16
   * - setup, shift, SS
     - ``u_host_reset_sync.stage$_DFF_P_/D``
     - +1,046.1
     - +1,046.1
     - +1,046.1
     - -0.01
   * - hold, func, TT
     - ``u_collector.g_lane[0].u_add.s2_sum[14]$_DFF_P_/SI``
     - +15.0
     - +15.0
     - +15.0
     - +0.00
   * - hold, func, FF
     - ``u_collector.g_lane[0].u_add.s1_small[18]$_DFF_P_/SI``
     - +8.5
     - +8.5
     - +8.5
     - -0.02
   * - hold, shift, TT
     - ``u_collector.g_lane[0].u_add.s2_sum[14]$_DFF_P_/SI``
     - +15.0
     - +15.0
     - +15.0
     - +0.00
   * - hold, shift, FF
     - ``u_collector.g_lane[0].u_add.s1_small[18]$_DFF_P_/SI``
     - +8.5
     - +8.5
     - +8.5
     - -0.02

``flow/eco_report.tcl`` on the same layout and the hand-off SPEF now reads
+73.0 ps setup at SS on ck_core, and the same hold as before.

Beyond the worst endpoints
--------------------------

Endpoint by endpoint against sign-off's tables, after the change:

.. list-table:: Flow less sign-off over every endpoint (ps)
   :header-rows: 1

   * - Endpoints
     - Check, corner
     - Least
     - Greatest
   * - between registers and macros (20,661 in func)
     - setup at SS and TT, hold at every corner
     - -0.8
     - +2.5
   * - between registers and macros
     - setup, FF
     - -0.7
     - +10.1
   * - from or to a port (2,173 in func, 35 in shift)
     - setup and hold, every corner
     - -34.7
     - +2.6

Port paths read up to 34.7 ps pessimistic in the flow because the two timers
apply a port budget's reference pin differently. On the path examined
(``dfi1_wrdata[106]``, setup at SS, 321.8 ps against 344.2 ps) the layout
tool took the reference register's early clock arrival with reconvergence
credit, and its own register nearest the mean, where sign-off took the late
arrival with no credit. Setup at FF reads up to 10.1 ps optimistic through
``XOR2x2_ASAP7_75t_R`` and ``XNOR2x2_ASAP7_75t_R``, whose FF Liberty has an
unconditional arc that the SS cell, read first, lacks, so a session with
several corners leaves it out. No front binds there, since setup at FF has
over 470 ps of slack.

What was not run
----------------

No layout stage was run again, so no stage has yet built a layout with the
new settings. Release 1.1's ECO stage, whose inputs change, will run again
at the next ``make signoff``, and will repair nothing as its worst setup is
positive. The constant-slew difference at the root muxes has no setting in
the layout tool and stays. The own checks take the same settings, but were
not run again.
