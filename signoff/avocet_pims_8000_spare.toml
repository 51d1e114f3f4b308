include = ["signoff/avocet_pims_8000.common.toml", "signoff/avocet_pims_8000.faults.toml"]
design = "grade/design.json"

[files]
synth = "build/avocet_pims_8000/synth/avocet_pims.v"
def = "build/avocet_pims_8000_spare/final/avocet_pims.def"
gds = "build/avocet_pims_8000_spare/final/avocet_pims.gds"

[[crossing]]
scheme = "other"
from = ["u_ring_node.in_data[6]"]
to = ["scan_out"]
modes = ["func"]
reason = "the ck_ring chain ends at this flop and its scan_out, which is not observed in functional mode; the flop is the last of the chain in the stitch order of this netlist"

# the released GDS: the one just built must have the committed checksum
[[rebuilt]]
committed = "signoff/releases/avocet_pims_8000_spare.gds.sha256"
built = "build/avocet_pims_8000_spare/final/avocet_pims.gds.sha256"

# a GDS that differs from the release by one byte
[[fault]]
name = "changed_release_gds"
build = "printf x >> build/avocet_pims_8000_spare/final/avocet_pims.gds && make --no-print-directory LEVEL=spare gds-checksum"
needs = ["build/avocet_pims_8000_spare/final/avocet_pims.gds"]
fails = "rebuilt"
