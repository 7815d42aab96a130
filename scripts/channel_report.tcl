# placement density in each macro channel and global-route overflow at the channel mouths
# usage: openroad -exit channel_report.tcl with BEQ_ODB (placed) and BEQ_REPORT_DIR set
read_db $::env(BEQ_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# channels lie between macros of one column whose pin edges face each other
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set channels {}
foreach upper $macros {
  foreach lower $macros {
    set a [$upper getBBox]
    set b [$lower getBBox]
    if {[$a xMin] == [$b xMin] && [$upper getOrient] eq "R0" && [$lower getOrient] eq "MX" && [$a yMin] > [$b yMax]} {
      set gap [expr {([$a yMin] - [$b yMax]) / $dbu}]
      if {$gap > 20.0 && $gap < 200.0} {
        lappend channels [list [$a xMin] [$b yMax] [$a xMax] [$a yMin] [$upper getName]]
      }
    }
  }
}
if {[llength $channels] != 4} {
  utl::error FLW 920 "found [llength $channels] macro channels, expected 4"
}

set report [open $::env(BEQ_REPORT_DIR)/channels.txt w]
puts $report [format "%-44s %10s %12s %12s %8s" channel "height_um" "area_um2" "cells_um2" "density"]
foreach channel $channels {
  lassign $channel x0 y0 x1 y1 name
  set cell_area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$cx >= $x0 && $cx <= $x1 && $cy >= $y0 && $cy <= $y1} {
      set cell_area [expr {$cell_area + [$box getDX] / $dbu * [$box getDY] / $dbu}]
    }
  }
  set area [expr {($x1 - $x0) / $dbu * ($y1 - $y0) / $dbu}]
  puts $report [format "%-44s %10.1f %12.0f %12.0f %7.1f%%" [regsub {/u_sram/u_macro$} $name ""] \
    [expr {($y1 - $y0) / $dbu}] $area $cell_area [expr {100.0 * $cell_area / $area}]]
}

# global route, overflow near each channel mouth (40 um either side of the open end)
set_global_routing_layer_adjustment Metal2-Metal5 0.3
set_routing_layers -signal Metal2-Metal5
tee -variable route_log [list global_route -congestion_report_file $::env(BEQ_REPORT_DIR)/congestion.rpt \
  -allow_congestion -verbose]
if {![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+) / +(\d+) / +(\d+)} $route_log -> max_h max_v total_overflow]} {
  utl::error FLW 921 "no total overflow line in the global route log"
}
set core [$block getCoreArea]
# the router writes the report only when some gcell overflows
set congestion ""
if {[file exists $::env(BEQ_REPORT_DIR)/congestion.rpt]} {
  set handle [open $::env(BEQ_REPORT_DIR)/congestion.rpt]
  set congestion [read $handle]
  close $handle
} elseif {$total_overflow != 0} {
  utl::error FLW 922 "overflow $total_overflow but no congestion report"
}
set boxes [regexp -all -inline {\(\s*([0-9.]+),\s*([0-9.]+)\s*\)\s*-\s*\(\s*([0-9.]+),\s*([0-9.]+)\s*\)} $congestion]
puts $report ""
puts $report [format "%-44s %12s" "channel mouth" "overflow_gcells"]
foreach channel $channels {
  lassign $channel x0 y0 x1 y1 name
  set mouth [expr {[$core xMin] == $x0 ? $x1 : $x0}]
  set count 0
  foreach {all bx0 by0 bx1 by1} $boxes {
    set bx [expr {($bx0 + $bx1) / 2.0 * $dbu}]
    set by [expr {($by0 + $by1) / 2.0 * $dbu}]
    if {abs($bx - $mouth) <= 40.0 * $dbu && $by >= $y0 && $by <= $y1} {
      incr count
    }
  }
  puts $report [format "%-44s %12d" [regsub {/u_sram/u_macro$} $name ""] $count]
}
puts $report "\nglobal route total overflow $total_overflow (horizontal $max_h, vertical $max_v), overflowing gcells listed: [expr {[llength $boxes] / 5}]"
close $report
puts [exec cat $::env(BEQ_REPORT_DIR)/channels.txt]
