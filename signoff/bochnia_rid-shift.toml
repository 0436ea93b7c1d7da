include = "signoff/bochnia_rid.common.toml"

# random-fill shift on all 42 chains, measured once every chain is full
# each slice counts with the power_mw of its own shift run (build/signoff/rid_slice-shift), not that of the dense run
[power]
mode = "shift"
workload = "+test=shiftfill"
from_ns = "shift_fill_ns"
to_ns = "shift_end_ns"
macro_mw.rid_slice = 11.34

