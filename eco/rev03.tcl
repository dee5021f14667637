# Revision 0x03

# ID[1] moves from its tie-low to the tie-high placed beside it. Each move
# names the old driver pin, the new driver pin and every load of the net.
set revision 0x03
set moves {
    {u_reg_port.u_rev_tie_1 L spare_rev_1 H {_109603_ B2}}
}

# Hold the old tie's via
# The release's V1 pad on u_rev_tie_1/L reaches 4 nm past the pin's M1, so
# removing the via would change the M1 mask. The freed pin keeps the via and
# its M2 patch on a net of its own.
set held_pins {
    u_reg_port.u_rev_tie_1 L u_reg_port.rev_tie_1_out
}

# Wiring of the touched nets
# The release wire from _109603_/B2 climbs on M3 at x = 117.261 um to the old
# via. The new one climbs one free column east of spare_rev_1's left edge and
# runs on M2 to the H pin, clear of the held via.
set drawn_wires {
    {u_reg_port.revision\[1\]} {M1 117225 92529 VIA12 117333 92529 VIA23 117333 92691 VIA23 117477 92691 VIA12}
    u_reg_port.rev_tie_1_out {M1 117261 92691 VIA12 RECT -23 -9 0 9}
}
