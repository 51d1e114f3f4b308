include = "signoff/avocet_pims_8000.common.toml"
design = "eco/avocet_pims_8000_eco1.json"

[files]
synth = "build/avocet_pims_8000_eco1/synth/avocet_pims.v"
def = "build/avocet_pims_8000_eco1/final/avocet_pims.def"
gds = "build/avocet_pims_8000_eco1/final/avocet_pims.gds"

# release 2.1's routed layout, as make rebuilds it: cells, pins and clock
# tree held, and every layer held but the signal layers M2 to M7 and their
# vias V1 to V6
[frozen]
start = "build/avocet_pims_8000_spare/final/avocet_pims.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M1", "M8", "M9", "Pad", "V7", "V8", "V9"]

# The change takes spare cells and metal alone. The nets are those that the
# ECO record derives: 22 new nets between the 22 spare cells and the cut
# pins, and 15 nets whose pins change (11 of the logic and the tie nets of
# the four modules used).
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 37

# The hold bits' spare flops take the ring's write data through the crossing
# that CTRL.enable already has: the data are held while the request is high,
# and the load enable follows from the synchronized request.
[[crossing]]
scheme = "qualified"
from = ["u_ring_node.reg_wdata"]
to = ["spare_control_x103_y24_dff_ck_core", "spare_control_x101_y30_dff_ck_core"]
reason = "CTRL.HOLD0 and CTRL.HOLD1 are spare flops loaded by the CTRL write, with data held by the ring node while the request is high"
