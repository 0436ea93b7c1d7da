# written by make slice-power (flow/checks/slice_power.py) from build/signoff/rid_slice/report.json, not by hand
[power]
macro_mw.rid_slice = 111.714
