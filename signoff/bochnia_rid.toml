# the dense workload, with each slice at the power_mw of the slice's own dense run (build/signoff/rid_slice)
# the power check takes a macro's power from Liberty, which has none for rid_slice, so without the included figure
# the slices count at 0 mW (run 019). make slice-power writes that figure from the slice's report.
include = ["signoff/bochnia_rid.common.toml", "signoff/rid_slice.power.toml"]
