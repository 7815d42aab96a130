# global routing capacity
# Metal2 and Metal3 hold most of the cells' pin access, so global routing leaves more of
# them free, which shortens detailed routing. Over the macros only Metal5 is open, so the
# upper layers keep most of their tracks. At 0.5 on Metal3 two gcells at the mouth of the
# west lower channel stayed one track over after 30 iterations.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.45
set_global_routing_layer_adjustment Metal4-Metal5 0.15
