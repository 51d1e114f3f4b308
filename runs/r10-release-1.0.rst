Release 1.0
===========

Run r10 is release 1.0 of ``avocet_pims``, commit e7db442. It started from a
clean clone with an empty build folder and a fresh HOME, at the pinned eight
threads, and ran ``make signoff SIGNOFF_FLAGS=--record RUN_NAME=r10``
(synthesis, every layout stage, the hand-off views, the whole sign-off run and
the project's own checks), then ``signoff run signoff/avocet_pims.toml
--release`` on that build. The layout equals that of run r09, which was built
from the same RTL and flow scripts in another work tree.

Verdicts
--------

``make signoff`` (22 minutes)::

    SIGNOFF PASS avocet_pims: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
        N/A   record       16 figures were written to runs/signoff.csv, not compared
    own checks passed

``signoff run signoff/avocet_pims.toml --release`` (13 minutes)::

    PASS  goals        2 of 2 items passed
    PASS  faults       1 of 1 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS avocet_pims: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The release run's record check compared with ``runs/signoff.csv`` as the
first part of the run had just written it (committed afterwards as b23179a),
because the csv of e7db442 lacks the new gross share of the activation
window. The not-applicable checks have nothing to judge here. No configuration freezes
a layout, the kit has no antenna rules, no view is listed for rebuilding, and
no macro is a hardened block. ``signoff/pending`` is empty.

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - scan shift
     - 16 chains, 9,868 scan flops, every chain shifts out after exactly its
       length (13 chains of 664 or 665 flops on ck_core, two of 531 and 532
       on ck_host, and the 163 ck_ring flops on one)
   * - four-state reset
     - RTL and final netlist: 55,944 samples of control outputs known after
       reset, 12 DFI commands with a known address
   * - hold at TT
     - +15.2 ps ck_core, +26.9 ck_host, +33.3 ck_ring (func), +15.2 ck_scan
       (shift)
   * - hold buffers by cause
     - 1,964 buffers, 157.0 um2, 2.37% of the standard-cell area (limit 10%):
       macros 0.60%, crossings 0.51%, scan 1.14%, other 0.11% of the 1.0%
       reserve
   * - utilization
     - 56.1% at the floorplan, 60.9% final, in the frozen outline
   * - SLVT
     - 2,329 of 41,863 cells, 5.6% (limit 28%)
   * - insertion and skew, SS
     - ck_core 274.4 ps, skew 75.1 ps with the macro clock pins; ck_host
       259.8 ps, 7.0 ps; ck_ring 249.7 ps, 1.7 ps; ck_scan (shift) 303.7 ps,
       75.1 ps (limits 350 and 80 ps)
   * - layers
     - sign-off's routing check: signals on M1 to M7, 0 router violations;
       the supply mesh reaches M9
   * - hand-off SDC
     - both plain SDC files time as the constraints do at SS and FF, per
       clock, and hold the same constraints once read

``make own-checks-faults`` on the same build showed each own check failing
on its damaged input.

Worst paths
-----------

The worst setup path of each mode at SS and the worst hold path of each hold
front at FF and TT are quoted in ``runs/r10-worst-paths.rst``, which
``runs/worst_paths.py`` wrote from this run's sign-off folder. The setup paths
and the scan-front hold paths come from sign-off's reports. The crossing and
macro fronts' worst paths lie below the few paths that sign-off's hold report
prints, so they come from a timing session that read sign-off's netlist,
parasitics and constraints, and matched sign-off's slack at every endpoint of
the front to within 0.001 ps.

.. list-table::
   :header-rows: 1
   :widths: 22 10 34 34

   * - Path
     - Slack (ps)
     - Start and end
     - What limits it, and what would be tried next
   * - setup, SS, func
     - +73.2
     - lane 1 adder ``s2_sum[3]`` to ``sum[18]``, 31 cells
     - The normalizing and rounding logic of the FP32 adder's last stage,
       with the capture flop's leaf 44 ps earlier than the launch flop's.
       Next would be moving part of that logic into the first adder stage.
   * - setup, SS, shift
     - +1,046.1
     - ``rst_host_n`` to the host reset synchronizer's first stage
     - Only the 1,111 ps bound on the reset input. Nothing needs trying.
   * - hold, FF, crossings
     - +21.9
     - ``u_collector.u_drain.out_data[123]`` (ck_core) to
       ``u_egress.host_out_data[123]`` (ck_host), one inverter
     - The ck_host leaf arrives 19.7 ps after the ck_core leaf, with no
       common path to credit. Balancing the ck_host tree to ck_core at FF
       would be tried before more buffers. The front took 413 hold buffers
       (0.51%).
   * - hold, TT, crossings
     - +39.6
     - ``u_host_phase.toggle`` to ``u_host_phase.host_phase``
     - Same structure, and TT does not bind this front.
   * - hold, FF, macros
     - +24.1
     - lane 1 ``sum[18]`` to partial-sum macro ``wdata_in[50]``, one inverter
     - The macro's 50 ps input hold, met without a buffer because the macro
       clock pin is 12.3 ps ahead of the launch flop. A buffer on the inputs
       nearest the limit would be tried before moving the macro clock, since
       the skew budget has 4.9 ps left. The front took 493 hold buffers
       (0.60%).
   * - hold, TT, macros
     - +52.4
     - lane ``sum`` bit to ``wdata_in[31]``
     - Same path type; TT does not bind.
   * - hold, FF, scan
     - +8.5
     - ``u_collector.u_order.sub[0]`` to
       ``u_collector.g_lane[0].u_add.s1_small[18]/SI``, a bare wire
     - The worst hold slack of the block. The capture flop's leaf is 26.6 ps
       later than the launch flop's, of which 24.0 ps is returned as
       reconvergence credit. Stitching chain neighbours on one clock leaf, or
       a larger hold margin for scan inputs in the repair, would be tried
       next. The front took 957 hold buffers (1.14%).
   * - hold, TT, scan
     - +15.0
     - ``s2_sum[14]/SI`` of lane 0's adder
     - Same structure at +15.0 ps.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r08
     - r10
   * - setup slack at SS, func / shift
     - +56.2 / +1,032.4 ps
     - +73.2 / +1,046.1 ps
   * - hold slack at FF / TT / SS
     - +9.6 / +15.7 / +26.4 ps
     - +8.5 / +15.0 / +23.7 ps
   * - placed cells, cell area
     - 42,334, 6,669 um2
     - 41,863, 6,634 um2
   * - hold buffers
     - 3.27%
     - 2.37%
   * - static IR drop, worst rail
     - 1.41%
     - 1.38% (9.67 mV)
   * - die
     - 218.92 x 137.70 um
     - 218.92 x 137.70 um, 30,144.7 um2 against the goal of 30,150
   * - act_window_pct
     - 101.77
     - 101.53, gross share 93.66
   * - mutants caught
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20 (two survivors proved equivalent at the ports)

What was not run or rests on estimates
--------------------------------------

- Paths through the macros, power (126.3 mW at TT, 114.2 mW of it the
  macros') and IR drop rest on the macros' typical-only views.
- DRC ran on 62 of the die's 308 windows, and 42,554 markers in 13 rules that
  stock blocks break too were not judged. LVS traced metal and vias to the
  cells' pins without extracting devices.
- Equivalence compared with ``scan_en`` at 0 and without the scan outputs, and
  21 of 33,808 compare points of the RTL check rest on 20,000 random cycles.
- The crossing check searched func mode only, and the entry of the ck_ring
  chain's last flop is taken on its reason.
- Power activity comes from a run without cell delays, so glitch power is
  left out.
- The hand-off LEF, Liberty, LVS netlist and clock report have no check of
  their own.
- ``make model`` and ``make formal-mutants`` are outside ``make signoff``; the
  formal proofs passed at e7db442 in the main work tree.
