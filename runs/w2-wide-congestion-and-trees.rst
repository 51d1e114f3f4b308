Release 4.0, congestion and register insertion
==============================================

Runs w2 to w4 and three trials on copies of the build (x1, x4 and x4b)
went after the two misses of run w1: gcell edges over the router's reserve
before detailed routing (N1), and register trees that arrive later than
release 3.1's (E7). Each changed placement or the tree step and was judged
at global route, before detailed routing, and the counts are those that the
routing stage left after its repair.

.. list-table:: Attempts, each against run w1's 10 edges
   :header-rows: 1

   * - Run
     - Change
     - Edges over the reserve
     - Where
     - Register trees
   * - w2
     - routability-driven placement; registers padded to release 3.1's
       mean arrival after the tree step (249.6 and 252.6 ps)
     - 5
     - east vector pin edge 4, ingress 1
     - ck_core waited 2 delay buffers, and the equal-latency step then put
       one on ck_host's tree that overshot by 11 ps: 259.6 and 264.3 ps
   * - w3
     - a soft blockage over the channel above its read zone; delay buffers
       of BUFx2 SLVT at a 3 ps tolerance
     - 10
     - ingress pin edges 6, south edge 3, the vector pin edge none
     - 256.1 and 259.9 ps, with the ingress branch put 34 ps ahead by a
       delay buffer that the tolerance no longer refused
   * - x1
     - the blockage as a partial one of 40% density
     - not reached
     - the placement check failed on taps fixed under the blockage
     -
   * - x4
     - the blockage over the east half only
     - 6
     - vector pin edge 1, ingress 5
     -
   * - x4b
     - routability-driven, no blockage, release 3.1's tree step
     - 9
     - vector pin edge 5, ingress 4
     - setup +11.9 ps after routing
   * - w4
     - routability-driven, the full blockage, release 3.1's tree step
     - 8
     - south edge 4, ingress 4
     - 260.6 and 259.1 ps; shift 356.3 ps at the spares (run w5's record)

The soft blockage is kept: with it no run left an edge at the vector pin
edge, because the micro-op write selects and the sequencer cells no longer
stand in the channel. What remains lies at the pin edges of the ingress
row, which releases 3.0 and 3.1 have in the same place (23 and 101 edges),
and at the south edge under the read data: every ingress read data bit
feeds a vector write pin, a micro-op write select and the decoder, whose
cells stand in the second and third ingress channels, so that the bits of
the first and fourth channels cross whole ingress macros on M6, the only
signal layer running that way over a macro. The count moves between 4 and
15 edges from one tree step to another on the same placement, with the
repair stages' buffers, and every edge is one track over with free tracks
beside it. Detailed routing ended with no violation in every run.

Neither tree change held release 3.1's insertion: the delay buffers come in
steps of 11 to 19 ps, larger than the difference to be made, and a target
for the registers moves the ingress branch's lead instead. The tree step
keeps release 3.1's method, and the difference stays open with its figure
in the release history.
