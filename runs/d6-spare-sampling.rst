Spare planner on every second row
=================================

The own spare check on run d5's layout found three cells of the north region
beyond its 14 um reach, the farthest at 14.09 um, and none elsewhere. The
planner samples every fourth row with a margin that covers the rows between
samples, but a region's edge rows can lie three rows past its last sample,
beyond that margin. Commit c489c8c makes the sampled step a setting of the
spare grid: release 2.1 keeps every fourth row, and its GDS is unchanged
(``2fe4e680``), while release 3.0 samples every second row. The planner
then placed 72 modules (15 in channels), 952 cells and 107.5 um2. The level
was built again from placement and signed off whole (17 min); every check
of the design passed, and the rebuilt check and its fault failed only
because the committed checksum was still run d5's::

    FAIL  rebuilt      0 of 1 items passed
    FAIL  faults       3 of 4 items passed
            fail changed_release_gds: no item of rebuilt went from pass to fail
    figures: ... setup_slack_ns=0.06259 hold_slack_ns=0.008502 ... power_mw=140.52
    SIGNOFF FAIL avocet_pims_8000_compact (not signed off): 28 passed; failed: rebuilt, faults, record

The own checks passed on this layout, the spare check with every region
inside its reach.

.. list-table:: Sign-off figures, run d5 against run d6
   :header-rows: 1

   * - Figure
     - d5
     - d6
   * - setup at SS, func
     - +110.9 ps
     - +62.6 ps
   * - hold at SS, TT, FF
     - +26.0, +17.2, +9.75 ps
     - +26.2, +14.9, +8.5 ps
   * - static IR drop
     - 1.44%
     - 1.55%
   * - cells, cell area
     - 44,025, 6,934.0 um2
     - 43,821, 6,911.4 um2
   * - spares
     - 69 modules, 102.7 um2
     - 72 modules, 107.5 um2
   * - hold buffers (own check)
     - 2.24%
     - 2.35% (crossings 0.66%, macros 0.54%, scan 1.03%)

Hold at FF fell from 9.75 to 8.5 ps with the same hold settings, below
release 2.1's 9.6 ps. The own timer at FF finds three endpoints under 9.6
ps, all scan inputs of chain neighbours, ``u_collector.g_lane[6].u_add.s1_sign``
(8.42 ps), ``u_decoder.blocks[0]`` (8.90 ps) and
``u_collector.g_lane[2].u_add.s3_exp[9]`` (8.91 ps), and 23 under 12 ps.
These links carry no logic, so their hold slack at FF is clock-to-output less
the hold time and the local skew, and it moves by about a picosecond from
one placement to the next (runs d1 to d6: 9.2, 9.4, 9.75 and 8.5 ps). Raising
the closing stage's hold margin lifted it to 12.9 ps at a cost of about
1,100 hold buffers (run d4), so the layout keeps the releases' margin; a
scripted buffer on the three scan inputs alone was not tried. The crossings'
share of hold buffers fell to 0.66%, half of release 2.1's 1.37%.

The placer put the cells much as in run d5: the ingress row ended at 64.8%,
under the plan's 65%, the west strip at 55.0% (planned 34%), the write band
at 59.4%, the vector block at 40.4% and the east region at 52.9% (planned
60%). Global routing left 23 tracks over on 23 gcell edges before a
detailed route with 0 violations. This is the layout that release 3.0
freezes, with the GDS ``ddadf7ed``.
