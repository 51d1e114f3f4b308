The grade with its new slot rules
=================================

Commit 7ef29b1 replaces the grade's fixed vector and pacing slots by a
first-claim port and per-subchannel read spacing. The grade was built from
synthesis to GDS (``make LEVEL=8000 gds``, eight threads, 3.8 minutes), and
sign-off's slack and electrical items ran on the final DEF::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    figures: period_ns=1 setup_slack_ns=0.090369 hold_slack_ns=0.009838

Placement came to +58.3 ps at SS with ideal clocks, with 115 endpoints under
100 ps. Almost all of them are in the collector's first adder stage, the
operand select that reads the partial-sum bank chosen by ``flight_bank[1]``
and masks it by ``old_filled``::

    u_collector.flight_bank[1] -> u_collector.g_lane[2].u_add.s1_small[20]   58.3
    u_collector.old_filled     -> u_collector.g_lane[3].u_add.s1_big[5]       62.5

On the global routes, before repair, the same front was the worst at
+14.2 ps, with 315 endpoints under 100 ps. The path has 20 cells and 13 ps of
wire over a 53 um span. Its cause is fanout: each of the two flops selects or
masks all 256 bits of an entry, and repair drove them through a chain of seven
inverters that takes 340 ps before the first mux. From ``old_filled`` the
span is 128 um with 28 ps of wire, which a placement region would shorten,
but the buffer chain is the larger part, so the fix belongs in the RTL (one
copy of each flop per lane, tried in run g07). Repair on the global routes
recovered the front, and after routing the worst path is elsewhere.

Sign-off's worst setup paths are logic depth in the adder's rounding stage
and the collector's expected-count update::

    u_collector.g_lane[0].u_add.s3_round_up -> u_collector.g_lane[0].u_add.sum[0]     0.0904
    u_collector.u_jobs.group_blocks[3]      -> u_collector.u_jobs.expected[1][14]     0.0919

No endpoint has less than 50 ps, 4 less than 100 ps, 151 less than 150 ps
and 968 less than 200 ps. Of the last, 615 are in the adder, 220 are the
collector's ``filled`` flags, 30 its ``counted`` and 10 its ``expected``
counts, and the other 93 are the decoder's job queue and vector-loaded
flags, both schedulers' status and queue, the sequencers' tile rows and a
window-open flag.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, SS
     - Hold, FF
   * - placement, ideal clocks
     - +58.3 ps
     - not timed
   * - clock trees
     - +37.2 ps
     - +10.0 ps
   * - global route, before repair
     - +14.2 ps
     - +5.8 ps
   * - routed
     - +79.2 ps
     - +9.7 ps
   * - final, extracted
     - +81.8 ps
     - +10.4 ps
   * - sign-off, extracted
     - +90.4 ps
     - +9.8 ps

Hold at sign-off is worst on the scan front at FF (+9.8 ps, from
``u_order.sub[1]`` into the scan input of ``u_order.sub[4]``), against
+8.5 ps in release 1.1. The worst macro input has +19.3 ps at FF. Hold buffers
take 2.20% of cell area (macros 0.61, crossings 0.37, scan 1.18, other
0.05). On the flow's figures ck_core has 249 to 264 ps of insertion at SS
with 14.5 ps of skew among registers and the macros 48 ps ahead, and shift
mode reaches 290 ps. The final layout has 42,322 cells, 61.0% utilization and
4.6% SLVT, and the router left no violation.

The floorplan check passed on the placed DEF (starting utilization 56.5%,
placed 60.1%) and rejected its copy with a rotated vector memory, and the
placed netlist was proved equal to the RTL with the scan enable held at 0.

Not run here: the rest of sign-off, the project's own checks (skew and
insertion over every sink, the hold-buffer split, scan shift) and the
hand-off views.
