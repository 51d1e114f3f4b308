Release 4.0, spare flops' clocks
================================

Release 4.0's ungated ck_host flops all stand at the west edge, in the
ingress (x 1 to 27 um): the egress output valid and the capture valid,
which release 3.1 placed at x 201 and 100 um, moved there with the new
placement. The spare step hangs each spare flop on the nearest leaf of its
clock once the trees stand, so the ck_host spares of the north region and
of the two eastern ingress channels hung 52 to 178 um from a leaf pin. Run
w4 read 356.3 ps of shift insertion at them, and run w8's sign-off failed
its clock check::

    fail slew/func/TT: 118.66 ps (at most 60), spare_north_x200_y113_dff_ck_host/CLK; 10 of 10286 pins over

with 84.1 ps of ck_host skew over every sink in the own clock report.

.. list-table:: Attempts on the spare clocks
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - w5
     - a spare more than 20 um from every leaf takes the nearest net of its
       clock's ungated tree
     - the closing stage stopped on a macro branch that had taken spares;
       with the macro branches left out, spares on trunk nets beside the
       root arrived at 75.5 ps, and skew rose to 187.5 ps
   * - w6, w8
     - leaves only, as release 3.1
     - skew 84.1 ps and 118.7 ps of slew at TT (sign-off of w8)
   * - w7
     - spare flops joined to their clocks before the tree builder
     - the trees grew to reach them: ck_core 275.1 and ck_host 261.3 ps
       after the closing stage, 32 and 18 ps later than release 3.1
   * - x4d
     - spares more than 40 um from every leaf get a branch of their own
       from the root mux, delayed to the registers' mean arrival
     - the branch's wire hung on the mux and took every ck_host register
       22 ps later (272.6 ps), with crossings' hold buffers at 2.08%
   * - w9 (x4e)
     - the same with a root buffer beside the mux
     - kept
   * - w9 again
     - the tree step rerun in the project's build after a change that
       moves no result
     - 4_cts.odb equal to x4e's byte for byte, so routing and everything
       after it was not redone; GDS ded62122

Run w9's spare step::

    spare clocks: 79 flops on leaf nets, the farthest 27.9 um from a pin of its leaf
    spare clocks: 10 ck_host spares on a branch of 3 stages and 6 delay buffers, 264.7 ps against the registers' 262.2 ps

.. list-table:: Clock insertion at SS from the port, ps (``clock_insertion.txt``)
   :header-rows: 1

   * - Sinks
     - w8
     - w9
     - Release 3.1
   * - ck_core registers
     - 244.7 to 259.2, mean 252.7
     - 244.7 to 263.1, mean 252.5
     - 235.8 to 257.0, mean 243.4
   * - ck_host registers
     - 247.8 to 289.0, mean 250.4
     - 246.6 to 254.4, mean 251.3
     - 240.0 to 251.8, mean 243.7
   * - ck_host, every sink
     - skew 84.1
     - skew 46.6
     - skew 52.3
   * - ck_scan registers, shift
     - 274.4 to 315.6
     - 274.0 to 298.8
     - 268.1 to 289.3

.. list-table:: Run w9 after the closing stages, the flow's figures
   :header-rows: 1

   * - Figure
     - w9
     - Budget
   * - setup at SS, hold at FF
     - +68.8, +11.3 ps
     - hold at FF at least release 3.1's +10.6 ps
   * - hold buffers
     - 2.97%: macros 0.65, crossings 1.16, scan 1.04, other 0.12%
     - within 0.3 points of release 3.1's 0.66, 1.36, 1.03 and 0.16%
   * - utilization
     - 71.1%
     - at most 71.7%
   * - edges over the reserve before detailed routing
     - 15, one track each
     - none

.. image:: w9-congestion.png
   :width: 700
   :alt: run w9's gcell edges over the reserve

Run w9's 15 edges (``make LEVEL=wide congestion-picture
CONGESTION_PICTURE=runs/w9-congestion.png``) stand at the ingress macros'
pin edges (8, at x 71.8 and 47.3 um), along the band where the ingress row
meets the vector macros' tops (5, y 96.9 to 99.2 um), at the west vector
macro's pin edge in its read zone (1) and at the south edge (1). None is at
the east vector pin edge in the write zone. The register trees' mean arrival stays 8 to 9 ps over release 3.1's,
which the Liberty arc comparison lists.

``make LEVEL=wide memory-branches`` on run w9's databases gives every gate's
enable slack at SS after the tree step at 119.7 ps or more (the vector
gate's, 281.6 ps with ideal clocks at placement), every gate an ICGx8DC
SLVT with its delay buffers ahead of its clock pin (W5), and the vector
branch's two pins 39.8 ps ahead of the register mean::

    head                                                 cell                 clock   pins enable_ss     in_ss    out_ss   pins_ss  ahead_ss  slew_max
    u_bcast.u_vec_ram.u_gate.u_icg                       ICGx8DC_ASAP7_75t_SL ck_core    2     119.7     163.4     180.8     208.2      39.8      21.3
    u_collector.g_bank\[1\].u_psum.u_read_gate.u_icg     ICGx8DC_ASAP7_75t_SL ck_core    4     146.6     129.4     151.2     188.4      59.6      21.2
    u_ingress.u_fifo.u_write_gate.u_icg                  ICGx8DC_ASAP7_75t_SL ck_host    8    1442.1     130.1     158.3     198.2      46.3      22.8
    u_seq0.u_uop_ram.u_gate.u_icg                        ICGx8DC_ASAP7_75t_SL ck_core    1     222.9     173.9     187.7     213.4      34.6      21.0
