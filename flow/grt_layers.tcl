# global routing capacity
# Metal2 and Metal3 hold most of the cells' pin access, so global routing leaves more of
# them free, which shortens detailed routing. Over the macros only Metal5 is open, so the
# upper layers keep most of their tracks. At 0.45 on Metal3 and 0.15 on Metal4 and Metal5,
# eleven gcells at the mouth of the west column's second channel stayed one track over on
# Metal3 and Metal5 after 30 iterations, with the hold buffers of a 4-bit back substitution
# state, and at 0.40 and 0.10 they cleared by the fifteenth. With release 1.2's netlist
# about a dozen gcells at the mouth of the east column's second channel stayed one track
# over at 0.40 and 0.10 (runs r20 and r22), beside the first rotation element, hence 0.35
# and 0.05. A reserve set for the mouths alone (set_global_routing_region_adjustment)
# counted Metal4 and Metal5 over the macros as free and was dropped.
set_global_routing_layer_adjustment Metal2 0.60
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4-Metal5 0.05

