# global placement checks that stop the flow
# an unconstrained endpoint, an unplaced or overlapping macro and an unconnected supply pin each end the run
set unconstrained [sta::with_output_to_variable report {
  check_setup -unconstrained_endpoints -unclocked -no_clock
}]
set problems {}
foreach line [split $report "\n"] {
  if {[string trim $line] ne ""} {
    lappend problems $line
  }
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend problems "unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach macro $macros {
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ne "FIRM" && [$macro getPlacementStatus] ne "LOCKED"} {
    lappend problems "macro [$macro getName] is [$macro getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "macro [$macro getName] leaves the core"
  }
  foreach other $macros {
    if {$other ne $macro && [[$other getBBox] intersects $box] && [[$other getBBox] overlaps $box]} {
      lappend problems "macro [$macro getName] overlaps [$other getName]"
    }
  }
}

foreach problem $problems {
  puts "FLOW CHECK: $problem"
}
if {[llength $problems]} {
  utl::error FLW 910 "[llength $problems] flow check problems after global placement"
}
