# routing
# fill after detailed routing is plain filler, since decap cells added there can break
# spacing to the wires
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/grt_layers.tcl
