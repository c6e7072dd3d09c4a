# ==============================================================================
# pre_cts.tcl : TDO clock inverter kept off the tck tree
# ==============================================================================

# The TDO register takes tck from the pad through its own inverter, so that
# tdo meets its output budget. The inverter leaves the pad's net while the
# tree is built, and post_cts.tcl puts it back on the pad. Synthesis marks it
# dont_touch, which is lifted for the move.
set block [ord::get_db_block]
set tdo_inverter [$block findInst {u_tdo\/u_clock_inv}]
$tdo_inverter setDoNotTouch 0
[$tdo_inverter findITerm A] disconnect
