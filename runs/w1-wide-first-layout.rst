Release 4.0, first layout
=========================

Run w1 built release 4.0's first layout from commit 04c8b64 with the eight
channel spare modules that commit 71c696d then committed, and the plan's
vector block: the two fakeram7_256x256 face each other across a
16.38 um channel (the west one MY, the east one R0), and every other place,
the pins, the mesh and the scan plan are release 3.1's. The floorplan counts
11,110.3 um2 of macros from the LEF and starts at 65.11%. Its first
placement (run w0) stopped in the spare planner::

    Error: place_compact.tcl, 11 19 points out of reach of any module site, such as 49.36 28.76

Six modules at twelfths of the channel's height leave 7.0 um between a
channel row and the nearest module's height and 7.2 um across, 15.2 um in
all, over the channel's 14 um reach. Run w1 places eight, at sixteenths.

.. list-table:: Run w1 against the plan and release 3.1 (run p4)
   :header-rows: 1

   * - Figure
     - Plan
     - w1
     - Release 3.1
   * - placed slack at SS, ideal clocks
     -
     - +57.5 ps
     - +76.8 ps
   * - register trees' wait for the macros
     - two delay buffers
     - ck_core 3, ck_host 0
     - 2, 2
   * - ck_core, ck_host register mean after the tree step
     - within 3 ps of release 3.1
     - 257.9, 265.5 ps
     - 250.0, 252.7 ps
   * - shift insertion after routing
     - at most 310 ps
     - 297.4 to 319.0 ps
     - 273.0 to 285.8 ps (tree step)
   * - global route, edges over the reserve before detailed routing
     - none
     - 10 edges, one track each
     - 101 edges, 107 tracks
   * - detailed routing
     -
     - 0 violations
     - 0 violations
   * - setup at SS, hold at FF after routing
     -
     - +75.2, +9.8 ps
     -
   * - hold buffers after routing
     -
     - 2.97% (crossings 1.65%)
     -

The ingress read branch set the register trees' pace: after two delay
buffers it was under the 37 ps that the tree step's tolerance takes for the
45 ps lead, so ck_core waited a third, and ck_host then took one to equal
ck_core's tree. Every register arrives 8 to 13 ps later than in release
3.1, against E7.

.. image:: w1-congestion.png
   :width: 700
   :alt: run w1's gcell edges over the reserve on the final floorplan

The gcell edges that the routing stage left over the router's reserve are
drawn on release 4.0's final floorplan (``make LEVEL=wide
congestion-picture CONGESTION_REPORT=runs/w1-route-congestion.rpt``; the
report is the router's own of run w1, copied unchanged). Five stand at the east vector macro's pin edge in
the write zone (x 64.41 um, y 83 to 97 um), with a capacity of 7 tracks,
which is M6 alone over the macro. The nets that cross them are write data
that turn on M6 to their pins, as the plan's demand table has them, and
nets of cells that the placer put in the channel's upper half: the
micro-op memories' write-data selects (AO332 and OR3 of the ingress words)
and sequencer and scheduler flops, whose other pins lie east of the block
at x 98 to 125 um, so that they cross the whole east macro on M6. The
plan's table counted only the vector buses. The rest stand at the ingress
macros' pin edges (x 71.8 and 31.4 um), where release 3.1 had most of its
107 tracks, and at the south edge under the read data.
