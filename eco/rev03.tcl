# Revision 0x03

# ID[1] moves from its tie-low to the tie-high placed beside it. Each move
# names the old driver pin, the new driver pin and every load of the net.
set revision 0x03
set moves {
    {u_reg_port.u_rev_tie_1 L spare_rev_1 H {_109603_ B2}}
}
