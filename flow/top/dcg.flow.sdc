# dcg flow constraints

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
