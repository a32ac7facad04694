# dcg flow constraints

# Clock plan switch
# 1 feeds the hub's gate from the clock branch above its leaf and gives the
# tiles' resets a branch of their own (flow/top/cts.tcl); 0 gives the
# release's tree. With it the hold cells of a routed pass fell from 9,503 to
# 5,460, but sign-off's clocks and slack groups failed on that pass
# (scratch run top-eco-5, sign-off run top-signoff-hub5,
# runs/top_hub_pass.rst): sign-off times the top with the tiles' views, so
# its port budgets count from the mean over the top's own registers, which
# the hub's 5,690 pull early with it, while the port registers stay late on
# their trunks (up to 96 ps from that mean at SS, against 50). At 1 the
# port registers' trunks now move with the hub (below); the first clean pass
# so built (make-signoff-8) failed sign-off's port window by 8.3 ps on the
# read-back registers, which now get a later branch of their own.
# The clock tree stage reads it from here.
set ::dcg_hub_feed 1
# With the switch at 1 the port registers' trunks move with the hub
# (flow/top/cts.tcl): delay buffers taken out of the register tree's trunk,
# the code bank's gate fed from its leaf, and more copies of the delay buffer
# on the hub's feed, to centre the port registers on the mean. Judged after
# the tree on placement parasitics (top-hub-11, runs/top_hub_pass.rst) and
# routed in make-signoff-8.
set ::dcg_regs_trunk_cut 3
set ::dcg_hub_feed_extra 2

# Place and repair against func with the scan controls free, so that shift paths get hold repair too.
set scan_controls_free 1
source $::env(DCG_FUNC_SDC)


# Output ports are repaired to 250 ps, not the 320 ps of the specification:
# the code bank's port registers drive them across the east strip, and the
# route stage's repair, which keeps a fifth in hand on global-route
# parasitics, still let code[823] reach 352.5 ps after detailed routing
# (fourth pass, top-signoff-9), about 1.4 times its estimate, as on the weak
# drivers of the third pass. 250 ps less a fifth, times 1.4, is 280 ps.
set_max_transition 250 [all_outputs]
