include = "signoff/qpd.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/qpd/1_synth.v"
odb = "build/qpd/6_final.odb"
gds = "build/qpd/6_final.gds"

# Functional mode
[[mode]]
name = "func"
sdc = ["constraints/qpd_func.sdc"]

# Scan shift mode
[[mode]]
name = "shift"
sdc = ["constraints/qpd_shift.sdc"]

# Typical-only macros with own models
[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# Scan chains
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis"
