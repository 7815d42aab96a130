# scan chains by location
set block [ord::get_db_block]
set clk_chains 7
set scan_en_net [[$block findBTerm scan_en] getNet]

proc scan_link_net {block inst} {
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
  }
  return [$q getNet]
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# scan flops
set scan_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL" && [$master findMTerm Q] ne "NULL"} {
    lappend scan_flops $inst
    set is_scan_flop($inst) 1
  }
}
if {[llength $scan_flops] == 0} {
  utl::error DFT 901 "no scan flops found"
}

# clock domains
# traced forward from each clock port through clock gates and buffers; an inverter would turn a
# flop into a falling-edge one and mix edges in a chain, so it stops the script
foreach port {clk reg_clk} {
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[info exists is_scan_flop($inst)]} {
        set domain($inst) $port
      } elseif {[$master isBlock]} {
        continue
      } elseif {[$inst findITerm GCLK] ne "NULL"} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[string match *buf* [$master getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      } else {
        utl::error DFT 902 "clock $port reaches [$inst getName] ([$master getName]), which is no flop, gate or buffer"
      }
    }
  }
}

# synchronizer first stages
# each first stage is followed by its own second stage, so its output never reaches a port or another flop
set first_stages {}
foreach inst $scan_flops {
  if {![info exists domain($inst)]} {
    utl::error DFT 903 "scan flop [$inst getName] has no clock from clk or reg_clk"
  }
  set name [$inst getName]
  if {[string match *sync*/stage1_q* $name]} {
    set second [$block findInst [string map {stage1_q stage2_q} $name]]
    if {$second eq "NULL"} {
      utl::error DFT 904 "synchronizer stage $name has no second stage"
    }
    set readers {}
    if {[[$inst findITerm Q] getNet] ne "NULL"} {
      foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend readers [$iterm getInst]
        }
      }
    }
    if {$readers ne [list $second] || ![info exists domain($second)] || $domain($second) ne $domain($inst)} {
      utl::error DFT 905 "synchronizer stage $name does not feed only [$second getName]"
    }
    set follower($inst) $second
    set is_second($second) 1
    lappend first_stages $inst
  }
}
# each domain has its reset synchronizer at least, so none found means the names have changed
foreach port {clk reg_clk} {
  set found 0
  foreach inst $first_stages {
    incr found [expr {$domain($inst) eq $port}]
  }
  if {$found == 0} {
    utl::error DFT 906 "no synchronizer first stage found in the $port domain"
  }
}
puts "scan: [llength $scan_flops] flops, [llength $first_stages] synchronizers"

# chain groups
# a unit is one flop, or a first stage with its second stage
foreach port {clk reg_clk} {
  set units($port) {}
}
foreach inst $scan_flops {
  if {![info exists is_second($inst)]} {
    lassign [scan_center $inst] x y
    set size [expr {[info exists follower($inst)] ? 2 : 1}]
    lappend units($domain($inst)) [list $x $y $size $inst]
  }
}

# clk flops fill seven strips of equal count from west to east; a pair that would overrun a strip
# swaps with the next single flop, so chain lengths differ by one at most
set clk_units [lsort -integer -index 0 $units(clk)]
set remaining 0
foreach unit $clk_units {
  incr remaining [lindex $unit 2]
}
set index 0
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set target [expr {($remaining + $clk_chains - $chain - 1) / ($clk_chains - $chain)}]
  set group {}
  set length 0
  while {$length < $target && $index < [llength $clk_units]} {
    set unit [lindex $clk_units $index]
    if {$length + [lindex $unit 2] > $target} {
      for {set next [expr {$index + 1}]} {$next < [llength $clk_units]} {incr next} {
        if {[lindex $clk_units $next 2] == 1} {
          set single [lindex $clk_units $next]
          set clk_units [lreplace $clk_units $next $next $unit]
          set unit $single
          set clk_units [lreplace $clk_units $index $index $unit]
          break
        }
      }
    }
    lappend group $unit
    incr length [lindex $unit 2]
    incr index
  }
  set groups($chain) $group
  incr remaining -$length
}
set groups($clk_chains) $units(reg_clk)

