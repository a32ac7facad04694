# dcg flow constraints

# Place and repair against func with the scan controls free, so that shift paths get hold repair too.
set scan_controls_free 1
source $::env(DCG_FUNC_SDC)

# Limit fanout for repair
# A clk-end buffer with 35 loads reached 349 ps at SS after routing
# (top-signoff-6). Sign-off sets no fanout limit, so this binds only the flow.
set_max_fanout 24 [current_design]
