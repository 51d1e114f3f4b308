Release 3.1, setup margin in the closing stage
==============================================

Run p2 left +36.2 ps of setup, set by the routing stage's sizing of the
collector adders. Commit a8df363 lets a level ask the closing stage, which
works on the routed database, for setup margin, and release 3.1 asks for
60 ps, release 3.0's signed-off figure. Rebuilt from the closing stage, the
layout read +59.7 ps at SS. The control-margin stage then swapped 122 cells
to a faster flavour for the control endpoints and 31 drivers for slew, and
the cell area stayed at 6,950 um2 (SLVT 4.4%).

Sign-off of this layout (GDS ``b047de9d``)::

    ERROR mutants      0 of 1 items passed
            error run: ... boxes.v:9: ERROR: syntax error ...
    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 4 pins over; worst scan_en_leaf_254_buffer/A 0.3281 ns (at most 0.32) ...
    PASS  power        5 of 5 items passed
    PASS  faults       6 of 6 items passed
    figures: ... power_mw=51.108 ... setup_slack_ns=0.061213 hold_slack_ns=0.011019 ...
    SIGNOFF FAIL avocet_pims_8000_lowpower (not signed off): 27 passed; failed: mutants, electrical, record

The power is 51.1 mW, inside the plan's 48.6 to 53.8 mW, and setup and hold
(+61.2 and +11.0 ps) meet their targets. Two checks failed:

- ``mutants``: sign-off reads the macro models as black boxes, and its
  reader kept the line of the models' read-port message, which held the
  word for a port declaration, so it could not parse them. The message
  now names read data (commit b5cb813).
- ``electrical``: four leaf buffers of the scan enable tree saw 326 to
  328 ps of slew at SS, over the kit's 320 ps. Their driver,
  ``scan_en_level1_15_buffer``, drives 16 leaves spread over 137 um with
  44 fF of wire, and the tree step's repair had cut it from BUFx4 to
  BUFx2, because both modes hold scan_en constant and repair sees no slew
  on it. The control-margin stage can only change its flavour, and it was
  already SLVT. Run p4 holds the scan enable tree as built.

The record check needs the level's csv row, which the release run writes.
