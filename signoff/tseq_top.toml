include = "signoff/tseq_top.limits.toml"
design = "designs/tseq_top.json"
# axi_clk is clk divided by two outside the block, with rising edges aligned: one timed domain
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/tseq_top/synth/tseq_top.v"
def = "build/tseq_top/final.def"
gds = "build/tseq_top/final.gds"

# the outline, macros, ports and pins of release 1.1, which the chip's integration keeps
[frozen]
start = "signoff/reference/tseq_top_1_1.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.0, like 1.2, is a new layout inside the 1.1 outline: the reference holds only the 1.1 die, rows, macros and pins (make pin-reference), so no cell or wire is compared"

# release 2.0: the 1 GHz grade and its own margins
[[goal]]
figure = "period_ns"
max = 1.000

[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.008

# mission ports in shift, at their budgets of the other modes
[[timing.port]]
name = ["pe*"]
modes = ["shift"]
input_ns = [0.0, 0.72]
output_ns = [0.0, 0.72]

[[timing.port]]
name = ["vs_*"]
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["axi_*"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# scan ports in the mission modes, at the share they have in shift
[[timing.port]]
name = ["scan_*"]
modes = ["func", "capture", "bist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[mode]]
name = "func"
sdc = ["constraints/tseq_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tseq_top.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tseq_top.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/tseq_top.sdc"]

[[macro]]
name = "tseq_slice"
lef = "build/tseq_slice/views/tseq_slice.lef"
gds = "build/tseq_slice/final.gds"
lib = { slow = "build/tseq_slice/views/tseq_slice_slow.lib", fast = "build/tseq_slice/views/tseq_slice_fast.lib", typical = "build/tseq_slice/views/tseq_slice_typical.lib" }
report = "build/signoff/tseq_slice/report.json"

# the SRAMs' Liberty with its internal power and leakage set to zero, so that their power is the
# specification's estimate alone (make macro-libs writes the copies)
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]
lib = "build/macros/fakeram7_64x256.lib"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]
lib = "build/macros/fakeram_256x64.lib"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]
lib = "build/macros/fakeregfile_128x64.lib"

[[inserted]]
hold = { scan_en_i = 0, "u_slice*/scan_in_i*" = 0 }
ports = ["scan_in_i*", "scan_out_o*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL carries the scan ports unconnected. the slices' scan inputs are rewired to the lockup latches, and with scan_en_i at 0 they reach no register"

[[allow]]
what = "unread_input"
names = ["axi_araddr_i[0]", "axi_araddr_i[1]", "axi_awaddr_i[0]", "axi_awaddr_i[1]"]
reason = "every register is one 32-bit word, so the two lowest byte-address bits of an AXI4-Lite access select nothing"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, where a chain passes from a top segment into a slice and from axi_clk to clk flops"


# TAP command into the core: a four-phase request, with the command held while the request is up
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.u_command.request"]
reason = "the TAP's request into clk, through u_tap.u_command.u_request_sync"

[[crossing]]
scheme = "qualified"
from = ["u_tap.u_command.command"]
reason = "the command is held while the request is up and is read only on the request's synchronized edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.u_command.seen"]
reason = "the core's acknowledge back into tck, through u_tap.u_command.u_acknowledge_sync"

# BIST status into the TAP
[[crossing]]
scheme = "synchroniser"
from = ["u_bist.fail_q", "u_bist.done_q", "u_bist.run_o", "u_bist.refused_q", "u_bist.passed_q"]
reason = "each status bit moves only at the start and the end of a BIST run, and the TAP reads it many tck cycles later, through u_tap.u_status_sync"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_aresetn"]
reason = "asserted asynchronously and released through tseq_reset_sync in the clock of the logic it resets"

[[crossing]]
scheme = "other"
from = ["tap_trst_n"]
reason = "clears the TAP asynchronously into Test-Logic-Reset, and its release is not synchronized. the chip holds tap_tms_i at 1 while tap_trst_n rises, as IEEE 1149.1 asks, so every state flop stays in Test-Logic-Reset whichever tck edge the release meets"

