Closing-stage hold margin
=========================

Run d3 read +9.4 ps of hold at FF in the flow (sign-off had read +9.2 ps on
run d1), under release 2.1's 9.6 ps. The worst endpoints were scan-path
neighbours on ck_core, for example ``u_decoder.u_jobq.write_ptr[2]`` into
``u_decoder.u_jobq.col_ptr[2]/SI``, with the capture clock 22.6 ps later
than the launch at FF across a tree whose registers spread over 16 ps. Two
trial builds raised the closing stage's hold margin from the releases' 4 ps
for this level only.

.. list-table::
   :header-rows: 1

   * - Closing hold margin
     - Hold at FF (flow)
     - Hold buffers
     - for scan
     - at crossings
   * - 4 ps (run d3)
     - +9.4 ps
     - 3.16%
     - 1.34%
     - 1.10%
   * - 11 ps
     - +12.9 ps
     - 4.53%
     - 2.39%
     - 1.09%
   * - 10 ps
     - +12.9 ps
     - 4.35%
     - 2.27%
     - 1.09%

Either margin bought about 3.5 ps at FF with about 1,100 more hold buffers,
1.2 points of cell area, because every scan neighbour under the margin gets a
buffer at every corner. The setting was taken out again (no commit kept it)
and the level keeps the releases' margin; hold at FF is judged on each
layout's sign-off instead.
