Release 3.1, first layout
=========================

The first layout of release 3.1 (commit 0696726 for the tree step, plan
59f09b7) took release 3.0's floorplan, mesh, spare grid and scan plan with
the freshly synthesized netlist (35,661 cells against release 2.2's
35,741). The tree step found the nine memory gates, sized them ICGx5 SLVT
and put each at the centre of its macros' clock pins::

    cts: 0 macro clock groups taken off the trees
    cts: 9 memory clock gates taken off the trees
    cts: ck_core registers wait 3 delay buffers for the macros
    cts: ck_core tree 201.5 ps from its mux after 0 delay buffers

Release 3.0's tree step waits one delay buffer and its ck_core tree is
173.5 ps from the mux. The gates' clock-to-output delay (18 to 44 ps at SS)
is longer than the node buffers' (15 to 24 ps), so the register trees wait
two more buffers, and the equal-latency step carries that to ck_host,
ck_ring and shift mode.

.. list-table:: Memory branches after the tree step, SS (``make LEVEL=lowpower memory-branches``)
   :header-rows: 1

   * - Gate
     - Enable slack, ideal (ps)
     - Enable slack after the tree (ps)
     - Gate in to out (ps)
     - Pins ahead of registers (ps)
   * - vectors
     - 459.2
     - 302.8
     - 35.5
     - 40.9
   * - partial-sum bank 0 read, write
     - 419.4, 576.3
     - 233.1, 480.2
     - 35.6, 35.1
     - 47.6, 48.6
   * - partial-sum bank 1 read, write
     - 319.2, 575.7
     - 117.5, 469.6
     - 34.4, 34.1
     - 43.8, 44.6
   * - ingress read (ck_core), write (ck_host)
     - 413.0, 1,565.1
     - 227.0, 1,361.3
     - 44.3, 44.4
     - 47.9, 49.4
   * - micro-op 0, 1
     - 362.1, 330.4
     - 189.5, 203.0
     - 18.6, 18.4
     - 46.7, 46.5

Every enable keeps more than 100 ps after the tree, so none is moved. The
slew at the macro clock pins is at most 24.7 ps.

Global routing left 73 tracks over on 69 gcell edges, all with free
tracks, 53 of them on M6, against release 3.0's 23. Detailed routing
finished with 0 violations, the closing stage buffered five scan links under
11 ps, and the flow read +98.4 ps of setup at SS and +11.1 ps of hold at FF
in both modes. The own targets check read insertion of 267.9 ps (ck_core,
func, SS) and 303.6 ps (shift), over the plan's 290 ps budget for shift.

.. list-table:: Density by region, planned (release 3.0's final layout) against this layout
   :header-rows: 1

   * - Region
     - Planned
     - Final
   * - ingress row
     - 64.8%
     - 64.3%
   * - west strip
     - 55.0%
     - 56.7%
   * - write band
     - 59.4%
     - 57.8%
   * - vector block
     - 40.4%
     - 39.6%
   * - east
     - 52.9%
     - 53.4%

The regions moved by 1.7 points at most, because the floorplan and the cell
area are release 3.0's (figures of run p2's final layout, whose placement
is this run's).

Sign-off of this layout failed on two checks before it was stopped:

- ``design``: the read-port checker was bound from the testbench into the
  macro models, and sign-off's bench may not reach inside the design. The
  rule moved into the memory models themselves (commit a8c8849).
- ``crossings``: the ck_ring chain of this netlist ends at
  ``u_ring_node.out_position[2]``, not at release 3.0's flop, so the
  crossing entry names it.

The run was then stopped, because the patched sources were rewritten under
it; its later checks do not count.
