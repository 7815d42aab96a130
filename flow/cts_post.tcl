# port budgets follow the tree
set ::clock_tree_built 1
source $::env(BEQ_FLOW_SDC)
estimate_parasitics -placement

# arrivals are read from the timer's paths, so timing is brought up to date first
proc ::beq_update_timing {} {
  sta::worst_slack_cmd max
}

proc ::beq_slow_arrival {pin_name} {
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise 1]
  return [sta::time_sta_ui [dict get $times clk slow]]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# a buffer beside each clock pin
# Each clock port drives one sg13g2_buf_16 beside its pin, which drives what the port drove.
# The tree builder places its root buffer among the registers: in r24 the root of reg_clk
# stood 310 um and that of clk 1.04 mm from its pin, and that wire loaded the chip's clock
# net (reg_clk 0.109 pF at the slow corner, above release 1.1's 0.097 pF).
set core [$block getCoreArea]
foreach port {clk reg_clk} {
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  if {!$found} {
    utl::error FLW 945 "clock port $port has no placed pin"
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] port_buffer_$port]
  set buffer_net [odb::dbNet_create $block port_buffer_${port}_clk]
  $buffer_net setSigType CLOCK
  foreach load [$port_net getITerms] {
    $load disconnect
    $load connect $buffer_net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $buffer_net
  set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - 12 * $dbu)}]
  set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - 4 * $dbu)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "clock port: $port drives port_buffer_$port at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) um"
}
detailed_placement
estimate_parasitics -placement

source [file join $::env(PROJECT_DIR) flow clock_fanout.tcl]
set split [::beq_split_clock_fanout $block]
puts "clock fanout: $split buffers added over clock nets with more than 8 loads"
if {$split} {
  detailed_placement
  estimate_parasitics -placement
}

# repeaters every 250 um or less from the tap's driver to the group's root
# A net must not share its buffer's name: the SPEF reader then takes the net's internal
# nodes for pins of the buffer, and Yosys refuses the written netlist.
proc ::beq_build_trunk {block side tap_net root_input} {
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  lassign [[$tap_net getFirstOutput] getAvgXY] found start_x start_y
  lassign [$root_input getAvgXY] found end_x end_y
  set count [expr {int((abs($end_x - $start_x) + abs($end_y - $start_y)) / (250.0 * $dbu))}]
  set net $tap_net
  set trunk {}
  for {set index 1} {$index <= $count} {incr index} {
    set name port_clock_${side}_trunk_$index
    set buffer [odb::dbInst_create $block $master $name]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    set fraction [expr {$index / double($count + 1)}]
    $buffer setLocation [expr {round($start_x + ($end_x - $start_x) * $fraction)}] [expr {round($start_y + ($end_y - $start_y) * $fraction)}]
    $buffer setPlacementStatus PLACED
    lappend trunk $buffer
  }
  if {[$root_input getNet] ne "NULL"} {
    $root_input disconnect
  }
  $root_input connect $net
  return $trunk
}

# gated subtrees
# The tree builder hangs each clock gate on a leaf of the tree above it and builds the gated
# subtree below, so a gate with four or five levels under it ends up to 1 ns after the free
# flops beside it, and latency balancing then delays the rest of the tree toward it. Each
# gate and each leaf buffer is therefore moved onto the net of its own tree whose arrival puts
# its registers at the target, from the port down, one gating level at a time. Buffers left
# without loads, most of the balancing delay chains among them, are removed.
# The target for the free tree is set against release 1.1's final mean register arrival
# (3.469, 2.239 and 1.564 ns at the slow, typical and fast corners). From the mean over all
# registers here to the final extracted mean at the slow corner, r18 lost 0.193 ns (3.662 to
# 3.469), r23 0.240 ns (3.656 to 3.416, trunk nets whole) and r24 0.154 ns (3.769 to 3.615),
# 0.196 ns on average, and the free registers stand 0.03 to 0.05 ns after all of them. An aim
# of 3.74 ns puts the final slow mean near 3.49 ns, 3.44 to 3.53 ns over that spread, and
# the typical and fast means, at 0.64 and 0.44 of the slow one, within 0.06 ns of 1.1's.
# r24 aimed at 3.81 ns from r23 alone and ended 0.146 ns late at the slow corner.
# The gated levels below take the free registers' measured mean as their target.
set tree_target 3.74
set retap_tolerance 0.04
set wire_per_um [expr {0.15 / 250.0}]

