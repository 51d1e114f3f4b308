Release 1.1
===========

Run r11 is release 1.1 of ``avocet_pims``, level ``avocet_pims_eco1``, commit
b2ca54b. It started from a clean clone with an empty build folder and an
empty HOME, at the pinned eight threads, and ran ``make signoff
SIGNOFF_FLAGS=--record RUN_NAME=r11``: release 1.0's synthesis, every layout
stage and its hand-off views, release 1.0's whole sign-off run and the
project's own checks on its layout, and then the same for the ECO level (the
patched copy, its synthesis, the ECO stage on release 1.0's database, its
views, its sign-off run and the own checks on the ECO layout). Then it ran
``signoff run signoff/avocet_pims_eco1.toml --release`` on that build.

Verdicts
--------

``make signoff``, release 1.0 (level ``avocet_pims``)::

    SIGNOFF PASS avocet_pims: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    own checks passed

``make signoff``, release 1.1 (level ``avocet_pims_eco1``)::

    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 5 changes
    PASS  goals        7 of 7 items passed
    PASS  faults       2 of 2 items passed
    SIGNOFF PASS avocet_pims_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record
    own checks passed

``signoff run signoff/avocet_pims_eco1.toml --release``::

    PASS  record       18 of 18 items passed
    SIGNOFF PASS avocet_pims_eco1: 31 passed; not applicable: antenna, rebuilt, levels

The whole ``make signoff`` took 45 minutes, the ``--release`` run 15. The
release 1.0 figures of the run equal those of run r10 in every row of
``runs/signoff.csv``, and its worst paths those of ``runs/r10-worst-paths.rst``,
so the frozen design was rebuilt to the same layout. The csv rows of release
1.1 that commit b2ca54b holds were written by a first clean-checkout run of
the same build inputs at commit b90018f, with the same figures and verdicts
(its release 1.0 lock check had no lock folder beside the checkout and was
not applicable). Run r11 wrote them again unchanged with ``--record``, and the
``--release`` run compared with them. ``signoff/pending`` is empty.

The hand-off manifest of release 1.1 (``build/avocet_pims_eco1/handoff``)::

    # avocet_pims hand-off views, level avocet_pims_eco1
    # commit b2ca54b1784f64deeacf74b84fab315cb3c3234e
    # run r11
    20414080b2bf66acc9fcd521b2739d837c256eebd212f5f4cd86591e1933b4a4  avocet_pims.gds

The pictures of the README (``doc/floorplan.png`` and ``doc/layout.png``)
were drawn from this run's ECO layout by ``make LEVEL=eco1 floorplan-picture
layout-picture``.

The change
----------

After a ck_core reset CTRL.enable is 0, where release 1.0 set it to 1. The
patch ``eco/avocet_pims_eco1.patch`` changes the reset value in the register
block (``rtl/pims_regs.sv``), and the testbench:

- every run writes CTRL.enable where its traffic needs it, after each core
  reset and after the timing registers;
- the DRAM model fails any ACTab, MACab or RDRES after a core reset before
  CTRL.enable was written 1;
- the reset_core run sends jobs after a core reset with enable still 0 and
  checks that their words are taken and credited, that no ACTab issues and
  JOBS_DONE stays 0, and that once enable is written they run to the reference
  results and JOBS_DONE reaches 3;
- the rdlat run writes T_RDEN to 7 before enable, and the DRAM model checks
  the first result read's read enable at 7 cycles on both subchannels;
- the errors run reads CTRL as 0 after the reset and 1 after the write;
- the workload's act_window_pct is taken against a true capacity (finding P2
  of the design review).

On release 1.0's RTL, with the patched testbench (``make LEVEL=base sim
SIM_MATCH=...`` in a copy whose tb/ is the patched one), the reset_core, rdlat
and errors runs fail: CTRL reads 1 where 0 is expected after the reset
(``register 00000001 reads 00000001, expected 00000000``), and the DRAM model
sees ``ACTab before CTRL.enable was written 1 after the core reset``. The
workload run passes there. All twelve runs pass on the patched copy, with coverage of 99.6% of
lines and 99.25% of branches. The mutant draws caught 28 of 30 and 19 of 20,
and the three survivors are release 1.0's (design review, Surviving mutants);
the patch adds none.

How the cell changes were derived
---------------------------------

The patched copy was synthesized with release 1.0's synthesis script. The ECO
stage compares that netlist with release 1.0's final netlist by random
simulation, 512 values at once on every register output, input port and
macro output in functional mode, over 14,078 compare points (register
inputs, macro inputs, clock-gate enables and output ports) in each netlist:

