include = "signoff/avocet_pims_8000.common.toml"
design = "eco/avocet_pims_8000_eco1.json"

[files]
synth = "build/avocet_pims_8000_eco1/synth/avocet_pims.v"
def = "build/avocet_pims_8000_eco1/final/avocet_pims.def"
gds = "build/avocet_pims_8000_eco1/final/avocet_pims.gds"