::beq_update_timing
set register_pins [dict create]
foreach pin [sta::all_registers -clock_pins] {
  if {[[[$pin instance] cell] name] ne "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
    dict set register_pins [sta::sta_to_db_pin $pin] 1
  }
}

proc ::beq_is_clock_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {([string match {sg13g2_buf*} $master] || [string match {sg13g2_inv*} $master]) &&
    ![string match sram_clock_* [$inst getName]]}]
}

# nets of one gated tree below its root, the leaf buffers and gates on it, and its registers
proc ::beq_gated_tree {root_net register_pins} {
  set nets {}
  set leaves {}
  set gates {}
  set registers {}
  set frontier [list $root_net]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      lappend nets $net
      set driver [$net getFirstOutput]
      set has_registers 0
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set inst [$load getInst]
        if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
          if {[[$load getMTerm] getName] eq "CLK"} {
            lappend gates $inst
          }
        } elseif {[::beq_is_clock_buffer $inst]} {
          foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
              lappend next [$pin getNet]
            }
          }
        } elseif {[dict exists $register_pins $load]} {
          lappend registers [$inst getName]/[[$load getMTerm] getName]
          set has_registers 1
        }
      }
      if {$has_registers && $driver ne "NULL" && [::beq_is_clock_buffer [$driver getInst]]} {
        lappend leaves [$driver getInst]
      }
    }
    set frontier $next
  }
  return [list $nets $leaves $gates $registers]
}

proc ::beq_mean_arrival {pins} {
  set times [lmap pin $pins {::beq_slow_arrival $pin}]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc ::beq_output_net {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getNet]
    }
  }
  return "NULL"
}

proc ::beq_input_pin {inst} {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    return [$inst findITerm CLK]
  }
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal]} {
      return $pin
    }
  }
}

# registers a group sets the clock of: a leaf buffer's own, or those on a gate's tree directly
proc ::beq_group_registers {inst register_pins} {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    return [lindex [::beq_gated_tree [[$inst findITerm GCLK] getNet] $register_pins] 3]
  }
  set pins {}
  foreach load [[::beq_output_net $inst] getITerms] {
    if {[dict exists $register_pins $load]} {
      lappend pins [[$load getInst] getName]/[[$load getMTerm] getName]
    }
  }
  return $pins
}

# nets below a leaf buffer within its own tree, which must not feed it
proc ::beq_downstream {inst} {
  set nets {}
  set frontier [list [::beq_output_net $inst]]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      lappend nets $net
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [::beq_is_clock_buffer [$load getInst]]} {
          lappend next [::beq_output_net [$load getInst]]
        }
      }
    }
    set frontier [lsort -unique [lsearch -all -inline -not -exact $next NULL]]
  }
  return $nets
}

