# global routing capacity
# Metal2 and Metal3 hold most of the cells' pin access, so global routing leaves more of
# them free; this halves detailed routing at this size. Over the macros only Metal5 is
# open, so the upper layers keep most of their tracks.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
