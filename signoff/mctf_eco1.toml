include = "signoff/mctf.limits.toml"
name = "mctf_eco1"

# The patched copy that make eco1-src writes, with its paths from the project root
design = "build/eco1/design.json"

[files]
synth = "build/eco1/synth/synth.v"
odb = "build/eco1/flow/final.odb"
gds = "build/eco1/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mctf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mctf_shift.sdc"]

# The kit's fakeram models OR each write into the old word, so the project's plain-write models stand in.
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after synthesis and the chains are stitched by placement"

# Port bits that the interface specification fixes at zero, and inputs the block never reads
[[allow]]
what = "constant_output"
names = ["m_pix_tdata[10]", "m_pix_tdata[11]", "m_pix_tdata[12]", "m_pix_tdata[13]", "m_pix_tdata[14]", "m_pix_tdata[15]",
  "m_pix_tdata[26]", "m_pix_tdata[27]", "m_pix_tdata[28]", "m_pix_tdata[29]", "m_pix_tdata[30]", "m_pix_tdata[31]",
  "m_pix_tuser[0]"]
reason = "output pixel beats carry 10-bit samples in bits 9:0 and 25:16, every other data bit and tuser[0] are 0 (interface specification, Pixel output)"

[[allow]]
what = "constant_output"
names = ["m_hist_tdata[253]", "m_hist_tdata[254]", "m_hist_tdata[255]"]
reason = "bits 253 to 255 of every request, write-back and flush beat are zero (interface specification, History links)"

[[allow]]
what = "unread_input"
names = ["s_pix_tlast", "s_hist_tlast"]
reason = "the block counts the beats of tiles, packets and answers, so tlast carries nothing it needs (interface specification, Pixel input)"

[[allow]]
what = "unread_input"
names = ["s_pix_tdata[10]", "s_pix_tdata[11]", "s_pix_tdata[12]", "s_pix_tdata[13]", "s_pix_tdata[14]", "s_pix_tdata[15]",
  "s_hist_tdata[252]", "s_hist_tdata[253]", "s_hist_tdata[254]", "s_hist_tdata[255]"]
reason = "pixel samples are 10 bits and configuration registers at most 8, and history beats hold 21 samples in bits 251:0 (interface specification, Pixel input and History links)"

# Metal-only change of the release 1.1 final database
# Every signal layer may carry the new connections, so only the power layers are held
# unchanged here. Placement and base layers hold the cells where they were.
[frozen]
start = "build/flow/final.odb"
keep = ["base_layers", "placement", "ports", "pins", "outline"]
layers = ["M8", "V8", "M9"]
reason = "release 1.2 adds chroma bypass as a metal-only change with the release 1.1 spare cells: no cell is added, removed, moved or resized, the power straps on M8 and M9 stay, and the signal layers M1 to M7 carry the new connections"

# No cell may change, and only the nets of the change are routed again
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# About 24 select loads, four flip-flops and their clock, scan and hold nets: 40 to 60 nets
# expected, with room for spares placed apart from their loads
[[goal]]
figure = "nets_rerouted"
max = 150
