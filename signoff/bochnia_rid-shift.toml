include = ["signoff/bochnia_rid.common.toml", "signoff/rid_slice-shift.power.toml"]

# random-fill shift on all 42 chains, measured once every chain is full
# each slice counts with the power_mw of its own shift run (build/signoff/rid_slice-shift), not that of the dense run,
# as make slice-power writes it into the included file
[power]
mode = "shift"
workload = "+test=shiftfill"
from_ns = "shift_fill_ns"
to_ns = "shift_end_ns"
