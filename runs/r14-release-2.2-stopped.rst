Release run at 44cd1a0, stopped at release 2.2
==============================================

Run r14 was ``make signoff SIGNOFF_FLAGS=--record RUN_NAME=r14`` from a
clean checkout of commit 44cd1a0, with an empty build folder and an empty
HOME, at the pinned eight threads. It took 107 min 47 s to the failing
verdict.

The four released levels passed, each with the rebuilt check that now holds
its GDS to the committed checksum, and the own checks passed on each::

    SIGNOFF PASS avocet_pims: 30 passed
    SIGNOFF PASS avocet_pims_eco1: 31 passed
    SIGNOFF PASS avocet_pims_8000: 30 passed
    SIGNOFF PASS avocet_pims_8000_spare: 30 passed

Release 2.2's level built its ECO layout to the committed checksum
(28a658d3) and then failed three checks with one cause::

    ERROR size         error run: files.synth: there is no file build/avocet_pims_8000_eco1/synth/avocet_pims.v
    ERROR equiv        error run: files.synth: there is no file build/avocet_pims_8000_eco1/synth/avocet_pims.v
    ERROR gatesim      error synth/build: files.synth: there is no file build/avocet_pims_8000_eco1/synth/avocet_pims.v
    SIGNOFF FAIL avocet_pims_8000_eco1 (not signed off): 28 passed; failed: gatesim, size, equiv

The level's ECO stage starts from release 2.1's database and needs no
synthesis, so nothing in make built the resynthesized patched RTL that
sign-off compares the ECO netlist with. In the working build it had been
made by hand. Every other check of the level passed, the frozen check with
13 of 13 items and the goals at 0 cells changed and 37 nets.

Fix, in commit 257a2a3: ``signoff-level`` builds the level's synthesized
netlist. The same build then ran ``make LEVEL=8000eco1 synth`` and ``make
LEVEL=8000eco1 signoff-level`` again, in 20 min 48 s::

    SIGNOFF PASS avocet_pims_8000_eco1: 31 passed; not applicable: antenna, levels, record
    own checks passed

Run r15 is the clean release run.

The csv rows of the four released levels equal those committed; the
level's own rows lacked only synth_cells.

``signoff run signoff/avocet_pims_8000_eco1.toml --release`` on the same
build gave ``SIGNOFF PASS avocet_pims_8000_eco1: 32 passed`` in 16 min
48 s. Release 2.2's worst paths from this folder are in
``runs/r14-worst-paths.rst``, and the ECO report's endpoint table in
``runs/r14-eco-endpoints.tsv``. The own checks on release 2.2's layout
gave:

.. list-table::
   :header-rows: 1

   * - Own check
     - Result
   * - scan shift
     - 16 chains whole; 107 unused spare flops and the two hold flops
       (functional, listed by name) outside them
   * - spares
     - 22 in use in 4 modules, exactly the ECO record's; the others tied,
       open and dont_touch; distance by region as release 2.1
   * - skew and insertion at SS
     - 57.1, 56.7, 65.7 ps on ck_core, ck_host, ck_scan; insertion 256.3,
       253.4, 257.5 (ck_ring, 257.3 in release 2.1), 303.0 ps
   * - hold at TT, hold buffers
     - 2.62% (macros 0.35, crossings 1.37, scan 0.88, other 0.01)
   * - control slack at SS
     - 0 of 4,119 under 100 ps; HOLD0 366.5 ps and HOLD1 366.8 ps
   * - four-state reset, hand-off SDC
     - pass

Outside the run, ``make LEVEL=8000eco1 sim-random-start`` at commit 6f8dbdc
passed every reset run from eight random starts (``RANDOM START PASS``, 32
of 32).
