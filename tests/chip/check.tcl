read_db $::env(CHIP_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set beq [$block findInst u_beq]
if {$beq == "NULL"} {
  puts "CHIP FAIL: no block instance u_beq"
  exit 1
}

# unrouted nets
set nets 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr nets
  if {[$net getWire] == "NULL"} {
    lappend unrouted [$net getName]
  }
}
foreach name [lrange $unrouted 0 19] {
  puts "unrouted net $name"
}

# block pins reached
# A pin counts as reached when a wire or via shape of its net on the pin layer overlaps
# the pin or abuts it along an edge, because the router meets an edge pin at the block
# outline.
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set pins 0
set pin_boxes {}
set missed {}
foreach iterm [$beq getITerms] {
  if {[$iterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pins
  set pin_box [$iterm getBBox]
  set pin_layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  lappend pin_boxes [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
  set net [$iterm getNet]
  set reached 0
  if {$net != "NULL" && [$net getWire] != "NULL"} {
    set wire_paths [odb::dbWirePathItr]
    $wire_paths begin [$net getWire]
    while {!$reached && [$wire_paths getNextPath $path]} {
      while {[$wire_paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set boxes {}
          foreach box [$shape getViaBoxes] {
            if {[$box getTechLayer] == $pin_layer} {
              lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
          }
        } elseif {[$shape getTechLayer] == $pin_layer} {
          set boxes [list [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
        } else {
          set boxes {}
        }
        foreach box $boxes {
          lassign $box x0 y0 x1 y1
          set overlap_x [expr {min($x1, [$pin_box xMax]) - max($x0, [$pin_box xMin])}]
          set overlap_y [expr {min($y1, [$pin_box yMax]) - max($y0, [$pin_box yMin])}]
          if {$overlap_x >= 0 && $overlap_y >= 0 && $overlap_x + $overlap_y > 0} {
            set reached 1
          }
        }
      }
    }
  }
  if {!$reached} {
    lappend missed [[$iterm getMTerm] getName]
  }
}
foreach name [lrange $missed 0 19] {
  puts "block pin $name not reached"
}

# routing violations
# The router keeps its final markers in the database, and those within 5 um of a block
# signal pin are counted apart.
set category [$block findMarkerCategory DRC]
if {$category == "NULL"} {
  puts "CHIP FAIL: the router left no DRC marker category"
  exit 1
}
set markers {}
set categories [list $category]
while {[llength $categories] > 0} {
  set categories [lassign $categories current]
  lappend categories {*}[$current getMarkerCategories]
  lappend markers {*}[$current getMarkers]
}
set violations [$category getMarkerCount]
if {[llength $markers] != $violations} {
  puts "CHIP FAIL: read [llength $markers] of $violations DRC markers"
  exit 1
}

set near_distance [expr {5 * $dbu}]
set near_pins 0
set listed 0
foreach marker $markers {
  set box [$marker getBBox]
  set layer [$marker getTechLayer]
  set layer_name [expr {$layer == "NULL" ? "-" : [$layer getName]}]
  set near 0
  foreach pin_box $pin_boxes {
    lassign $pin_box x0 y0 x1 y1
    if {[$box xMin] <= $x1 + $near_distance && [$box xMax] >= $x0 - $near_distance &&
        [$box yMin] <= $y1 + $near_distance && [$box yMax] >= $y0 - $near_distance} {
      set near 1
      break
    }
  }
  incr near_pins $near
  if {[incr listed] <= 20} {
    puts [format "violation %s on %s at (%.2f %.2f) to (%.2f %.2f)%s" [[$marker getCategory] getName] $layer_name \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] \
      [expr {$near ? ", near a block pin" : ""}]]
  }
}

# supply vias on the block
set outline [$beq getBBox]
set supply_vias {}
foreach net_name {VDD VSS} {
  set count 0
  set net [$block findNet $net_name]
  if {$net != "NULL"} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] || [$box xMin] < [$outline xMin] || [$box xMax] > [$outline xMax] ||
            [$box yMin] < [$outline yMin] || [$box yMax] > [$outline yMax]} {
          continue
        }
        set via [$box getBlockVia]
        if {$via == "NULL"} {
          set via [$box getTechVia]
        }
        if {[[$via getTopLayer] getName] == "TopMetal2"} {
          incr count
        }
      }
    }
  }
  dict set supply_vias $net_name $count
}

# figures
puts "CHIP block_pins_reached [expr {$pins - [llength $missed]}] of $pins"
puts "CHIP violations $violations"
puts "CHIP violations_near_block_pins $near_pins"
puts "CHIP nets $nets"
puts "CHIP nets_unrouted [llength $unrouted]"
dict for {net_name count} $supply_vias {
  puts "CHIP supply_vias_$net_name $count"
}
if {$pins == 0 || [llength $missed] > 0 || [llength $unrouted] > 0 || $violations > 0 ||
    [dict get $supply_vias VDD] == 0 || [dict get $supply_vias VSS] == 0} {
  puts "CHIP FAIL"
  exit 1
}
puts "CHIP PASS"
