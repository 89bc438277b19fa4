include = "signoff/urr_slice_common.toml"
design = "designs/urr_slice.json"
