# release 2.2's function in the compact outline: its own limits, the grade's modes, macros, ports and crossings
include = ["signoff/avocet_pims_8000_compact.limits.toml", "signoff/avocet_pims_8000.modes.toml"]
design = "eco/avocet_pims_8000_eco1.json"

[files]
synth = "build/avocet_pims_8000_eco1/synth/avocet_pims.v"
def = "build/avocet_pims_8000_compact/final/avocet_pims.def"
gds = "build/avocet_pims_8000_compact/final/avocet_pims.gds"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.reg_addr", "u_ring_node.reg_wdata", "u_ring_node.reg_write"]
to = ["u_regs.hold_n"]
reason = "CTRL.HOLD0 and CTRL.HOLD1 are loaded by the CTRL write, with address, flag and data held by the ring node while the request is high"
