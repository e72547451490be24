include = "signoff/zsc_codec.limits.toml"
design = "designs/zsc_codec.json"

[files]
synth = "build/codec/synth/zsc_codec.v"
def = "build/codec/pnr/results/6_final.def"
gds = "build/codec/pnr/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/zsc_codec.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zsc_codec.shift.sdc"]

# partition ports keep 60% of the period outside
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.000]
output_ns = [0.0, 6.000]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macros/fakeram7_64x28.sv"]

# SRAMs of the other partition, for the bench
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps flops for scan flops after the floorplan and stitches the chains after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "asserted asynchronously, released through the two-stage reset synchronizer"
