# clock nets over the fanout limit
# The sign-off holds every net to the Liberty's fanout limit of 8, clock nets too. The tree
# builder can skip the inner levels of a small H-tree: in r23 it drove the 16 leaf buffers of
# u_buffer/select_clk (64 registers in 110 x 60 um) straight from the root buffer. Such a net
# gets one more level here, a buffer over each compact group of at most 8 of its loads,
# before the gated subtrees are balanced, and the finished tree is checked again.

# nets of the clock network, from the clock ports through buffers, inverters and clock gates
proc ::beq_clock_network {block} {
  set nets {}
  set seen [dict create]
  set frontier {}
  foreach port {clk reg_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "clock fanout: no net on port $port"
    }
    lappend frontier [$bterm getNet]
  }
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      lappend nets $net
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {$master eq "sg13g2_slgcp_1"} {
          if {[[$load getMTerm] getName] eq "CLK"} {
            lappend next [[$inst findITerm GCLK] getNet]
          }
        } elseif {[string match {sg13g2_buf*} $master] || [string match {sg13g2_inv*} $master]} {
          foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
              lappend next [$pin getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return $nets
}

proc ::beq_net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# clock nets with more than the given number of loads, as {net loads}
proc ::beq_clock_fanout_over {block limit} {
  set over {}
  foreach net [::beq_clock_network $block] {
    set count [llength [::beq_net_loads $net]]
    if {$count > $limit} {
      lappend over [list [$net getName] $count]
    }
  }
  return $over
}

# loads split into compact groups of at most 8, halving along the longer side
proc ::beq_fanout_groups {items} {
  set count [llength $items]
  if {$count <= 8} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set items [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set groups [expr {($count + 7) / 8}]
  set first [expr {8 * (($groups + 1) / 2)}]
  return [concat [::beq_fanout_groups [lrange $items 0 [expr {$first - 1}]]] \
    [::beq_fanout_groups [lrange $items $first end]]]
}

# one more level of buffers below each clock net over the limit; returns the buffers added
proc ::beq_split_clock_fanout {block} {
  set added 0
  if {![info exists ::beq_split_count]} {
    set ::beq_split_count 0
  }
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  for {set round 0} {$round < 4} {incr round} {
    set over [::beq_clock_fanout_over $block 8]
    if {![llength $over]} {
      return $added
    }
    foreach entry $over {
      lassign $entry net_name count
      set net [$block findNet $net_name]
      set items {}
      foreach load [::beq_net_loads $net] {
        lassign [$load getAvgXY] found x y
        lappend items [list $load $x $y]
      }
      foreach group [::beq_fanout_groups $items] {
        set name clock_split_[incr ::beq_split_count]
        set buffer [odb::dbInst_create $block $master $name]
        set split_net [odb::dbNet_create $block ${name}_clk]
        $split_net setSigType CLOCK
        [$buffer findITerm X] connect $split_net
        foreach item $group {
          set load [lindex $item 0]
          $load disconnect
          $load connect $split_net
        }
        [$buffer findITerm A] connect $net
        set xs [lmap item $group {lindex $item 1}]
        set ys [lmap item $group {lindex $item 2}]
        $buffer setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
          [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
        $buffer setPlacementStatus PLACED
        incr added
      }
      puts "clock fanout: $net_name had $count loads, now [llength [::beq_net_loads $net]]"
    }
  }
  error "clock fanout: nets still over 8 loads after 4 rounds: [::beq_clock_fanout_over $block 8]"
}
