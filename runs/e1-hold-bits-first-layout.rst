Release 2.2, first ECO layout
=============================

The first ECO stage (the edit of commit b141130 without its two buffers)
took 19 spare cells of four modules and routed 34 nets in 6 s, with every
other net held as special wiring. Equivalence of its netlist with the
patched RTL passed in sign-off's equiv check on the next layout (run e2);
this one was timed by the flow only.

The flow's timer found ten slew violations at SS, all on the two long nets
that the change drove straight from their logic::

    spare_control_x103_y24_inv_0/A        320.00  334.63  -14.63 (VIOLATED)
    _60684_/B2                            320.00  331.70  -11.70 (VIOLATED)
    spare_west_x8_y52_aoi21/A2            320.00  331.39  -11.39 (VIOLATED)
    spare_control_x103_y24_dff_ck_core/QN  320.00  327.16   -7.16 (VIOLATED)

The CTRL load enable is the output of an AND3x1 at the register block, and
the change gave it 95 um of wire to both hold bits; the hold flop's QN drove
the 100 um read-back wire beside its local loads.

The same session read setup at SS as +78.3 ps and hold at FF as +9.3 ps,
against release 2.1's +80.2 and +9.6 ps in the flow. Every clock arrival was
about 5 ps later than in release 2.1, from the port's first buffer on: the
final session extracted the layout before it gave the layers their
resistances, so the extractor guessed them from the LEF. The change itself
touched no clock net.

Fixes, in run e2: the load enable goes through the spare buffer of the
module nearest its driver, each hold flop's QN feeds the read-back through
its own module's buffer, and the final session sets the layer resistances
before extraction. The spare cells used rose to 22 and the nets to 37.

Not run on this layout: sign-off, the own checks and the testbench on the
netlist.
