# routing
# fill after detailed routing is plain filler, since decap cells added there can break
# spacing to the wires
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/grt_layers.tcl

# the closing stage places diodes beside gates still over the antenna ratio, so the
# router's own repair rounds after detailed routing (about 25 minutes each) are skipped
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Global routing may end with a few gcells one track over, which detailed routing then
# clears on the real tracks that the reserve above holds back. The routing check of the
# sign-off judges the result.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
