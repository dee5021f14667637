# Revision 0x03

set revision 0x03

# ID[1]
# The bit moves from its tie-low to the tie-high placed beside it. A move
# names the old driver pin, the new driver pin and every load of the net.
set moves {
    {u_reg_port.u_rev_tie_1 L spare_rev_1 H {_109603_ B2}}
}

# New nets
# Each names the net, its driver and every spare input that it reaches.
set nets {}

# Spare inputs joined to existing nets
set joins {}

# Design loads moved from one net to another
set loads {}

# busy_last
# The flop keeps busy_last and gives its inverse on QN. Its D is
# NOR2(~sts_busy, cfg_rst), so it resets to 0.
lappend nets {u_reg_port.busy_last_next spare_06_04_NOR2x1_1 Y {spare_06_04_SDFHx1_1 D}}
lappend nets {u_reg_port.busy_last_n spare_06_04_SDFHx1_1 QN {spare_06_04_INVx1_1 A spare_06_04_BUFx2_1 A}}
lappend joins {_002334_ {spare_06_04_NOR2x1_1 A}}
lappend joins {net3470 {spare_06_04_NOR2x1_1 B}}
lappend joins {clknet_3_2__leaf_cfg_clk_regs {spare_06_04_SDFHx1_1 CLK}}
lappend joins {net3951 {spare_06_04_SDFHx1_1 SE}}

# Fall of the synchronized BUSY, inverted
lappend nets {u_reg_port.busy_last spare_06_04_INVx1_1 Y {spare_06_04_NAND2x1_1 A}}
lappend nets {u_reg_port.busy_fall_n spare_06_04_NAND2x1_1 Y {spare_06_05_AOI21x1_1 A1}}
lappend joins {_002334_ {spare_06_04_NAND2x1_1 B}}

# status_write and done_clear
# STATUS and ERROR differ only in reg_addr[2], so the STATUS decode is
# NAND2 of the two nets that the STATUS read of BUSY already uses.
lappend nets {u_reg_port.status_select_n spare_06_05_NAND2x1_1 Y {spare_06_05_OAI21x1_1 A1 spare_06_05_NOR2x1_1 A}}
lappend nets {u_reg_port.write_one_n spare_06_05_NAND2x1_2 Y {spare_06_05_OAI21x1_1 A2}}
lappend joins {_048727_ {spare_06_05_NAND2x1_1 A}}
lappend joins {net3474 {spare_06_05_NAND2x1_1 B}}
lappend joins {_049377_ {spare_06_05_NAND2x1_2 A}}
lappend joins {net294 {spare_06_05_NAND2x1_2 B}}

# done
# D = AOI21(~set, ~(done & ~done_clear), cfg_rst) keeps done, so QN gives
# its inverse and the flop resets to 0.
lappend nets {u_reg_port.done_next spare_06_05_AOI21x1_1 Y {spare_06_05_SDFHx1_1 D}}
lappend nets {u_reg_port.done_n spare_06_05_SDFHx1_1 QN {spare_06_05_INVx1_1 A spare_06_05_NOR2x1_1 B spare_06_05_BUFx2_1 A}}
lappend nets {u_reg_port.done spare_06_05_INVx1_1 Y {spare_06_05_OAI21x1_1 B}}
lappend nets {u_reg_port.done_hold_n spare_06_05_OAI21x1_1 Y {spare_06_05_AOI21x1_1 A2}}
lappend joins {net3470 {spare_06_05_AOI21x1_1 B}}
lappend joins {clknet_3_2__leaf_cfg_clk_regs {spare_06_05_SDFHx1_1 CLK}}
lappend joins {net3949 {spare_06_05_SDFHx1_1 SE}}

# read_data[1]
# The DONE term joins bit 1 of the read data after the existing decode,
# qualified by the read take (_048745_), ahead of the buffer to the register.
lappend nets {u_reg_port.status_done spare_06_05_NOR2x1_1 Y {spare_06_05_AOI21x1_2 A2}}
lappend nets {u_reg_port.read_data_1_n spare_06_05_AOI21x1_2 Y {spare_06_05_INVx1_2 A}}
lappend nets {u_reg_port.read_data_1 spare_06_05_INVx1_2 Y {}}
lappend joins {_048745_ {spare_06_05_AOI21x1_2 A1}}
lappend joins {_016299_ {spare_06_05_AOI21x1_2 B}}
lappend loads {place1903 A _016299_ u_reg_port.read_data_1}