# chain order
# nearest neighbour from the flop closest to the scan pins at the south edge centre, searched
# ring by ring over buckets of about ten flops
proc scan_tour {units start_x start_y} {
  set count [llength $units]
  set xs {}
  set ys {}
  foreach unit $units {
    lappend xs [lindex $unit 0]
    lappend ys [lindex $unit 1]
  }
  set x_min [tcl::mathfunc::min {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set area [expr {max(1.0, double([tcl::mathfunc::max {*}$xs] - $x_min) * ([tcl::mathfunc::max {*}$ys] - $y_min))}]
  set cell [expr {max(1, int(sqrt(10.0 * $area / $count)))}]
  set columns [expr {([tcl::mathfunc::max {*}$xs] - $x_min) / $cell + 1}]
  set rows [expr {([tcl::mathfunc::max {*}$ys] - $y_min) / $cell + 1}]
  foreach unit $units {
    lappend bucket([expr {([lindex $unit 0] - $x_min) / $cell}],[expr {([lindex $unit 1] - $y_min) / $cell}]) $unit
  }

  set tour {}
  set x $start_x
  set y $start_y
  while {[llength $tour] < $count} {
    set column [expr {min($columns - 1, max(0, ($x - $x_min) / $cell))}]
    set row [expr {min($rows - 1, max(0, ($y - $y_min) / $cell))}]
    set best {}
    set best_distance 0
    for {set ring 0} {$ring <= max($columns, $rows)} {incr ring} {
      if {[llength $best] && $best_distance <= ($ring - 1) * $cell} {
        break
      }
      for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
        set step [expr {abs($i - $column) == $ring ? 1 : max(1, 2 * $ring)}]
        for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j $step} {
          if {![info exists bucket($i,$j)]} {
            continue
          }
          foreach unit $bucket($i,$j) {
            set distance [expr {abs([lindex $unit 0] - $x) + abs([lindex $unit 1] - $y)}]
            if {![llength $best] || $distance < $best_distance} {
              set best $unit
              set best_distance $distance
              set best_key $i,$j
            }
          }
        }
      }
    }
    lappend tour [lindex $best 3]
    set position [lsearch -exact $bucket($best_key) $best]
    set bucket($best_key) [lreplace $bucket($best_key) $position $position]
    if {![llength $bucket($best_key)]} {
      unset bucket($best_key)
    }
    lassign $best x y
  }
  return $tour
}

set die [$block getDieArea]
set pins_x [expr {([$die xMin] + [$die xMax]) / 2}]
set pins_y [$die yMin]
for {set chain 0} {$chain <= $clk_chains} {incr chain} {
  set flops {}
  foreach inst [scan_tour $groups($chain) $pins_x $pins_y] {
    lappend flops $inst
    if {[info exists follower($inst)]} {
      lappend flops $follower($inst)
    }
  }
  set order($chain) $flops
}

# stitch
set buffer_master [[ord::get_db] findMaster sg13g2_buf_1]
if {[info exists ::env(MIN_BUF_CELL_AND_PORTS)]} {
  set buffer_master [[ord::get_db] findMaster [lindex $::env(MIN_BUF_CELL_AND_PORTS) 0]]
}
foreach inst $scan_flops {
  set enable [$inst findITerm SCE]
  if {[$enable getNet] ne "NULL"} {
    $enable disconnect
  }
  $enable connect $scan_en_net
}
for {set chain 0} {$chain <= $clk_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $order($chain) {
    set data [$inst findITerm SCD]
    if {[$data getNet] ne "NULL"} {
      $data disconnect
    }
    $data connect $net
    set net [scan_link_net $block $inst]
  }

  # the tie cell on the port goes, and a buffer from the last flop takes its place
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    set used 0
    foreach other [$tie getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $tie
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $out_net
    }
  }
  $buffer setLocation {*}[[lindex $order($chain) end] getLocation]
  $buffer setPlacementStatus PLACED
}

# chain check
# walked again from the ports, so a fault in the stitch above shows here
set visited 0
set lengths {}
for {set chain 0} {$chain <= $clk_chains} {incr chain} {
  set want [expr {$chain < $clk_chains ? "clk" : "reg_clk"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while 1 {
    set next {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD" && [info exists is_scan_flop([$iterm getInst])]} {
        lappend next [$iterm getInst]
      }
    }
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      utl::error DFT 911 "chain $chain forks after [llength $flops] flops"
    }
    set inst [lindex $next 0]
    if {[info exists chain_of($inst)]} {
      utl::error DFT 912 "[$inst getName] is in chain $chain and chain $chain_of($inst)"
    }
    if {$domain($inst) ne $want} {
      utl::error DFT 913 "chain $chain holds [$inst getName] of $domain($inst)"
    }
    if {[[$inst findITerm SCE] getNet] ne $scan_en_net} {
      utl::error DFT 914 "[$inst getName] takes its scan enable from another net"
    }
    if {[llength $flops] && [info exists follower([lindex $flops end])] && $follower([lindex $flops end]) ne $inst} {
      utl::error DFT 915 "synchronizer stage [[lindex $flops end] getName] feeds [$inst getName] in chain $chain"
    }
    set chain_of($inst) $chain
    lappend flops $inst
    set net [[$inst findITerm Q] getNet]
  }
  if {[llength $flops] == 0} {
    utl::error DFT 916 "chain $chain holds no flop"
  }
  set last [lindex $flops end]
  if {[info exists follower($last)]} {
    utl::error DFT 917 "chain $chain ends on synchronizer stage [$last getName]"
  }
  set reaches_port 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] getName] eq "scan_out\[$chain\]"} {
          set reaches_port 1
        }
      }
    }
  }
  if {!$reaches_port} {
    utl::error DFT 918 "chain $chain does not reach scan_out\[$chain\]"
  }
  puts [format "scan chain %d: %s, %d flops, first %s, last %s" $chain $want [llength $flops] \
    [[lindex $flops 0] getName] [$last getName]]
  incr visited [llength $flops]
  if {$chain < $clk_chains} {
    lappend lengths [llength $flops]
  }
}
if {$visited != [llength $scan_flops]} {
  utl::error DFT 919 "chains hold $visited of [llength $scan_flops] scan flops"
}
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  utl::error DFT 920 "clk chain lengths $lengths are not balanced"
}