# bumps at a 50 um pitch over the block, VDD and VSS alternating, each fed at four points along every M9
# strap under its 16 um pad; the sources lines are written by flow/power_sources.tcl (make power-sources)
# from the routed top
[power]
sources.VDD = [["M9", 29.864, 19.000], ["M9", 29.864, 23.000], ["M9", 29.864, 27.000], ["M9", 29.864, 31.000], ["M9", 23.864, 19.000], ["M9", 23.864, 23.000], ["M9", 23.864, 27.000], ["M9", 23.864, 31.000], ["M9", 17.864, 19.000], ["M9", 17.864, 23.000], ["M9", 17.864, 27.000], ["M9", 17.864, 31.000], ["M9", 131.864, 19.000], ["M9", 131.864, 23.000], ["M9", 131.864, 27.000], ["M9", 131.864, 31.000], ["M9", 125.864, 19.000], ["M9", 125.864, 23.000], ["M9", 125.864, 27.000], ["M9", 125.864, 31.000], ["M9", 119.864, 19.000], ["M9", 119.864, 23.000], ["M9", 119.864, 27.000], ["M9", 119.864, 31.000], ["M9", 227.864, 19.000], ["M9", 227.864, 23.000], ["M9", 227.864, 27.000], ["M9", 227.864, 31.000], ["M9", 221.864, 19.000], ["M9", 221.864, 23.000], ["M9", 221.864, 27.000], ["M9", 221.864, 31.000], ["M9", 77.864, 69.000], ["M9", 77.864, 73.000], ["M9", 77.864, 77.000], ["M9", 77.864, 81.000], ["M9", 71.864, 69.000], ["M9", 71.864, 73.000], ["M9", 71.864, 77.000], ["M9", 71.864, 81.000], ["M9", 179.864, 69.000], ["M9", 179.864, 73.000], ["M9", 179.864, 77.000], ["M9", 179.864, 81.000], ["M9", 173.864, 69.000], ["M9", 173.864, 73.000], ["M9", 173.864, 77.000], ["M9", 173.864, 81.000], ["M9", 167.864, 69.000], ["M9", 167.864, 73.000], ["M9", 167.864, 77.000], ["M9", 167.864, 81.000], ["M9", 275.864, 69.000], ["M9", 275.864, 73.000], ["M9", 275.864, 77.000], ["M9", 275.864, 81.000], ["M9", 269.864, 69.000], ["M9", 269.864, 73.000], ["M9", 269.864, 77.000], ["M9", 269.864, 81.000], ["M9", 29.864, 119.000], ["M9", 29.864, 123.000], ["M9", 29.864, 127.000], ["M9", 29.864, 131.000], ["M9", 23.864, 119.000], ["M9", 23.864, 123.000], ["M9", 23.864, 127.000], ["M9", 23.864, 131.000], ["M9", 17.864, 119.000], ["M9", 17.864, 123.000], ["M9", 17.864, 127.000], ["M9", 17.864, 131.000], ["M9", 131.864, 119.000], ["M9", 131.864, 123.000], ["M9", 131.864, 127.000], ["M9", 131.864, 131.000], ["M9", 125.864, 119.000], ["M9", 125.864, 123.000], ["M9", 125.864, 127.000], ["M9", 125.864, 131.000], ["M9", 119.864, 119.000], ["M9", 119.864, 123.000], ["M9", 119.864, 127.000], ["M9", 119.864, 131.000], ["M9", 227.864, 119.000], ["M9", 227.864, 123.000], ["M9", 227.864, 127.000], ["M9", 227.864, 131.000], ["M9", 221.864, 119.000], ["M9", 221.864, 123.000], ["M9", 221.864, 127.000], ["M9", 221.864, 131.000]]
sources.VSS = [["M9", 80.864, 19.000], ["M9", 80.864, 23.000], ["M9", 80.864, 27.000], ["M9", 80.864, 31.000], ["M9", 74.864, 19.000], ["M9", 74.864, 23.000], ["M9", 74.864, 27.000], ["M9", 74.864, 31.000], ["M9", 68.864, 19.000], ["M9", 68.864, 23.000], ["M9", 68.864, 27.000], ["M9", 68.864, 31.000], ["M9", 182.864, 19.000], ["M9", 182.864, 23.000], ["M9", 182.864, 27.000], ["M9", 182.864, 31.000], ["M9", 176.864, 19.000], ["M9", 176.864, 23.000], ["M9", 176.864, 27.000], ["M9", 176.864, 31.000], ["M9", 170.864, 19.000], ["M9", 170.864, 23.000], ["M9", 170.864, 27.000], ["M9", 170.864, 31.000], ["M9", 272.864, 19.000], ["M9", 272.864, 23.000], ["M9", 272.864, 27.000], ["M9", 272.864, 31.000], ["M9", 32.864, 69.000], ["M9", 32.864, 73.000], ["M9", 32.864, 77.000], ["M9", 32.864, 81.000], ["M9", 26.864, 69.000], ["M9", 26.864, 73.000], ["M9", 26.864, 77.000], ["M9", 26.864, 81.000], ["M9", 20.864, 69.000], ["M9", 20.864, 73.000], ["M9", 20.864, 77.000], ["M9", 20.864, 81.000], ["M9", 128.864, 69.000], ["M9", 128.864, 73.000], ["M9", 128.864, 77.000], ["M9", 128.864, 81.000], ["M9", 122.864, 69.000], ["M9", 122.864, 73.000], ["M9", 122.864, 77.000], ["M9", 122.864, 81.000], ["M9", 230.864, 69.000], ["M9", 230.864, 73.000], ["M9", 230.864, 77.000], ["M9", 230.864, 81.000], ["M9", 224.864, 69.000], ["M9", 224.864, 73.000], ["M9", 224.864, 77.000], ["M9", 224.864, 81.000], ["M9", 218.864, 69.000], ["M9", 218.864, 73.000], ["M9", 218.864, 77.000], ["M9", 218.864, 81.000], ["M9", 80.864, 119.000], ["M9", 80.864, 123.000], ["M9", 80.864, 127.000], ["M9", 80.864, 131.000], ["M9", 74.864, 119.000], ["M9", 74.864, 123.000], ["M9", 74.864, 127.000], ["M9", 74.864, 131.000], ["M9", 68.864, 119.000], ["M9", 68.864, 123.000], ["M9", 68.864, 127.000], ["M9", 68.864, 131.000], ["M9", 182.864, 119.000], ["M9", 182.864, 123.000], ["M9", 182.864, 127.000], ["M9", 182.864, 131.000], ["M9", 176.864, 119.000], ["M9", 176.864, 123.000], ["M9", 176.864, 127.000], ["M9", 176.864, 131.000], ["M9", 170.864, 119.000], ["M9", 170.864, 123.000], ["M9", 170.864, 127.000], ["M9", 170.864, 131.000], ["M9", 272.864, 119.000], ["M9", 272.864, 123.000], ["M9", 272.864, 127.000], ["M9", 272.864, 131.000]]
