# WINDOW_ERRORS CHANGE ON THE ROUTED LAYOUT
# The new paths are repaired to a setup margin of 10 ps, about the timing
# spread between the change's extraction and sign-off's seen on the route ECO
# stage. Hold takes the route ECO stage's margin (ECO_HOLD_MARGIN). Margins in
# ps.
export WINDOW_ERRORS_SETUP_MARGIN = 10

# grt stops after the global route, to read timing and congestion first
export WINDOW_ERRORS_STOP_AFTER ?= none
