# written by make slice-power (flow/checks/slice_power.py) from build/signoff/rid_slice-shift/report.json, not by hand
[power]
macro_mw.rid_slice = 11.3363
