# The released slice at the four-slice derivative's activity: its bench is
# urr_top4's, and the workload gives the power and drop that each slice of
# urr_top4 draws. Run for its power and ir checks.
include = "signoff/urr_slice_common.toml"
design = "designs/urr_slice_top4.json"