# Scan chain joins
# The two flops join the nearest of the shorter chains, 4 and 5, each
# between two flops of one clk leaf, and each chain gains one flop. The
# cfg_clk flop launches 90 ps (FF) to 150 ps (SS) ahead of the clk flop after
# it, and the clusters hold no lockup latch, so each step runs through a line
# of spare cells for hold. XOR2x2 with B low is a buffer, and NOR2x1 and
# AOI21x1 with their other inputs low are inverters.

# Chain 4, between g_lane[0].u_lane.point_s1[73] and point_s1[79]
lappend joins {_007015_ {spare_06_04_SDFHx1_1 SI}}
lappend nets {scan_hold_4_1 spare_06_04_BUFx2_1 Y {spare_06_04_BUFx2_2 A}}
lappend nets {scan_hold_4_2 spare_06_04_BUFx2_2 Y {spare_06_04_XOR2x2_1 A}}
lappend nets {scan_hold_4_3 spare_06_04_XOR2x2_1 Y {spare_07_04_BUFx2_1 A}}
lappend nets {scan_hold_4_4 spare_07_04_BUFx2_1 Y {spare_07_04_BUFx2_2 A}}
lappend nets {scan_hold_4_5 spare_07_04_BUFx2_2 Y {spare_07_04_XOR2x2_1 A}}
lappend nets {scan_hold_4_6 spare_07_04_XOR2x2_1 Y {spare_07_04_INVx1_1 A}}
lappend nets {scan_hold_4_7 spare_07_04_INVx1_1 Y {spare_07_04_INVx1_2 A}}
lappend nets {scan_hold_4_8 spare_07_04_INVx1_2 Y {spare_07_04_NOR2x1_1 A}}
lappend nets {scan_hold_4_9 spare_07_04_NOR2x1_1 Y {spare_07_04_NOR2x1_2 A}}
lappend nets {scan_hold_4_10 spare_07_04_NOR2x1_2 Y {spare_07_04_AOI21x1_1 B}}
lappend nets {scan_hold_4_11 spare_07_04_AOI21x1_1 Y {spare_07_04_AOI21x1_2 B}}
lappend nets {scan_hold_4_12 spare_07_04_AOI21x1_2 Y {}}
lappend loads {{g_lane\[0\].u_lane.point_s1\[79\]$_DFF_P_} SI _007015_ scan_hold_4_12}

# Chain 5, between u_pass_sched.g_pass[6].u_pass.north[28] and north[60]
lappend joins {_008190_ {spare_06_05_SDFHx1_1 SI}}
lappend nets {scan_hold_5_1 spare_06_05_BUFx2_1 Y {spare_06_05_BUFx2_2 A}}
lappend nets {scan_hold_5_2 spare_06_05_BUFx2_2 Y {spare_06_05_XOR2x2_1 A}}
lappend nets {scan_hold_5_3 spare_06_05_XOR2x2_1 Y {spare_07_05_BUFx2_1 A}}
lappend nets {scan_hold_5_4 spare_07_05_BUFx2_1 Y {spare_07_05_BUFx2_2 A}}
lappend nets {scan_hold_5_5 spare_07_05_BUFx2_2 Y {spare_07_05_XOR2x2_1 A}}
lappend nets {scan_hold_5_6 spare_07_05_XOR2x2_1 Y {spare_07_05_INVx1_1 A}}
lappend nets {scan_hold_5_7 spare_07_05_INVx1_1 Y {spare_07_05_INVx1_2 A}}
lappend nets {scan_hold_5_8 spare_07_05_INVx1_2 Y {spare_07_05_NOR2x1_1 A}}
lappend nets {scan_hold_5_9 spare_07_05_NOR2x1_1 Y {spare_07_05_NOR2x1_2 A}}
lappend nets {scan_hold_5_10 spare_07_05_NOR2x1_2 Y {spare_08_05_BUFx2_1 A}}
lappend nets {scan_hold_5_11 spare_08_05_BUFx2_1 Y {spare_08_05_BUFx2_2 A}}
lappend nets {scan_hold_5_12 spare_08_05_BUFx2_2 Y {}}
lappend loads {{u_pass_sched.g_pass\[6\].u_pass.north\[60\]$_DFF_P_} SI _008190_ scan_hold_5_12}

# Spots kept out of the touched nets' routing
# Each is a corner-spacing fault between a touched and a held net that
# sign-off's routing check found in R36, given as layer, x and y in um.
set route_keepouts {
    M2 125.089 100.917
    M2 117.714 89.433
    M2 110.869 93.861
    M3 109.395 90.894
    M3 133.407 79.229
    M3 128.907 76.512
    M3 109.071 102.661
    M3 121.131 98.093
    M3 121.995 101.077
    M3 116.379 92.244
    M3 136.827 104.141
    M3 113.427 93.499
}
