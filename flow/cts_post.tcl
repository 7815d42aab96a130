# port budgets follow the tree
set ::clock_tree_built 1
source $::env(BEQ_FLOW_SDC)
estimate_parasitics -placement

# sram clocks
# The SRAM clock pins are driven through a root buffer and a buffer for each group of pins
# from the tree net whose arrival lies the planned useful skew, and the delay of those
# buffers, ahead of the earliest flop that drives an SRAM input, at the slow corner.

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

# timing repair against the propagated tree
repair_timing_helper
detailed_placement
check_placement -verbose
