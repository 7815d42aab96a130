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

# channel mouths
# Each channel's read returns turn into the centre column at its mouth, where they cross
# the logic placed against the macro column, and the overflow left after the extra
# iterations sits there (r20, and r22 at the mouth of buffer channel 3: about a dozen
# gcells one track over on Metal3, Metal4 and Metal5, beside the first rotation element).
# Those layers keep less in reserve over each mouth, 60 um either side of the column edge,
# so that their tracks are given to global routing.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_centre [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
set mouths 0
foreach lower $macro_boxes {
  foreach upper $macro_boxes {
    set gap [expr {([$upper yMin] - [$lower yMax]) / double($dbu)}]
    if {[$upper xMin] != [$lower xMin] || $gap < 50.0 || $gap > 150.0} {
      continue
    }
    if {[$lower xMax] < $core_centre} {
      set edge [$lower xMax]
    } else {
      set edge [$lower xMin]
    }
    set box [list [expr {$edge / double($dbu) - 60.0}] [expr {[$lower yMax] / double($dbu)}] \
      [expr {$edge / double($dbu) + 60.0}] [expr {[$upper yMin] / double($dbu)}]]
    set_global_routing_region_adjustment $box -layer Metal3 -adjustment 0.25
    set_global_routing_region_adjustment $box -layer Metal4 -adjustment 0.0
    set_global_routing_region_adjustment $box -layer Metal5 -adjustment 0.0
    puts "channel mouth: $box"
    incr mouths
  }
}
if {$mouths != 4} {
  utl::error FLW 951 "found $mouths channel mouths between the macros, expected 4"
}