# buffers whose output drives nothing, upward until a net still has a load
proc ::beq_remove_dangling {nets} {
  set removed 0
  set frontier $nets
  while {[llength $frontier]} {
    set next {}
    foreach net [lsort -unique $frontier] {
      if {[catch {$net getITerms} loads] || [llength $loads] != 1 || [llength [$net getBTerms]]} {
        continue
      }
      set inst [[lindex $loads 0] getInst]
      if {![::beq_is_clock_buffer $inst]} {
        continue
      }
      set input_net [[::beq_input_pin $inst] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      if {$input_net ne "NULL"} {
        lappend next $input_net
      }
    }
    set frontier $next
  }
  return $removed
}

# one gating level: each group off the target by more than the tolerance moves to the net of
# its own tree that lands it nearest, over repeaters where that net is far
# Every net a group has hung on is kept with the group's measured offset there, so that a
# group is not moved back and forth between two nets. The wire model's mean error over the
# groups moved in a pass corrects the next pass, because short moves carry no repeater and
# land earlier than the model says (0.07 ns on the gated levels). The first pass is left
# out of it, since most groups move at once and the tree's own arrivals change with them.
# The last pass puts each group back on its best measured net.
proc ::beq_retap_level {block roots target tolerance per_um register_pins with_leaves} {
  set dbu [$block getDbUnitsPerMicron]
  set total_moved 0
  set total_removed 0
  set history [dict create]
  set predicted [dict create]
  set correction 0.0
  set passes 6
  for {set pass 1} {$pass <= $passes} {incr pass} {
    ::beq_update_timing
    set groups {}
    set candidates {}
    set next_roots {}
    foreach root $roots {
      lassign [::beq_gated_tree $root $register_pins] nets leaves gates
      foreach net $nets {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          continue
        }
        lassign [$driver getAvgXY] found x y
        dict set candidates $net [list $root [::beq_slow_arrival [[$driver getInst] getName]/[[$driver getMTerm] getName]] $x $y [expr {[llength [$net getITerms]] - 1}]]
      }
      if {!$with_leaves} {
        set leaves {}
      }
      foreach inst [concat $gates $leaves] {
        set pins [::beq_group_registers $inst $register_pins]
        if {![llength $pins]} {
          continue
        }
        set input [::beq_input_pin $inst]
        set input_arrival [::beq_slow_arrival [$inst getName]/[[$input getMTerm] getName]]
        set mean [::beq_mean_arrival $pins]
        lappend groups [list $inst $root [expr {$mean - $target}] [expr {$mean - $input_arrival}]]
        dict set history [$inst getName] [[$input getNet] getName] [expr {$mean - $target}]
      }
      foreach gate $gates {
        lappend next_roots [[$gate findITerm GCLK] getNet]
      }
    }
    if {![llength $groups]} {
      break
    }
    set offsets [lmap group $groups {lindex $group 2}]
    set worst [tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]]
    set residuals {}
    foreach group $groups {
      set name [[lindex $group 0] getName]
      if {[dict exists $predicted $name]} {
        lappend residuals [expr {[lindex $group 2] - [dict get $predicted $name]}]
      }
    }
    if {[llength $residuals] && $pass > 2} {
      set correction [expr {$correction + [tcl::mathop::+ {*}$residuals] / [llength $residuals]}]
    }
    set predicted [dict create]
    puts [format "gated subtrees: level of %d trees, pass %d, %d groups, mean offset %+.3f ns, worst %.3f ns, wire model corrected by %+.3f ns" \
      [llength $roots] $pass [llength $groups] [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}] $worst $correction]
    if {$worst < $tolerance} {
      break
    }
    set settle [expr {$pass == $passes}]

    # the nets below a moved group change arrival, so they take no load and their groups wait
    set touched [dict create]
    set moved 0
    set old_nets {}
    foreach group [lsort -real -decreasing -index 2 [lmap group $groups {lset group 2 [expr {abs([lindex $group 2])}]; set group}]] {
      lassign $group inst root offset chain
      if {$offset < $tolerance} {
        break
      }
      set input [::beq_input_pin $inst]
      set old_net [$input getNet]
      if {[dict exists $touched $old_net]} {
        continue
      }
      set own {}
      if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        set own [::beq_downstream $inst]
      }

      # best net measured so far
      set tried [dict get $history [$inst getName]]
      set best_tried ""
      set best_tried_error $offset
      dict for {net_name measured} $tried {
        set net [$block findNet $net_name]
        if {$net eq "NULL" || $net eq $old_net || ![dict exists $candidates $net] || [lindex [dict get $candidates $net] 0] ne $root} {
          continue
        }
        if {[lindex [dict get $candidates $net] 4] < 8 &&
            ![dict exists $touched $net] && $net ni $own && abs($measured) < $best_tried_error - 0.01} {
          set best_tried $net
          set best_tried_error [expr {abs($measured)}]
        }
      }

      lassign [$input getAvgXY] found x y
      set best ""
      set best_error 1e9
      set best_landing 0.0
      if {!$settle} {
        dict for {net entry} $candidates {
          lassign $entry net_root arrival driver_x driver_y loads
          if {$net_root ne $root || $loads >= 8 || $net eq $old_net || [dict exists $touched $net] || $net in $own ||
              [dict exists $tried [$net getName]]} {
            continue
          }
          set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
          set landing [expr {$arrival + $per_um * $distance + $chain + $correction - $target}]
          set error [expr {abs($landing) + 0.0002 * $distance}]
          if {$error < $best_error} {
            set best $net
            set best_error $error
            set best_landing $landing
          }
        }
      }
      if {$best_tried ne "" && ($best eq "" || $best_tried_error <= $best_error)} {
        set best $best_tried
      } elseif {$best eq "" || $best_error > $offset - 0.02} {
        continue
      } else {
        dict set predicted [$inst getName] $best_landing
      }
      incr ::beq_trunk_count
      ::beq_build_trunk $block gate_$::beq_trunk_count $best $input
      dict set candidates $best [lreplace [dict get $candidates $best] 4 4 [expr {[lindex [dict get $candidates $best] 4] + 1}]]
      lappend old_nets $old_net
      if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        foreach net $own {
          dict set touched $net 1
        }
      }
      incr moved
    }
    set removed [::beq_remove_dangling $old_nets]
    puts "gated subtrees: $moved groups moved, $removed buffers removed"
    incr total_moved $moved
    incr total_removed $removed
    if {!$moved} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }
  return [list $next_roots $total_moved $total_removed]
}

