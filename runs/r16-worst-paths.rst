Release 3.0 worst paths, and the setup change from run d5 to run d6
=====================================================================

Release 3.0 is run d6's final layout, rebuilt bit-exact in run r16 (GDS
``ddadf7ed``). Its worst paths were read with ``make LEVEL=compact
worst-paths``, which times the final database on the hand-off SPEF (one
extraction for SS, TT and FF) with the level's constraints of both modes in
one session of four threads. The session takes about 20 s. Sign-off
extracts its own parasitics, yet every worst slack agrees with sign-off's
run r16 to 0.1 ps:

.. list-table:: Worst slacks of release 3.0 (ps)
   :header-rows: 1

   * - Check
     - Mode
     - Corner
     - Report
     - Sign-off
   * - setup
     - func
     - SS
     - +62.6
     - +62.6
   * - setup
     - shift
     - SS
     - +943.5
     - +943.5
   * - hold
     - func and shift
     - SS
     - +26.1
     - +26.2
   * - hold
     - func and shift
     - TT
     - +14.9
     - +14.9
   * - hold
     - func and shift
     - FF
     - +8.5
     - +8.5

Worst paths and their causes
----------------------------

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ps)
     - Start, end
     - Limited by
   * - Setup at SS, func
     - +62.6
     - ``u_collector.g_lane[2].u_add.s1_shift[0]`` to ``s2_sum[27]``
     - logic depth of the adder's second stage and an RVT launch flop
   * - Setup at SS, shift
     - +943.5
     - ``rst_host_n`` to ``u_host_reset_sync.stage``
     - the reset input's 1 ns maximum delay, with one inverter on it
   * - Hold at FF, both modes
     - +8.5
     - ``u_collector.g_lane[6].u_add.s1_shift[7]`` to ``s1_sign/SI``
     - a scan link without logic against the local clock skew
   * - Hold at SS and TT, both modes
     - +26.1, +14.9
     - ``u_decoder.blocks[1]`` to ``blocks[0]/SI``
     - the same, a direct scan link

The five worst setup paths at SS are all the FP32 adder's second stage in
the collector, from the alignment shift (``s1_shift``) to the sum
(``s2_sum``) of lanes 2, 3, 5, 2 and 4, at +62.6 to +79.6 ps. The worst runs
through 19 cells after the launch flop. Of its 863.1 ps data path, 857.7 ps
are in cells and 5.4 ps (0.6%) in wires, within a box of 6.7 by 9.7 um at
the south-east corner, so the path is set by its depth and its cells'
flavours and not by wire. The launch flop is an SDFHx4 RVT driving 29 loads,
with 121.3 ps from clock to QN. The capture clock arrives 44.6 ps before the
launch clock, and 34.9 ps of that is common-path pessimism, so the clock
tree costs the path about 10 ps.

The worst hold paths at every corner are scan links with no logic between
chain neighbours, timed in both modes. At FF the link carries only the
flop's 30.4 ps from clock to Q, against a capture clock 24.6 ps later than
the launch clock (19.0 ps of it pessimism), the 8 ps uncertainty and an 8.4
ps hold time. The five worst at FF lie from +8.5 to +10.7 ps and are all of
this kind.

::

    check  mode   corner      slack    signoff  endpoint
    setup  func   ss         62.6       62.6  u_collector.g_lane[2].u_add.s2_sum[27]$_DFF_P_/D
    hold   func   ff          8.5        8.5  u_collector.g_lane[6].u_add.s1_sign$_DFF_P_/SI
    setup  shift  ss        943.5      943.5  u_host_reset_sync.stage$_DFF_P_/D

    1. slack 62.6 ps, ck_core to ck_core
       start    u_collector.g_lane[2].u_add.s1_shift[0]$_DFF_P_ (SDFHx4_ASAP7_75t_R)
       end      u_collector.g_lane[2].u_add.s2_sum[27]$_DFF_P_ (SDFHx1_ASAP7_75t_R)
       clocks   launch latency 258.6, capture latency 214.0, skew -44.6, crpr 34.9, uncertainty -33.0 ps
       data     arrival 1121.7 ps, path 863.1 ps: cells 857.7 ps, wires 5.4 ps (0.6%), 19 stages after the start; library setup time -31.5 ps

Setup from +110.9 ps in run d5 to +62.6 ps in run d6
------------------------------------------------------

