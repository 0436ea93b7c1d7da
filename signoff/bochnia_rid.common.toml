include = "signoff/bochnia_rid.limits.toml"
design = "designs/bochnia_rid.json"
# the top has about 190,000 cells after layout, and its checks take longer than the default time-outs
patience = 3

[files]
synth = "build/bochnia_rid/synth.v"
def = "build/bochnia_rid/final.def"
gds = "build/bochnia_rid/final.gds"

[[macro]]
name = "rid_slice"
lef = "build/rid_slice/abstract/rid_slice.lef"
gds = "build/rid_slice/final.gds"
lib = { slow = "build/rid_slice/abstract/rid_slice_SS.lib", typical = "build/rid_slice/abstract/rid_slice_TT.lib", fast = "build/rid_slice/abstract/rid_slice_FF.lib" }
report = "build/signoff/rid_slice/report.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["constraints/bochnia_rid.func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/bochnia_rid.capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bochnia_rid.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and the chains stitched after placement"

[[allow]]
what = "constant_output"
names = ["wp0_addr[0]", "wp0_addr[1]", "wp0_addr[2]", "wp0_addr[3]", "wp0_addr[4]", "wp0_addr[5]", "wp1_addr[0]", "wp1_addr[1]", "wp1_addr[2]", "wp1_addr[3]", "wp1_addr[4]", "wp1_addr[5]", "wp2_addr[0]", "wp2_addr[1]", "wp2_addr[2]", "wp2_addr[3]", "wp2_addr[4]", "wp2_addr[5]", "wp3_addr[0]", "wp3_addr[1]", "wp3_addr[2]", "wp3_addr[3]", "wp3_addr[4]", "wp3_addr[5]"]
reason = "write-port addresses are of 64-byte lines, so their six low bits are always 0 (doc/interface.rst, Write ports)"

[[crossing]]
scheme = "synchroniser"
from = ["scan_clk"]
to = ["u_stagger.u_scan_sync.meta"]
reason = "the stagger generator samples each scan_clk edge through a two-flop synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_ctrl.u_sync.meta", "u_stagger.u_rst_sync.meta"]
modes = ["func"]
reason = "rst_n is asynchronous at the top and is synchronized to clk for the core and for the stagger generator"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_rst_ctrl.u_sync.meta", "u_rst_ctrl.u_sync.q", "u_stagger.u_rst_sync.meta"]
modes = ["capture", "shift"]
reason = "in the test modes the core's synchronizer runs on the group clock, and resets are applied with the clocks stopped"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_rst_ctrl.u_sync.q"]
reason = "rst_n also clears the core synchronizer's second stage, so that every reset net falls at once; that clear is released while the stage's data, the first stage, is still low, so it cannot go metastable, and its rise follows the first stage one clk edge later (the portreset run tests both edges)"

[[crossing]]
scheme = "other"
from = ["u_scan_ports.chain_in"]
reason = "the scan-in registers on scan_clk feed only the chain heads, which take them in shift mode, where each group pulse falls 1.4 to 7.6 ns after a scan_clk edge; the shift simulation tests them"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["u_scan_ports.scan_out"]
reason = "the scan-out registers on scan_clk take only the chains' last flops, which change in shift mode 1.4 to 7.6 ns after a scan_clk edge; the shift simulation tests them"

# the slices' SRAM power comes with each slice from its own sign-off run, and power runs in the first mode (func)

[[timing.port]]
name = "str*"
modes = ["capture", "shift"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]

[[timing.port]]
name = "wp*"
modes = ["capture", "shift"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name = "q_*"
modes = ["capture", "shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "scan_in*"
modes = ["func", "capture"]
input_pct = [0, 40]

[[timing.port]]
name = "scan_out*"
modes = ["func", "capture"]
output_pct = [0, 40]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[extra_bench]]
top = "bochnia_rid_tb"
files = ["tb/model/rid_model_pkg.sv", "tb/bochnia_rid_tb.sv"]
plusargs = ["+test=portdown +port=0", "+test=portdown +port=1 +seed=14", "+test=fourslice", "+test=middle", "+test=frontrow", "+test=stagger", "+test=stagger +seed=3"]

[[coverage.exclude]]
module = "rid_rdir"
text = ["end else if (op == 2'd3) begin"]
reason = "the query router answers operation 3 (DONE) itself and never passes it to a slice"