set ::beq_trunk_count 0
set gate_cells [lmap cell [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *] {sta::sta_to_db_inst $cell}]
set roots [list [[$block findBTerm clk] getNet]]
set gates_reached 0
set level 0
set level_target $tree_target
while {[llength $roots]} {
  lassign [::beq_retap_level $block $roots $level_target $retap_tolerance $wire_per_um $register_pins [expr {$level == 0}]] next_roots moved removed
  puts "gated subtrees: level $level, [llength $roots] trees, $moved groups moved, $removed buffers removed"
  if {$level == 0} {
    ::beq_update_timing
    set level_target [::beq_mean_arrival [lindex [::beq_gated_tree [[$block findBTerm clk] getNet] $register_pins] 3]]
    puts [format "gated subtrees: free registers at %.3f ns (slow), the target of the gated levels" $level_target]
    lassign [::beq_retap_level $block $roots $level_target $retap_tolerance $wire_per_um $register_pins 0] next_roots moved removed
    puts "gated subtrees: level 0 gates again, $moved groups moved, $removed buffers removed"
  }
  incr gates_reached [llength $next_roots]
  set roots $next_roots
  incr level
}
if {$gates_reached != [llength $gate_cells] || [llength $gate_cells] < 100} {
  utl::error FLW 941 "$gates_reached of [llength $gate_cells] clock gates reached from port clk"
}

# gates still early after the re-tap
# A gate with no gate below it whose tree offers no net late enough gets a buffer in front
# of its clock pin, one a round: in the r24 build's first attempt on the 3.81 ns target,
# u_equalizer/u_output's spare gate kept its registers 0.152 ns before the free mean through
# every pass, with no net of its tree within reach that lands later. A gate with gates below
# it is left alone, since its buffer moves their registers too (the second attempt delayed
# u_solver/u_clock_gate, and a back-substitution estimate gate below it ended 0.190 ns late).
set gate_master [[ord::get_db] findMaster sg13g2_buf_8]
for {set round 0} {$round < 3} {incr round} {
  ::beq_update_timing
  set free_mean [::beq_mean_arrival [lindex [::beq_gated_tree [[$block findBTerm clk] getNet] $register_pins] 3]]
  set delayed 0
  foreach gate $gate_cells {
    set pins [::beq_group_registers $gate $register_pins]
    if {![llength $pins]} {
      continue
    }
    set mean [::beq_mean_arrival $pins]
    if {$mean > $free_mean - 0.10 || [llength [lindex [::beq_gated_tree [[$gate findITerm GCLK] getNet] $register_pins] 2]]} {
      continue
    }
    set clock_pin [$gate findITerm CLK]
    set net [$clock_pin getNet]
    set name gate_delay_[incr ::beq_trunk_count]
    set buffer [odb::dbInst_create $block $gate_master $name]
    set delayed_net [odb::dbNet_create $block ${name}_clk]
    $delayed_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $delayed_net
    $clock_pin disconnect
    $clock_pin connect $delayed_net
    $buffer setLocation {*}[$gate getLocation]
    $buffer setPlacementStatus PLACED
    puts [format "gated subtrees: %s registers at %.3f ns, free registers at %.3f ns: a buffer in front of its clock pin" \
      [$gate getName] $mean $free_mean]
    incr delayed
  }
  if {!$delayed} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

# each gate's own registers against the free registers, slow corner
::beq_update_timing
set free_registers [lindex [::beq_gated_tree [[$block findBTerm clk] getNet] $register_pins] 3]
set free_mean [::beq_mean_arrival $free_registers]
puts [format "gated subtrees: %d free registers, mean %.3f ns (slow)" [llength $free_registers] $free_mean]
if {abs($free_mean - $tree_target) > 0.1} {
  utl::error FLW 942 "free registers' mean [format %.3f $free_mean] ns, target $tree_target ns"
}
set gated_registers 0
set outside {}
foreach gate $gate_cells {
  set pins [::beq_group_registers $gate $register_pins]
  incr gated_registers [llength $pins]
  if {![llength $pins]} {
    continue
  }
  set mean [::beq_mean_arrival $pins]
  if {abs($mean - $free_mean) > 0.10} {
    puts [format "gated subtrees: %s registers at %.3f ns, %+.3f ns from the free mean" [$gate getName] $mean [expr {$mean - $free_mean}]]
  }
  if {abs($mean - $free_mean) > 0.25} {
    lappend outside "[$gate getName] registers at [format %.3f $mean] ns"
  }
}
# A late gate has no remedy here, because no net of its tree lands earlier. The repair
# stages take up to 0.25 ns of such skew (r24's trial on its own placement left
# u_solver/u_array_gate 0.154 ns late), and the list above names every gate past 0.10 ns.
if {[llength $outside]} {
  utl::error FLW 943 "[llength $outside] gates more than 0.25 ns from the free mean of [format %.3f $free_mean] ns: [join $outside {; }]"
}
puts "gated subtrees: [llength $gate_cells] gates, $gated_registers registers behind them, every gate within 0.25 ns of the free mean"


# sram clocks
# The SRAM clock pins are driven through a root buffer and a buffer for each group of pins
# from the tree net whose arrival lies the planned useful skew, and the delay of those
# buffers, ahead of the earliest flop that drives an SRAM input, at the slow corner.

# The lead counts from the earliest of the flops that drive the SRAM inputs. Their
# clock-to-output (0.31 ns) against the slow Liberty's hold of up to 1.06 ns with
# uncertainty, and 5% derate on the clock branches below the tap, ask for about 0.9 ns at
# the slow corner. At 0.93 ns the fast corner still left 116 input pins within the 0.05 ns
# hold margin, so the target is 1.0 ns.
set early_target 1.0
::beq_update_timing
set input_arrivals {}
foreach name $::beq_sram_clock_pins {
  foreach pin [[[ord::get_db_block] findInst $name] getITerms] {
    if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} {
      continue
    }
    foreach driver [[$pin getNet] getITerms] {
      set clock_pin [[$driver getInst] findITerm CLK]
      if {[$driver isOutputSignal] && $clock_pin ne "NULL"} {
        lappend input_arrivals [::beq_slow_arrival [[$driver getInst] getName]/CLK]
      }
    }
  }
}
set input_earliest [tcl::mathfunc::min {*}$input_arrivals]
puts [format "sram clock: %d SRAM input flops, earliest arrival %.3f ns (slow)" [llength $input_arrivals] $input_earliest]

