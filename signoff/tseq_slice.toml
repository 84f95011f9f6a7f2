include = "signoff/tseq_slice.limits.toml"
design = "designs/tseq_slice.json"

[files]
synth = "build/tseq_slice/synth/tseq_slice.v"
def = "build/tseq_slice/final.def"
gds = "build/tseq_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tseq_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tseq_slice.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tseq_slice.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/tseq_slice.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en_i = 0 }
ports = ["scan_in_i*", "scan_out_o*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL carries the scan ports unconnected"
