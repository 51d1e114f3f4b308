include = ["signoff/avocet_pims_8000.limits.toml", "signoff/avocet_pims_8000.modes.toml"]