# the tree net nearest the wanted arrival that can take one more load, with its arrival
proc ::beq_find_tap {block wanted} {
  ::beq_update_timing
  set clock_net [[$block findBTerm clk] getNet]
  set tap [list $clock_net 0.0]
  set tap_error [expr {abs($wanted)}]
  set frontier [list $clock_net]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {![$load isInputSignal] || [string match sram_clock_* [$inst getName]] ||
            (![string match {sg13g2_buf*} $master] && ![string match {sg13g2_inv*} $master])} {
          continue
        }
        set output_net "NULL"
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal]} {
            set output_net [$pin getNet]
            set output_name [[$pin getMTerm] getName]
          }
        }
        if {$output_net eq "NULL"} {
          continue
        }
        lappend next $output_net
        set arrival [::beq_slow_arrival [$inst getName]/$output_name]
        if {[llength [$output_net getITerms]] < 9 && abs($arrival - $wanted) < $tap_error} {
          set tap [list $output_net $arrival]
          set tap_error [expr {abs($arrival - $wanted)}]
        }
      }
    }
    set frontier $next
  }
  return $tap
}

set chain_estimate 1.0
lassign [::beq_find_tap $block [expr {$input_earliest - $early_target - $chain_estimate}]] tap_net tap_arrival
puts [format "sram clock: first tap [$tap_net getName] at %.3f ns" $tap_arrival]

set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set root_buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_root]
set root_net [odb::dbNet_create $block sram_clock_root]
[$root_buffer findITerm A] connect $tap_net
[$root_buffer findITerm X] connect $root_net

