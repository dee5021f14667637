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

# Registers that synthesis recodes or folds
# The rtl check of R49 found no partner for these registers in the final
# netlist. Their next states are left to the check's random runs.
[[retimed]]
registers = [
    "g_lane[0].u_lane.g_divide[7].g_step.triple_stage[0]",
    "u_pass_sched.g_pass[1].u_pass.pair_last[4]",
    "u_pass_sched.g_pass[1].u_pass.pair_last[3]",
    "u_pass_sched.g_pass[1].u_pass.pair_last[2]",
    "u_pass_sched.g_pass[1].u_pass.pair_last[1]",
    "u_pass_sched.g_pass[1].u_pass.pair_last[0]", "u_pass_sched.pass_span[1]",
    "u_pass_sched.pass_span[0]", "u_conf_unit.step_seen[3]",
    "u_conf_unit.step_seen[2]", "u_conf_unit.step_seen[0]", "u_shift_est.valid[2]",
    "u_shift_est.emit[15]", "u_shift_est.emit[14]", "u_shift_est.emit[13]",
    "u_shift_est.emit[12]", "u_shift_est.emit[11]", "u_shift_est.emit[10]",
    "u_shift_est.emit[9]", "u_shift_est.emit[8]", "u_shift_est.emit[7]",
    "u_shift_est.emit[6]", "u_shift_est.emit[5]", "u_shift_est.emit[4]",
    "u_shift_est.emit[3]", "u_shift_est.emit[2]", "u_shift_est.emit[1]",
    "u_shift_est.group_best[2]", "u_shift_est.group_best[93]",
    "u_shift_est.divisor[82]", "u_shift_est.divisor[81]",
    "u_shift_est.g_divide[1].remainder_q[1]", "u_shift_est.g_divide[1].remainder_q[0]",
    "u_shift_est.g_divide[2].remainder_q[1]", "u_shift_est.g_divide[2].remainder_q[0]",
    "u_shift_est.g_divide[3].remainder_q[1]", "u_shift_est.g_divide[3].remainder_q[0]",
    "u_shift_est.g_divide[4].remainder_q[1]", "u_shift_est.g_divide[4].remainder_q[0]",
    "u_row_store.mem_addr[10]", "u_row_store.mem_addr[9]", "u_row_store.mem_addr[8]",
    "u_row_store.mem_addr[7]", "u_row_store.mem_addr[6]", "u_row_store.mem_addr[16]",
    "u_row_store.mem_addr[15]", "u_row_store.mem_addr[14]", "u_row_store.mem_addr[13]",
    "u_row_store.mem_addr[12]", "u_row_store.mem_addr[22]", "u_row_store.mem_addr[21]",
    "u_row_store.mem_addr[20]", "u_row_store.mem_addr[19]", "u_row_store.mem_addr[18]",
    "u_phase_split.read_address[5]", "u_phase_split.read_address[4]",
    "u_phase_split.read_address[3]", "u_phase_split.read_address[2]",
    "u_phase_split.read_address[1]", "u_phase_split.read_address[0]",
    "u_pix_in.state[1]", "u_pix_in.state[0]", "u_pix_in.last_col[1]",
    "u_pix_in.last_col[0]", "u_pix_in.last_row[0]",
    "u_pass_sched.g_pass[1].u_pass.pair_last[5]",
    "u_pass_sched.g_pass[2].u_pass.south_addr[7]",
    "u_pass_sched.g_pass[4].u_pass.south_addr[7]",
    "u_pass_sched.g_pass[6].u_pass.south_addr[7]",
    "u_pass_sched.g_pass[8].u_pass.south_addr[7]", "u_shift_est.diff_en",
    "u_shift_est.group_best[3]", "u_shift_est.group_best[49]", "u_row_store.mem_ce[1]",
    "u_row_store.mem_we[1]", "u_row_store.mem_addr[11]", "u_row_store.mem_ce[2]",
    "u_row_store.mem_we[2]", "u_row_store.mem_addr[17]", "u_row_store.mem_ce[3]",
    "u_row_store.mem_we[3]", "u_row_store.mem_addr[23]",
    "u_phase_split.read_address[6]", "u_pix_in.state[2]",
    "g_lane[1].u_lane.g_divide[9].g_step.triple_stage[0]",
    "g_lane[1].u_lane.g_divide[8].g_step.triple_stage[0]",
    "g_lane[1].u_lane.triple_q[57]",
    "g_lane[1].u_lane.g_divide[7].g_step.triple_stage[0]",
    "g_lane[0].u_lane.g_divide[9].g_step.triple_stage[0]",
    "g_lane[0].u_lane.g_divide[8].g_step.triple_stage[0]",
    "g_lane[0].u_lane.triple_q[57]"
]
reason = "the final netlist of R49 has no register of these names: Yosys recodes the pixel port's state machine to one-hot (synthesis log), and removes or merges the rest, which was not traced register by register; what they feed rests on the check's random runs"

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
