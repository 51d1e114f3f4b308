i1: the first ACTab after CTRL.enable returns to 1
==================================================

The interface specification gives a bound on how soon the ACTab that opens a
tile appears (Issue rules) and the cycle of the first ACTab after a ring write
of CTRL.enable = 1 (Where requests meet). This run checks both on release
4.1's RTL with the testbench run ``enable_resume``, which
``eco/avocet_pims_8000_wide_enable.patch`` adds to a copy of release 4.1's
testbench, outside the sign-off bench list, at 1,000 ps: first at commit
687f29b, then with the tRCD of part 3 as a plusarg at d3dd599, which gave
the same lines::

    make LEVEL=wide enable-resume
    make LEVEL=wide enable-resume-fault
    make LEVEL=wide enable-resume ENABLE_PLUSARGS=+trcd=1

W is the cycle in which the write is applied (interface specification,
Register access), and P the cycle of the PREab or REFab before the ACTab.

The run has three parts:

1. The report's input at the reset values: jobs of G 2, T 20, S 10, B 2
   (tiles of ACTab, MACab x 10, RDRES x 2, PREab), CTRL.enable written 0
   while job 3 runs, then, once the banks are closed, the window is empty, no
   refresh is owed and the last one is more than tRFC past, CTRL.enable
   written 1.
2. A job loaded after a ck_core reset, waiting for CTRL.enable under the same
   conditions.
3. Writes of 1 aimed at ck_ring cycles (10 ck_core cycles each) so that W
   falls 0 to 9 cycles before the predicted PREab of the tile that a write of
   0 stopped, 40 writes. Every timing register is at its least value but
   tCCD 15, tRCD 4 (``+trcd=``), tWR and tWTR 8 and tRFC 10, so a tile of
   128 MACab runs about 1,930 cycles and the next ACTab may follow a PREab
   in the next cycle. Each ACTab must appear in the later of the first cycle that its
   rules allow (P + 1 after a PREab, P + tRFC after a REFab) and W + 7, and
   each of P - W = 0 to 6 must occur at least once after a PREab.

Results
-------

Parts 1 and 2: the first ACTab of each subchannel appears in W + 7::

    enable: a job stopped between tiles, CTRL.enable 1 applied in cycle W 12208, first ACTab of subchannel 0 in W + 7
    enable: a job stopped between tiles, CTRL.enable 1 applied in cycle W 12208, first ACTab of subchannel 1 in W + 7
    enable: a job waiting after a ck_core reset, CTRL.enable 1 applied in cycle W 28988, first ACTab of subchannel 0 in W + 7
    enable: a job waiting after a ck_core reset, CTRL.enable 1 applied in cycle W 28988, first ACTab of subchannel 1 in W + 7
    enable: 40 aimed writes, 0 skipped, 40 ACTab after a REFab; PREab in W + 0 to W + 6: 3 4 4 4 4 4 3
    ENABLE RESUME PASS

Part 3, the 40 ACTab that follow a PREab (both subchannels, seed 1):

.. list-table::
   :header-rows: 1

   * - P - W
     - ACTab
     - ACTab - P
     - count
   * - -9 to -1
     - W + 7
     - 8 to 16
     - 5
   * - 0
     - W + 7
     - 7
     - 3
   * - 1
     - W + 7
     - 6
     - 4
   * - 2 to 6
     - W + 7
     - 5 to 1
     - 19
   * - 7 to 18
     - P + 1
     - 1
     - 9

The other 40 follow a REFab 10 to 24 cycles after W and appear in P + 10,
tRFC after it. Every ACTab is the later of the first cycle that its rules
allow and W + 7.

So the ACTab that opens a tile of a stopped job comes 6 or 7 cycles after
the tile's PREab when CTRL.enable becomes 1 one cycle before or in the cycle
of that PREab, and the bound of 5 cycles after the previous command holds
only where CTRL.enable became 1 at least 2 cycles before the PREab. A condition "CTRL.enable was 1 by the cycle of
that previous command" is therefore not enough for the 5-cycle bound. The
specification states the bound as the later of W + 7 and 5 (or, for a job's
first tile, 7) cycles after the previous command, with W the cycle in which
CTRL.enable last became 1.

Seeds 1 to 8 (``ENABLE_SEED=``) print the same summary line; the run takes
about 7 s. On the fault, the sequencers' enable one flop later, parts 1 to 3
report W + 8 and the run fails (``enable-resume-fault``, 26 errors).

The same test, inserted by hand into release 3.1's testbench (whose run
dispatch differs, so the patch does not apply; the copy was not kept), gave
the same lines in seeds 1 and 2.

The 2-cycle bound and the vector slot
-------------------------------------

With ``ENABLE_PLUSARGS=+trcd=1`` (tRCD 1 in part 3) the run fails. The
DRAM model's MACab judge, which expects each MACab in the first cycle that
tRCD and tCCD allow, reports the first MACab of a job's first tile after an
idle gap on both subchannels, and the aimed writes then miss P - W = 0 to 4
(the tile's length moves against the prediction)::

    ERROR cycle 40676 dfi0: MACab at cycle 40675, 1 cycles after its rules allowed it, expected 0
    ERROR cycle 40677 dfi1: MACab at cycle 40676, 2 cycles after its rules allowed it, expected 0

A copy of the model that also printed the ACTab's cycle (not kept) showed
that ACTab in cycle 40673 on both subchannels: subchannel 0's MACab came in
the second cycle after it, and subchannel 1's in the third, the first cycle
of its vector slot from there. The specification's sentence read "no later
than the later of the first cycle that its rules allow and the second cycle
after the previous command", which gives 40675 for subchannel 1, a cycle
that its slot does not allow. It now reads "no later than the first cycle,
from the second after the previous command of its subchannel, that its rules
allow", which is never earlier than the old bound and holds here. The
judge's report at tRCD 1 is a limit of the judge, which counts from tRCD and
tCCD alone; the sign-off runs do not meet it.

Not run
-------

- Releases 1.0 to 3.0: their testbenches lack the ring-request cycle
  counters that the aimed writes use.
- Aimed writes at the reset values: there tRP is 15 cycles, so an ACTab
  released in W + 7 by a write in or before the cycle of a PREab would fall
  inside tRP, and the rules, not the write, set its cycle (by reasoning).
