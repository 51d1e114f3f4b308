Trial of a per-lane operand select in the collector
===================================================

Run g06 found the collector's first adder stage to be the worst front on the
global routes before repair (+14.2 ps), because ``flight_bank[1]`` and
``old_filled`` each drive the operand select of all eight lanes. This run
tried one copy of each flop per lane, each driving only its lane's 32 bits.
The change was made to a copy of ``pims_collector.sv`` in the build folder
only, on top of commit 7ef29b1, and is not in the repository. With it all
twelve testbench runs passed (``make LEVEL=8000 sim``, act_window_pct 95.80),
and the grade was built to GDS and timed by sign-off's slack and electrical
items::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    figures: period_ns=1 setup_slack_ns=0.087374 hold_slack_ns=0.009865

The operand-select front is gone before repair. On the global routes the
worst path is the adder's rounding stage at +47.3 ps, and the endpoints under
100 ps fell from 315 to 22. After repair and routing the two runs are alike,
because route-stage repair had already recovered the front in run g06, and
sign-off's worst path is again the rounding stage, 3 ps worse.

.. list-table::
   :header-rows: 1

   * - Figure
     - g06
     - g07 (trial)
   * - placement, ideal clocks, SS
     - +58.3 ps, 115 under 100 ps
     - +59.0 ps, 16 under 100 ps
   * - clock trees, SS
     - +37.2 ps
     - +51.8 ps
   * - global route before repair, SS
     - +14.2 ps, 315 under 100 ps
     - +47.3 ps, 22 under 100 ps
   * - sign-off setup, SS
     - +90.4 ps, 968 under 200 ps
     - +87.4 ps, 611 under 200 ps
   * - sign-off hold, FF
     - +9.8 ps
     - +9.9 ps
   * - hold buffers, share of cell area
     - 2.20%
     - 2.23%

The change costs 16 flops and takes the collector's pre-repair front off the
critical list, but it does not move sign-off's figures, so closure at
1,000 ps does not need it. Equivalence, the RTL check and mutants were not
run on the changed copy.
