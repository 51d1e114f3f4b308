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