# one buffer beside each group of clock pins that face one channel or the south band, so
# that no leaf wire has to pass a macro, and the root buffer in the centre column
set groups {}
foreach name $::beq_sram_clock_pins {
  set inst [$block findInst $name]
  set pin [$inst findITerm A_CLK]
  lassign [$pin getAvgXY] found px py
  set side [expr {$px < ([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2 ? "west" : "east"}]
  set key ""
  dict for {group entry} $groups {
    lassign $entry group_side group_y
    if {$group_side eq $side && abs($group_y - $py) < round(120.0 * $dbu)} {
      set key $group
    }
  }
  if {$key eq ""} {
    set key "${side}_[dict size $groups]"
    dict set groups $key [list $side $py {}]
  }
  set entry [dict get $groups $key]
  dict set groups $key [list $side [lindex $entry 1] [concat [lindex $entry 2] [list [list $pin $px $py]]]]
}
if {[dict size $groups] != 6} {
  utl::error FLW 924 "SRAM clock pins fall in [dict size $groups] groups, expected 6"
}
foreach group [lsort [dict keys $groups]] {
  lassign [dict get $groups $group] side group_y members
  set xs {}
  set ys {}
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$group]
  set net [odb::dbNet_create $block sram_clock_$group]
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm X] connect $net
  foreach member $members {
    lassign $member pin px py
    $pin connect $net
    lappend xs $px
    lappend ys $py
  }
  $buffer setLocation [expr {round(([tcl::mathop::+ {*}$xs]) / [llength $xs])}] [expr {round(([tcl::mathop::+ {*}$ys]) / [llength $ys])}]
  $buffer setPlacementStatus PLACED
  puts "sram clock: buffer sram_clock_buffer_$group drives [llength $members] clock pins"
}
set core [$block getCoreArea]
set root_y [expr {round([tcl::mathfunc::max {*}[lmap group [dict keys $groups] {lindex [dict get $groups $group] 1}]] / 2 + [tcl::mathfunc::min {*}[lmap group [dict keys $groups] {lindex [dict get $groups $group] 1}]] / 2)}]
$root_buffer setLocation [expr {([$core xMin] + [$core xMax]) / 2}] $root_y
$root_buffer setPlacementStatus PLACED
global_connect
detailed_placement
estimate_parasitics -placement

# the tap is chosen again with the buffers' measured delay, which moves with the tap's wire
for {set pass 1} {$pass <= 4} {incr pass} {
  set sram_arrivals {}
  ::beq_update_timing
  foreach name $::beq_sram_clock_pins {
    lappend sram_arrivals [::beq_slow_arrival $name/A_CLK]
  }
  set sram_mean [expr {[tcl::mathop::+ {*}$sram_arrivals] / [llength $sram_arrivals]}]
  set chain [expr {$sram_mean - $tap_arrival}]
  set early [expr {$input_earliest - $sram_mean}]
  puts [format "sram clock: pass %d, tap [$tap_net getName] at %.3f ns, buffers %.3f ns, %.3f ns early" $pass $tap_arrival $chain $early]
  if {abs($early - $early_target) < 0.1} {
    break
  }
  lassign [::beq_find_tap $block [expr {$input_earliest - $early_target - $chain}]] tap_net tap_arrival
  set root_input [$root_buffer findITerm A]
  $root_input disconnect
  $root_input connect $tap_net
  estimate_parasitics -placement
}

# lead of each SRAM against the earliest input flop, slow corner
::beq_update_timing
foreach name $::beq_sram_clock_pins {
  set early [expr {$input_earliest - [::beq_slow_arrival $name/A_CLK]}]
  puts [format "sram clock: %-44s %.3f ns ahead" $name $early]
  if {$early < 0.75 || $early > 1.4} {
    utl::error FLW 923 "[format %.3f $early] ns of useful skew at $name, outside 0.75 to 1.4 ns"
  }
}

# port registers at the edges
# The stock tree reaches a dense group at the die edge from branch points far inside it
# (the east through-bus stage in r18 hung on a leaf 1.6 mm of wire from its branch, 0.5 ns
# after the mean). Every port register within 200 um of the west or east edge is taken
# off its leaf and driven by a small tree of its own, whose root hangs on the tree net
# near the group that puts the group's mean arrival at the mean of all registers. Port
# registers behind a clock gate stay on their gate's subtree.
set port_inputs [get_ports {burst_* sym_ready cc_in_*}]
set port_outputs [get_ports {burst_ready sym_valid sym_i* sym_q* sym_carrier* sym_mod sym_last cc_out_*}]
::beq_update_timing
set port_registers {}
foreach path [find_timing_paths -from $port_inputs -group_path_count 5000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  lappend port_registers [get_cells -of_objects [get_property $path endpoint]]
}
foreach path [find_timing_paths -to $port_outputs -group_path_count 5000 -endpoint_path_count 1] {
  lappend port_registers [get_cells -of_objects [get_property $path startpoint]]
}
set port_registers [lsort -unique [lmap cell $port_registers {sta::sta_to_db_inst $cell}]]
if {[llength $port_registers] < 300} {
  utl::error FLW 931 "only [llength $port_registers] port registers found"
}

