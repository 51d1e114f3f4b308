Scan chains off crossing sources
================================

The stitch step already kept every chain from ending on a synchronizer flop.
Run d1 showed the other side of the same hazard: a chain that ends on a flop
whose output feeds a synchronizer's first stage gives that crossing a second
load at ``scan_out``. Commit f30dc69 makes the stitch step pass over any
flop whose output reaches a synchronizer's first stage within four gates, as
it does for the synchronizer flops themselves.

Release 3.0 was built again from placement. Its ck_ring chain then ended on
``u_ring_node.access_state[0]``, and the flow read +58.3 ps of setup at SS
and +10.1 ps of hold at FF. The flow's split of hold buffers was 3.35% of
cell area, 1.43% at crossings, above release 2.1's 1.37%. ck_host's
registers spread over 19.6 ps at FF (9.8 ps in release 2.1), because the
capture register still lay away from its pins. This layout was not signed
off.

Releases 1.0 to 2.2 were rebuilt with the new stitch step, and every GDS
kept its committed checksum (1.0 167d1609, 1.1 20414080, 2.0 fc87b516, 2.1
2fe4e680, 2.2 28a658d3): none of their chains ended on such a flop.