- One compare point differs, the D input of ``u_regs.run_enable``.
- Its new logic is copied from the resynthesized netlist down to nets that
  release 1.0's netlist already holds with the same values: one AO33x2 gate,
  whose five input nets are proved equal to the resynthesized ones by z3.
- The register keeps its name ``u_regs.run_enable$_SDFFE_PP1P_``, whose suffix
  encodes the old reset value; its scan flop and its place are unchanged.

Random simulation only proposes the patch. Sign-off's ``equiv`` check then
compared the ECO layout's netlist with the resynthesized netlist (6 items
passed, with ``scan_en`` at 0 and the scan outputs left out, as for release
1.0), and its ``rtl`` check with the patched RTL (7 items passed; 23 of the
33,808 compare points rest on 20,000 random cycles rather than a proof, where
release 1.0 had 21).

Cells touched
-------------

.. list-table::
   :header-rows: 1
   :widths: 20 18 62

   * - Cell
     - Master
     - Change and reason
   * - ``eco1_cell_0``
     - AO33x2_ASAP7_75t_R
     - added at (19.764, 15.660) um, in the register block's rows; computes
       the new next state of CTRL.enable from ``_13607_``, ``_34682_``,
       ``net3565``, ``net3566`` and ``net3629``, and drives the register's D
       on the new net ``eco1_net_0``
   * - ``_59957_``
     - OA33x2_ASAP7_75t_R
     - removed: it computed the old next state, and its output net
       ``_34683_`` has no load once the register's D moves to the new gate
   * - ``rebuffer4``
     - INVx4_ASAP7_75t_R
     - removed: output net ``net4`` has no load
   * - ``rebuffer3``
     - INVx4_ASAP7_75t_R
     - removed: output net ``net3`` has no load once ``rebuffer4`` is gone
   * - ``rebuffer2``
     - BUFx3_ASAP7_75t_R
     - removed: output net ``net2`` has no load once ``rebuffer3`` is gone
   * - ``rebuffer1``
     - BUFx5_ASAP7_75t_R
     - removed: output net ``net1`` has no load once ``rebuffer2`` is gone;
       with it the dead repair chain on ``scan_en`` is gone (finding P6)

The sweep removes every cell whose outputs drive nothing, repeatedly, and
found no other. Every cell of release 1.0 was locked while the rows were
legalized, so only ``eco1_cell_0`` was placed. The nets whose pins changed,
``_13607_``, ``_34682_``, ``eco1_net_0``, ``net1730``, ``net3565``,
``net3566``, ``net3629`` and ``net7500``, had their wires removed and were
routed again incrementally (``net1730`` and ``net7500`` are the inputs of the
removed ``rebuffer1`` and ``_59957_``); the router ended with 0 violations.
Filler was placed again in the freed and new sites and the supplies
reconnected.

Frozen figures and goals
------------------------

The [frozen] table keeps ports, pins, pin order, outline, clock tree and
placement of release 1.0's final DEF, with the five removed cells under
``except``. Sign-off counted 0 changes in each kept item and measured:

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 50

   * - Figure
     - Measured
     - Goal
     - Derivation of the bound
   * - cells_added
     - 1
     - at most 1
     - one changed compare point, whose new logic is one gate
   * - cells_removed
     - 5
     - at most 5
     - the old gate and the four buffers of the dead ``scan_en`` chain
   * - cells_resized
     - 0
     - at most 0
     - the planned change resizes nothing, and timing repair was not needed
   * - cells_moved
     - 0
     - at most 0
     - every start cell locked
   * - nets_rerouted
     - 13
     - at most 13
     - the 8 nets whose pins change and the 5 output nets of the removed
       cells (``_34683_``, ``net1`` to ``net4``)

Timing
------