Run d5's database no longer existed, so its layout was built again in a
separate build folder from commit 832fd0c, the commit that its record
names (``make LEVEL=compact eco`` and ``gds``, 4 min 14 s at eight threads).
The GDS checksum came out as ``106b83f9``, run d5's own, so the rebuilt
database is run d5's. Its hand-off SPEF was extracted by the same rule, and
the same report was run on it. It reads +110.8 ps at SS in func mode,
against +110.9 ps in run d5's sign-off, and +9.8 ps hold at FF.

The worst endpoint moved from lane 5 in run d5 to lane 2 in run d6. The
adder lanes are alike, yet their slacks spread over 66 ps in run d5 and 144
ps in run d6, and move by up to 93 ps between the two. Lane 6 gained 65 ps.

.. list-table:: Setup slack at SS to ``s2_sum[27]`` of each collector lane (ps)
   :header-rows: 1

   * - Lane
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - d5
     - +169.4
     - +112.0
     - +156.0
     - +154.2
     - +142.3
     - +110.8
     - +141.3
     - +176.7
   * - d6
     - +153.5
     - +83.6
     - +62.6
     - +100.6
     - +79.6
     - +71.7
     - +206.8
     - +132.5

The swing does not come from wire, clock or a spare module. On the worst
paths of both layouts, wires take under 1% of the data path. Skew less
pessimism costs 10.6 ps in run d5 and 9.7 ps in run d6. The box of lane 2's
worst path holds 43 spare cells in run d5 and 45 in run d6, and its cells
lie 2 to 4 um from their run d5 places.

The cause is the cells' sizes and threshold flavours. The netlist is the
same, but the same instances carry other flavours. From the same start to
the same end in lane 2, run d5 has +166.1 ps and run d6 +62.6 ps. The launch
flop ``s1_shift[0]`` is an SDFHx4 SLVT in run d5 (71.5 ps from clock to QN)
and an SDFHx4 RVT in run d6 (121.3 ps). The four AO32 stages after its
inverter are LVT or SLVT in run d5 and RVT in run d6. The stage databases
show where this happened. In both runs the flop is SLVT after the clock tree
step. In run d6 it becomes RVT in the routing stage, whose repair on global
routes (setup margin 5 ps) sizes all cells together for slack and area
before detailed routing. The two runs reached that repair from different
starting points:

.. list-table:: Worst ck_core setup at SS in the flow's stage reports (ps)
   :header-rows: 1

   * - Stage
     - d5
     - d6
   * - placement
     - +48.3
     - +94.9
   * - clock tree
     - +42.5
     - +94.9
   * - global routes, before the repair
     - +11.7
     - +50.9
   * - detailed routes
     - +96.2
     - +55.5
   * - ECO and control margin
     - +107.1
     - +58.0
   * - sign-off
     - +110.9
     - +62.6

In run d5 the repair started at +11.7 ps and spent area on speed. It
changed 619 cells, 306 to a larger size and 311 to another flavour. In run
d6 it started at +50.9 ps, found no violation and traded slack back for
area. It changed 2,676 cells (267 larger, 105 smaller and 2,304 of another
flavour) and ended at +55.6 ps in its own estimate.

Run d5 had also been changed earlier. At placement, one endpoint
(``u_collector.old_filled``) read -18.9 ps, and the repair there rebuilt 661
cones of logic, which left 1,163 cells named ``remap`` in the final
netlist. Run d6's placement met timing, so it has none. The spare planner's
change gave 72 modules in place of 69 and so a new placement, which moved
every repair stage's starting slack. The 48 ps is therefore the outcome of
the routing stage's sizing on a new placement. No path was made longer.

Not compared or not run
-----------------------

Run d5's sign-off run folder was overwritten by run d6's, so run d5's
figures here are the flow's session on its hand-off SPEF, not sign-off's
own extraction. Only the final GDS of the rebuild was checked against run
d5. The stage databases are taken as run d5's because the flow is
deterministic at eight threads. Sign-off was not run again on either layout.
A fixed setup floor for the routing stage's sizing, which would hold the
figure steady from one placement to the next, was not tried.

Release 3.1 (level lowpower) has no final layout in any build folder yet,
only its synthesis, so its worst-path record is still open. ``make
LEVEL=lowpower worst-paths`` runs as soon as its final database and
hand-off SPEF exist. Until then it fails on the missing layout.
