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

# Port drivers and loads, as the constraints give them in both modes
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# Budgets in shift mode
# The tester holds the functional ports still while it shifts, and the
# constraints time them with their functional budgets.
[[timing.port]]
name = "pix_*"
modes = ["shift"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]

[[timing.port]]
name = "dep_*"
modes = ["shift"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

# Scan ports, a quarter of the shift period each way
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
