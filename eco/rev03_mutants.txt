# Hand mutants of revision 0x03's DONE logic, run by make metal-eco-mutants
# The command's mutant draw places none in this logic (record R39), so these
# cover it. Each line: name :: text in the patched rtl/reg_port.sv :: its
# replacement :: what it breaks. The text must occur exactly once.
m01 :: status_write & reg_wdata[1] :: status_write & reg_wdata[0] :: clear on bit 0 instead of bit 1
m02 :: assign done_clear = status_write & reg_wdata[1] :: assign done_clear = status_write :: a write of 0 clears too
m03 :: | (busy_last & ~sts_busy) :: | (~busy_last & sts_busy) :: set on the rise of BUSY, not its fall
m04 :: done <= (done & ~done_clear) | (busy_last & ~sts_busy); :: done <= (busy_last & ~sts_busy); :: not sticky
m05 :: (done & ~done_clear) :: done :: a clear does nothing
m06 :: done <= (done & ~done_clear) | (busy_last & ~sts_busy); :: done <= (done | (busy_last & ~sts_busy)) & ~done_clear; :: a clear wins in the setting edge
m07 :: done <= 1'b0; :: done <= 1'b1; :: DONE resets to 1
m08 :: (index == ADDR_STATUS); :: (index == ADDR_ERROR); :: the clear is decoded at the ERROR address
m09 :: {done, sts_busy} :: {sts_busy, done} :: BUSY and DONE swapped in the read
m10 :: busy_last <= sts_busy; :: busy_last <= 1'b1; :: busy_last stuck at 1
m11 :: busy_last <= 1'b0; :: busy_last <= 1'b1; :: busy_last resets to 1
m12 :: assign done_clear = status_write & reg_wdata[1] :: assign done_clear = take_write & reg_wdata[1] :: a write of bit 1 to any register clears
