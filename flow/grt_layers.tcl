# global routing capacity
# Metal2 and Metal3 hold most of the cells' pin access, so global routing leaves more of
# them free, which shortens detailed routing. Over the macros only Metal5 is open, so the
# upper layers keep most of their tracks. At 0.45 on Metal3 and 0.15 on Metal4 and Metal5,
# eleven gcells at the mouth of the west column's second channel stayed one track over on
# Metal3 and Metal5 after 30 iterations, with the hold buffers of a 4-bit back substitution
# state; at these values they cleared by the fifteenth.
set_global_routing_layer_adjustment Metal2 0.60
set_global_routing_layer_adjustment Metal3 0.40
set_global_routing_layer_adjustment Metal4-Metal5 0.10
