include = "signoff/zsc_bank.limits.toml"
design = "designs/zsc_bank.json"

[files]
synth = "build/bank/synth/zsc_bank.v"
def = "build/bank/pnr/results/6_final.def"
gds = "build/bank/pnr/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/zsc_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zsc_bank.shift.sdc"]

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
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

# SRAMs of the other partition, for the bench
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macros/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps flops for scan flops after the floorplan and stitches the chains after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "asserted asynchronously, released through the two-stage reset synchronizer"

[[allow]]
what = "unread_input"
names = ["cfg_data[28]", "cfg_data[29]", "cfg_data[30]", "cfg_data[31]"]
reason = "the bank's configuration words are at most 28 bits wide; the shared configuration bus carries 32"