The ECO stage timed the patched database on parasitics extracted as sign-off
extracts them (the hand-off extraction of the patched DEF, the same rules and
method as sign-off's, whose SPEF it matches byte for byte after the header),
before any repair. No slack was negative, so it repaired nothing. Its
session read setup +62.8 ps at SS on ck_core, 10.4 ps below sign-off's
+73.2 ps on the same parasitics, and the same before and after the change;
the gap lies in that session's Liberty and scene set-up, not in the
parasitics, and was not traced further.

Sign-off's own figures, release 1.0 before and release 1.1 after, both from
this run (``runs/r11-worst-paths.rst`` quotes the paths of release 1.1, and
``runs/r10-worst-paths.rst`` those of release 1.0, which this run matched):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Path
     - Before (ps)
     - After (ps)
     - Endpoint, both
   * - Setup at SS, func
     - +73.2
     - +73.2
     - ``u_collector.g_lane[1].u_add.sum[18]``
   * - Setup at SS, shift
     - +1,046.1
     - +1,046.1
     - ``u_host_reset_sync.stage``
   * - Hold at FF, crossings
     - +21.9
     - +21.9
     - ``u_egress.host_out_data[123]``
   * - Hold at FF, macro inputs
     - +24.1
     - +24.1
     - partial-sum macro ``wdata_in[50]``
   * - Hold at FF, scan
     - +8.5
     - +8.5
     - ``u_collector.g_lane[0].u_add.s1_small[18]`` SI
   * - Hold at TT, crossings
     - +39.6
     - +39.6
     - ``u_host_phase.host_phase``
   * - Hold at TT, macro inputs
     - +52.4
     - +52.4
     - partial-sum macro ``wdata_in[31]``
   * - Hold at TT, scan
     - +15.0
     - +15.0
     - ``u_collector.g_lane[0].u_add.s2_sum[14]`` SI

Hold buffers by cause, from the own hold check, are the same before and after:
crossings 413 (0.51%), macros 493 (0.60%), scan 957 (1.14%), other 101
(0.11%), 1,964 in all, 157.0 um2, 2.37% of 6,633.2 um2 after (6,633.6 um2
before, with the five removed cells).

Extraction correlation (finding P5)
-----------------------------------

Release 1.0's closure ECO timed on the flow's own extraction. Run r10's
correlation (``runs/r10-correlation.rst``, ``make correlation``) timed
release 1.0's final layout on both extractions with the same timer, cells and
constraints. The layout of this run is the same. At the worst endpoint of
each front:

.. list-table::
   :header-rows: 1
   :widths: 30 34 12 12 12

   * - Front, corner
     - Endpoint
     - Flow's SPEF
     - Sign-off's SPEF
     - Difference
   * - setup, SS, func
     - ``u_collector.g_lane[1].u_add.sum[18]/D``
     - +67.5
     - +73.2
     - -5.7
   * - hold, SS, crossings
     - ``u_host_phase.host_phase/D``
     - +69.9
     - +67.3
     - +2.6
   * - hold, TT, crossings
     - ``u_host_phase.host_phase/D``
     - +41.2
     - +39.6
     - +1.5
   * - hold, FF, crossings
     - ``u_egress.host_out_data[123]/D``
     - +24.5
     - +21.9
     - +2.6
   * - hold, SS, macros
     - ``g_bank[1].u_psum.g_macro[2]`` ``wdata_in[31]``
     - +102.3
     - +100.4
     - +1.9
   * - hold, TT, macros
     - ``g_bank[1].u_psum.g_macro[2]`` ``wdata_in[31]``
     - +53.9
     - +52.4
     - +1.4
   * - hold, FF, macros
     - ``g_bank[1].u_psum.g_macro[0]`` ``wdata_in[50]``
     - +25.1
     - +24.1
     - +1.0
   * - hold, SS, scan
     - ``g_lane[0].u_add.s1_small[18]/SI``
     - +23.8
     - +23.7
     - +0.2
   * - hold, TT, scan
     - ``g_lane[0].u_add.s2_sum[14]/SI``
     - +15.4
     - +15.0
     - +0.3
   * - hold, FF, scan
     - ``g_lane[0].u_add.s1_small[18]/SI``
     - +8.7
     - +8.5
     - +0.1

The flow's extraction is pessimistic for setup and optimistic for hold by up
to 2.6 ps at these endpoints, and every front keeps positive hold slack on
sign-off's. The review finding said that the flow's extraction has no via
resistance. The correlation found otherwise: its resistance is within 2% of
sign-off's net by net, and the difference is about 10% more total
capacitance with less of it as coupling. The ECO stage of release 1.1 times
on sign-off's method, as above.

``make signoff`` fails when sign-off fails (finding P1)
-------------------------------------------------------

In a clean clone of commit b2ca54b with the limits file changed by one value
(``ir_drop_pct`` 3 to 4) and ``make LEVEL=base signoff-level
SIGNOFF_FLAGS="--only lock"``::

    FAIL  lock         1 of 2 items passed, 0 s
            fail files: 1 of 33 locked files are missing or changed: signoff/avocet_pims.limits.toml
    SIGNOFF FAIL avocet_pims (not signed off): 0 passed; failed: lock; not run: ...
    make: *** [Makefile:213: signoff-level] Error 1

make exited with status 2 and the own checks did not start. The release 1.0
recipe line, ``signoff run ... --only lock | tee ...`` without ``pipefail``,
printed the same SIGNOFF FAIL on the same copy and exited with status 0.

Metal-only implementation and the spare cells a later base needs
----------------------------------------------------------------

Release 1.0's layout holds no spare cells: every placed cell serves the
function, and the filler cells carry no logic. A metal-only ECO, which would
keep release 1.0's base layers and change only wiring, is therefore not
possible, and release 1.1 places its new gate on the base layers.

A later base that is to take metal-only changes would need, placed before
routing and left unconnected:

- Spare logic clusters on a regular grid over the core, one per region of
  about 30 x 30 um, some 32 clusters over the 216.76 x 135.54 um core, denser
  in the register block and the schedulers, where control changes are most
  likely. Each cluster: two each of NAND2, NOR2, INV, AO22, OA22 and AO33
  (the gate this ECO needed) and two scan flops, in RVT so that the SLVT
  share does not move. That is about 0.5% of the standard-cell area, some
  35 um2, which the floorplan would hold free beside the repair's needs.
- Every spare input tied through tie cells, and the spare flops' clocks tied
  low, so that no spare loads a clock tree and a change connects a clock on
  metal to the nearest leaf of the wanted domain. The spare flops kept out of
  the scan chains, which would otherwise need stitching again.
- The spares marked so that timing repair neither resizes nor removes them,
  and listed in the hand-off for the chip's ECO tools.

The kit's library has no gate-array cells that a metal change can configure
from fillers, so spares as above are the only metal-only route.

Own checks on the ECO layout
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - scan shift
     - 16 chains, 9,868 scan flops, every chain shifts out after exactly its
       length
   * - four-state reset
     - patched RTL and ECO netlist: 55,944 samples of control outputs known
       after reset, 12 DFI commands with a known address
   * - hold at TT
     - +15.2 ps ck_core, +26.9 ck_host, +33.3 ck_ring (func), +15.2 ck_scan
       (shift)
   * - hold buffers by cause
     - as above, 2.37% (limit 10%)
   * - utilization
     - 56.1% at the floorplan, 60.8% final
   * - SLVT
     - 2,329 of 41,859 cells, 5.6% (limit 28%)
   * - insertion and skew, SS, every clock sink
     - ck_core 274.4 ps, skew 75.2 ps over 8,672 sinks; ck_host 259.8 ps,
       67.0 ps over 1,071; ck_ring 249.7 ps, 1.7 ps over 163; ck_scan (shift)
       303.7 ps, 75.2 ps over 9,906 (limits 350 and 80 ps)
   * - hand-off SDC
     - both plain SDC files of the ECO views time as the constraints do at SS
       and FF, per clock, and hold the same constraints once read

The own checks on release 1.0's layout in the same run gave the figures of
run r10, with the skew over every sink of ``runs/r10-clock-sinks.rst``.

What was not run or not judged
------------------------------

- ``make own-checks-faults`` is not part of ``make signoff``. After the run,
  ``make LEVEL=eco1 own-checks-faults`` on its build saw each own check fail
  on its damaged input (two damaged scan netlists, a register without reset,
  a damaged layout for the TT hold check, the targets check's damages with a
  late register-file write clock among them, and a hand-off SDC without its
  reference pin): ``every damaged input was caught``. Sign-off's fault check
  ran the two faults of the ECO level (a lost DRAM reset in the patched copy,
  caught by the four-state check, and a capacity issuer with one window
  counter fewer, caught by the workload) and the one of release 1.0.
- The extraction correlation was not run again on the ECO layout, whose
  parasitics differ from release 1.0's only on the 13 rerouted nets.
- DRC ran on sign-off's sample of 62 of the die's 308 windows, and LVS traced
  metal to the cell pins without device extraction, as for release 1.0. One
  M5 spacing marker among cells, which the router does not count and which
  release 1.0's route holds as well, stays in the layout; sign-off's DRC
  passed.
- Gate-level simulation of the ECO netlist ran within sign-off's gatesim
  check (24 items). The random-start reset runs and the mutant proofs are
  not part of ``make signoff``; they were run outside this run on the patched
  copy of the same commit: ``make LEVEL=eco1 sim-random-start`` passed 32
  runs (reset_all, reset_core, reset_host and reset_ring from eight random
  starts each), and ``make formal-mutants``, in a copy whose rtl/ was the
  patched one, proved both mutants equivalent again. The protocol models
  (``make model``) were not run for release 1.1.
- The ECO stage's own timing session reads 10.4 ps less setup slack than
  sign-off on the same parasitics; the cause was not traced.