# nets of the ungated clk tree, from the port through buffers
proc ::beq_tree_nets {block} {
  set nets {}
  set frontier [list [[$block findBTerm clk] getNet]]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      lappend nets $net
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {![$load isInputSignal] || ![string match {sg13g2_buf*} [[$inst getMaster] getName]] ||
            [string match sram_clock_* [$inst getName]]} {
          continue
        }
        set output_net [[$inst findITerm X] getNet]
        if {$output_net ne "NULL"} {
          lappend next $output_net
        }
      }
    }
    set frontier $next
  }
  return $nets
}

set core [$block getCoreArea]
set edge_reach [expr {round(200.0 * $dbu)}]
set tree_nets [::beq_tree_nets $block]
set edge_groups [dict create west {} east {}]
set gated 0
foreach inst $port_registers {
  lassign [$inst getLocation] x y
  if {$x < [$core xMin] + $edge_reach} {
    set side west
  } elseif {$x + [[$inst getMaster] getWidth] > [$core xMax] - $edge_reach} {
    set side east
  } else {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {[$clock_pin getNet] ni $tree_nets} {
    incr gated
    continue
  }
  dict lappend edge_groups $side $clock_pin
}
puts "port clock: [llength $port_registers] port registers, [llength [dict get $edge_groups west]] at the west edge,\
  [llength [dict get $edge_groups east]] at the east edge, $gated there behind clock gates"

# one level of buffers over the given loads, in groups of 8 along the edge
proc ::beq_buffer_level {block side level loads} {
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  set placed {}
  foreach load $loads {
    lassign [$load getAvgXY] found x y
    lappend placed [list $load $x $y]
  }
  set placed [lsort -integer -index 2 $placed]
  set inputs {}
  for {set first 0} {$first < [llength $placed]} {incr first 8} {
    set members [lrange $placed $first [expr {$first + 7}]]
    set name port_clock_${side}_${level}_[expr {$first / 8}]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    foreach member $members {
      [lindex $member 0] connect $net
    }
    set xs [lmap member $members {lindex $member 1}]
    set ys [lmap member $members {lindex $member 2}]
    $buffer setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $buffer setPlacementStatus PLACED
    lappend inputs [$buffer findITerm A]
  }
  return $inputs
}

# the tree net whose arrival, with a repeated wire to the group, lands nearest the wanted one
proc ::beq_find_edge_tap {block wanted x y per_um} {
  ::beq_update_timing
  set dbu [$block getDbUnitsPerMicron]
  set tap ""
  set tap_error 1e9
  foreach net [::beq_tree_nets $block] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match port_clock_* [[$driver getInst] getName]] ||
        [llength [$net getITerms]] >= 9} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
    set arrival [::beq_slow_arrival [[$driver getInst] getName]/X]
    set landing [expr {$arrival + $per_um * $distance}]
    if {abs($landing - $wanted) < $tap_error} {
      set tap [list $net $arrival $distance]
      set tap_error [expr {abs($landing - $wanted)}]
    }
  }
  if {$tap eq ""} {
    utl::error FLW 932 "no clock tree net with a free load"
  }
  return $tap
}

set port_roots {}
dict for {side clock_pins} $edge_groups {
  if {![llength $clock_pins]} {
    continue
  }
  set old_nets [lsort -unique [lmap pin $clock_pins {$pin getNet}]]
  foreach pin $clock_pins {
    $pin disconnect
  }

  # leaves the tree builder no longer needs
  set frontier $old_nets
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      set driver [$net getFirstOutput]
      if {[llength [$net getITerms]] > 1 || $driver eq "NULL" || [$net getBTerms] ne ""} {
        continue
      }
      set inst [$driver getInst]
      lappend next [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
    set frontier [lsort -unique $next]
  }

  set loads $clock_pins
  set level 0
  while {[llength $loads] > 1 || $level == 0} {
    set loads [::beq_buffer_level $block $side $level $loads]
    incr level
  }
  set root_input [lindex $loads 0]
  lassign [[$root_input getInst] getLocation] root_x root_y
  dict set port_roots $side [list $root_input $clock_pins $level $root_x $root_y]
}
global_connect
detailed_placement
estimate_parasitics -placement

