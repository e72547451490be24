include = "signoff/zsc_top.limits.toml"
name = "zsc_top-eco2"
design = "designs/zsc_top_eco2.json"

[files]
synth = "build/eco2/synth/zsc_top.v"
def = "build/eco2/pnr/results/6_final.def"
gds = "build/eco2/pnr/results/6_final.gds"

# ECO 2 is a patch of the ECO 1 revision's routed layout
[frozen]
start = "build/eco1/pnr/results/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_scoreboard.evict_wait_q*"]
reason = "the four new flags are sinks added to existing clk leaves; no clock buffer is added, moved or resized"

[[goal]]
figure = "eco_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 200

[[mode]]
name = "func"
sdc = ["constraints/zsc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zsc_top.shift.sdc"]

# budgets that the specification leaves open: scan ports, and every port in shift mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.000]
output_ns = [0.0, 4.000]

# hardened partitions, with the views that their own runs write
[[macro]]
name = "zsc_bank"
lef = "build/bank/views/zsc_bank.lef"
gds = "build/bank/pnr/results/6_final.gds"
lib = { slow = "build/bank/views/zsc_bank_slow.lib", typical = "build/bank/views/zsc_bank_typical.lib", fast = "build/bank/views/zsc_bank_fast.lib" }

[[macro]]
name = "zsc_codec"
lef = "build/codec/views/zsc_codec.lef"
gds = "build/codec/pnr/results/6_final.gds"
lib = { slow = "build/codec/views/zsc_codec_slow.lib", typical = "build/codec/views/zsc_codec_typical.lib", fast = "build/codec/views/zsc_codec_fast.lib" }

# SRAMs inside the partitions
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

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

# register bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.req_q"]
reason = "four-phase request from hclk, through a two-stage synchronizer into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.ack_q"]
reason = "four-phase acknowledge from clk, through a two-stage synchronizer into hclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stage2"]
reason = "the core's reset state, through a two-stage synchronizer into hclk, which ends accesses with ERROR while the core is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.write_q", "u_reg_bridge.addr_q", "u_reg_bridge.wdata_q"]
reason = "held while the request is up; the clk side reads them only once its synchronizer has passed the request on"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.rdata_q"]
reason = "held while the acknowledge is up; the hclk side reads it only once its synchronizer has passed the acknowledge on"

# resets
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_bank*.rst_n", "u_codec.rst_n"]
reason = "each partition releases rst_n through a two-stage synchronizer of its own, which the partition's own run checks as a reset crossing"

[[crossing]]
scheme = "other"
from = ["hreset_n"]
to = ["u_ahb_slave.phase_q"]
reason = "AHB-Lite releases hreset_n synchronously to hclk (Interface specification, section Clocks and resets), so the address phase register takes the release as a synchronous reset and holds a transfer of the first cycle after it; an asynchronous assertion only clears it a cycle early or late while the slave goes into reset"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_bank*.scan_in", "u_codec.scan_in"]
modes = ["func"]
reason = "in func scan_en is 0, so no scan flop takes what the scan inputs carry; the constraints leave their setup unchecked there, which makes them asynchronous, and the shift mode times the chains"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hreset_n"]
reason = "asserted asynchronously, released through the two-stage reset synchronizer of each level and clock"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]"]
reason = "every register is a 32-bit word on a word address, and an access of another size ends with ERROR by ahb_hsize alone, so the two byte-address bits select nothing"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ both start a transfer and IDLE and BUSY both start none, so ahb_htrans[1] alone decides"
