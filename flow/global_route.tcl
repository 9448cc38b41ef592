# ============================================================================
# global_route.tcl  Margins of the repair at global route
# ============================================================================

# Repair at global route is the last before detailed routing, which took up
# to 10.7 ps of setup from the global-route estimate in run 025 (phase model
# offset registers, SS). Setup is therefore repaired 15 ps past zero here,
# where most of the gain comes from threshold swaps that add no area.
set ::env(SETUP_SLACK_MARGIN) 15

# The ingress registers' QN nets, which also carry the scan chain, came out
# of detailed routing up to 40 ps over the 320 ps slew limit at SS (run 025,
# try 7), so slew is repaired to 80% of each limit here.
set ::env(SLEW_MARGIN) 20
