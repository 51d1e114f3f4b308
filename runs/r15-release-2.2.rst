Release 2.2, run r15
====================

Run r15 was ``make signoff SIGNOFF_FLAGS=--record RUN_NAME=r15`` from a
clean checkout of 257a2a3, with an empty build folder and an empty HOME, at
the pinned eight threads. Release 1.0 passed, and release 1.1's faults check
then could not copy the project, because the build machine's disk was
full::

    ERROR faults       0 of 2 items passed, 5 s
          error act_capacity_not_a_bound: the project could not be copied: [Errno 28] No space left on device
    SIGNOFF FAIL avocet_pims_eco1 (not signed off): 30 passed; failed: faults

Old run folders outside the project were deleted, and the same build folder
ran ``make LEVEL=... signoff-level SIGNOFF_FLAGS=--record RUN_NAME=r15``
for releases 1.1, 2.0, 2.1 and 2.2 in turn, in 89 min 50 s::

    SIGNOFF PASS avocet_pims: 30 passed
    SIGNOFF PASS avocet_pims_eco1: 31 passed
    SIGNOFF PASS avocet_pims_8000: 30 passed
    SIGNOFF PASS avocet_pims_8000_spare: 30 passed
    SIGNOFF PASS avocet_pims_8000_eco1: 31 passed

The project's own checks passed on all five layouts. Every GDS equals its
committed checksum (1.0 167d1609, 1.1 20414080, 2.0 fc87b516, 2.1 2fe4e680,
2.2 28a658d3), and the run's csv rows equal those committed, so every
figure of run r14 stands for run r15. CI ran beside it from a clean clone of
40fd31e and passed in 14 min 48 s.
