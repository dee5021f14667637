include = "signoff/qpd.limits.toml"
design = "design.json"
patience = 4

# The final database; an earlier stage can be judged with -D final=...
[vars]
final = "build/qpd/6_final"

[files]
synth = "build/qpd/1_synth.v"
odb = "$final.odb"
gds = "$final.gds"

# Functional mode
[[mode]]
name = "func"
sdc = ["constraints/qpd_func.sdc"]

# Scan shift mode
[[mode]]
name = "shift"
sdc = ["constraints/qpd_shift.sdc"]

# Clock gating rules
# The bench binds probes into the ICG cells and the field band macros, so it
# runs for coverage and mutants but not in gatesim or at a release.
[[extra_bench]]
top = "qpd_tb"
files = ["tb/qpd_tb.sv", "tb/gate_rules.sv"]
plusargs = ["+test=idle", "+test=autofocus", "+test=mixed +seed=4"]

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

# Scan ports, a quarter of the shift period each way in shift mode and the
# depth port's budget in functional mode
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

# Lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clk and cfg_clk"

# Unread inputs
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "the register port takes word addresses, and the interface ignores address bits 1 and 0"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the tester sets scan_mode in shift mode, and every clock gate takes its test enable from scan_en"

# Crossings between clk and cfg_clk
[[crossing]]
scheme = "synchroniser"
from = ["stripe_busy", "u_cfg_sync.copy_req", "u_cfg_sync.err_toggle", "u_cfg_sync.end_toggle", "u_cfg_sync.u_ack_sync.d"]
reason = "handshake bits of the configuration transfer, the stripe status, and the toggles of the error and stripe end events, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.xfer_width", "u_cfg_sync.xfer_height", "u_cfg_sync.xfer_passes", "u_cfg_sync.xfer_range_shift", "u_cfg_sync.xfer_conf_shift", "u_cfg_sync.xfer_range"]
reason = "the transfer register holds still from its load until the synchronized request has been acknowledged, and clk loads it only on that handshake"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_clk.release_q"]
modes = ["func"]
reason = "the clk reset pin, captured by its synchronizer"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_rst_cfg.release_q"]
modes = ["func"]
reason = "the cfg_clk reset pin, captured by its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_clk.release_q"]
modes = ["shift"]
reason = "the clk reset pin in shift mode, where scan_en is free and the tester holds the pin high, captured by the same synchronizer"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_rst_cfg.release_q"]
modes = ["shift"]
reason = "the cfg_clk reset pin in shift mode, where scan_en is free and the tester holds the pin high, captured by the same synchronizer"

[[crossing]]
scheme = "reset"
from = ["cfg_rst"]
reason = "the cfg_clk domain's reset, synchronized into clk, where it clears only the clk side of the error and stripe end crossings: their toggles, pending events and hold counters"
