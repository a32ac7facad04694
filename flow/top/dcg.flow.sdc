# dcg flow constraints

# Place and repair against func with the scan controls free, so that shift paths get hold repair too.
set scan_controls_free 1
source $::env(DCG_FUNC_SDC)

