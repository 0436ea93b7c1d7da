# the dense workload: the top's configuration with the slices at the power of their own dense run
include = "signoff/bochnia_rid.common.toml"

# each slice counts with the power_mw of its own dense run (build/signoff/rid_slice, run 012): the power check
# takes a macro's power from Liberty, which has none for rid_slice, so without this line a run that holds the
# power check times the top's drop with the slices at 0 mW (run 019)
[power]
macro_mw.rid_slice = 111.71
