include = ["signoff/otdr_top.limits.toml", "signoff/otdr_top.power.toml", "signoff/otdr_top.coverage.toml"]
design = "designs/otdr_top.json"

[files]
synth = "build/otdr_top/1_synth.v"
odb = "build/otdr_top/8_eco.odb"
gds = "build/otdr_top/7_final.gds"

[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot"]
reason = "AXI4-Lite protection bits are ignored, as the interface states"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "addresses are byte addresses whose bits 1:0 are ignored, as the interface states"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_block_sync.u_first"]
modes = ["func"]
reason = "block reset into its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["axi_aresetn"]
to = ["u_reset.u_axi_sync.u_first"]
modes = ["func"]
reason = "AXI reset into its two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["scan_in"]
modes = ["func"]
reason = "scan_in reaches only SI pins, which capture nothing while scan_en is 0, so setup through it is false in functional mode"

# Setup through the scan ports is a false path in functional mode, where nothing captures
# scan_in or reads scan_out.

# drivers and loads of the clock, reset and test ports
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/otdr_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/otdr_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/fakeram7_256x32.sv"]

[[macro]]
name = "otdr_tone"
lef = "build/otdr_tone/views/otdr_tone.lef"
gds = "build/otdr_tone/7_final.gds"
lib = { slow = "build/otdr_tone/views/otdr_tone_SS.lib", fast = "build/otdr_tone/views/otdr_tone_FF.lib", typical = "build/otdr_tone/views/otdr_tone_TT.lib" }

[[macro]]
name = "otdr_combiner"
lef = "build/otdr_combiner/views/otdr_combiner.lef"
gds = "build/otdr_combiner/7_final.gds"
lib = { slow = "build/otdr_combiner/views/otdr_combiner_SS.lib", fast = "build/otdr_combiner/views/otdr_combiner_FF.lib", typical = "build/otdr_combiner/views/otdr_combiner_TT.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_tone*/scan_in" = 0, "u_combiner/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after synthesis and the chains are stitched in the layout, which rewires the partitions' scan_in pins; in functional mode they are never read"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches end the top's own chain runs, transparent while clk is low"
