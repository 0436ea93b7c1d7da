include = "signoff/rid_slice.limits.toml"
design = "designs/rid_slice.json"

[files]
synth = "build/rid_slice/synth.v"
def = "build/rid_slice/final.def"
gds = "build/rid_slice/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["constraints/rid_slice.func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rid_slice.capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rid_slice.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and the chains stitched after placement"

# random-fill shift with clk at the shift period of 10 ns, measured once every chain is full
# the SRAMs are idle in shift
[power]
mode = "shift"
workload = "+test=shiftfill +period_ns=10"
from_ns = "shift_fill_ns"
to_ns = "shift_end_ns"
macro_mw.fakeregfile_128x64 = 0.02
macro_mw.fakeram_256x128 = 0.02

[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