# each root is moved along the tree until its group's arrivals centre on the mean of all
# registers
proc ::beq_group_mean {clock_pins corner} {
  set times {}
  foreach pin $clock_pins {
    set inst_name [[$pin getInst] getName]
    set times_at [::clock_arrival::at_vertex [lindex [[get_pins $inst_name/CLK] vertices] 0] rise 1]
    lappend times [sta::time_sta_ui [dict get $times_at clk $corner]]
  }
  return [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# The trunk's delay for each um and the delay from the root to the registers are measured
# after each pass and used for the next pick. A pick already tried ends the search at the
# best pass so far.
dict for {side entry} $port_roots {
  lassign $entry root_input clock_pins levels root_x root_y
  set root_name [[$root_input getInst] getName]
  set tap_net ""
  set trunk {}
  set tried {}
  set per_um [expr {0.15 / 250.0}]
  set chain [expr {0.17 * $levels}]
  for {set pass 1} {$pass <= 6} {incr pass} {
    lassign [::clock_arrival::measure clk] clock_name clock_pins_all means
    set mean [sta::time_sta_ui [dict get $means slow]]
    set next_net ""
    if {$tap_net ne ""} {
      lassign [::beq_group_mean $clock_pins slow] group_mean group_min group_max
      set centre [expr {($group_min + $group_max) / 2}]
      set root_arrival [::beq_slow_arrival $root_name/A]
      set chain [expr {$centre - $root_arrival}]
      if {$tap_distance > 100.0} {
        set per_um [expr {($root_arrival - $tap_arrival) / $tap_distance}]
      }
      dict set tried $tap_net [expr {abs($centre - $mean)}]
      puts [format "port clock: %s pass %d, tap [$tap_net getName] at %.3f ns, %d repeaters, group %.3f to %.3f ns, all registers %.3f ns (slow)" \
        $side $pass $tap_arrival [llength $trunk] $group_min $group_max $mean]
      if {abs($centre - $mean) < 0.03} {
        break
      }
    }
    lassign [::beq_find_edge_tap $block [expr {$mean - $chain}] $root_x $root_y $per_um] next_net next_arrival next_distance
    if {[dict exists $tried $next_net] || $pass == 6} {
      set best [lindex [lsort -real -stride 2 -index 1 $tried] 0]
      if {$best eq $tap_net} {
        break
      }
      set next_net $best
      set next_arrival [::beq_slow_arrival [[[$best getFirstOutput] getInst] getName]/X]
      lassign [[$best getFirstOutput] getAvgXY] found driver_x driver_y
      set next_distance [expr {(abs($driver_x - $root_x) + abs($driver_y - $root_y)) / double($dbu)}]
      set pass 6
    }
    foreach buffer $trunk {
      set net [[$buffer findITerm X] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
    }
    set tap_net $next_net
    set tap_arrival $next_arrival
    set tap_distance $next_distance
    set trunk [::beq_build_trunk $block $side $tap_net $root_input]
    detailed_placement
    estimate_parasitics -placement
  }
}

# spread of the edge groups against the mean, both corners
::beq_update_timing
lassign [::clock_arrival::measure clk] clock_name clock_pins_all means
dict for {side entry} $port_roots {
  lassign $entry root_input clock_pins
  foreach corner {slow fast} {
    set mean [sta::time_sta_ui [dict get $means $corner]]
    lassign [::beq_group_mean $clock_pins $corner] group_mean group_min group_max
    puts [format "port clock: %s %d registers, %s, %+.3f to %+.3f ns from the mean %.3f ns" $side [llength $clock_pins] $corner \
      [expr {$group_min - $mean}] [expr {$group_max - $mean}] $mean]
    if {abs($group_min - $mean) > 0.3 || abs($group_max - $mean) > 0.3} {
      utl::error FLW 933 "$side port registers reach [format {%+.3f to %+.3f} [expr {$group_min - $mean}] [expr {$group_max - $mean}]] ns from the mean at the $corner corner"
    }
  }
}

# the finished tree within the fanout limit
set over [::beq_clock_fanout_over $block 8]
if {[llength $over]} {
  utl::error FLW 944 "clock nets over 8 loads after the tree stage: $over"
}

# timing repair against the propagated tree
repair_timing_helper
detailed_placement
check_placement -verbose
