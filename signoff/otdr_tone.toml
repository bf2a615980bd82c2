include = "signoff/otdr_tone.limits.toml"
design = "designs/otdr_tone.json"

[files]
synth = "build/otdr_tone/1_synth.v"
odb = "build/otdr_tone/5_dpl.odb"

[[mode]]
name = "func"
sdc = ["constraints/otdr_tone.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/otdr_tone.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after synthesis and the chains are stitched in the layout"
