# port budgets follow the tree
set ::clock_tree_built 1
source $::env(BEQ_FLOW_SDC)
estimate_parasitics -placement

# sram clocks
# The SRAM clock pins are driven through two buffers from the tree net whose arrival lies
# the planned useful skew, and the delay of those buffers, ahead of the registers' mean
# arrival at the slow corner. The buffers' delay is first estimated, then measured, and
# the tap is chosen again with the measured figure.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set early_target 0.9
set register_mean [mean_clock_arrival clk slow]

proc ::beq_slow_arrival {pin_name} {
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise 1]
  return [sta::time_sta_ui [dict get $times clk slow]]
}

# the tree net nearest the wanted arrival that can take one more load, with its arrival
proc ::beq_find_tap {block wanted} {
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
        set output_net [[$inst findITerm X] getNet]
        if {$output_net eq "NULL"} {
          continue
        }
        lappend next $output_net
        set arrival [::beq_slow_arrival [$inst getName]/X]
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

proc ::beq_driver_location {block net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [[$pin getInst] getLocation]
    }
  }
  set box [[$block findBTerm clk] getBBox]
  return [list [$box xMin] [[$block getCoreArea] yMin]]
}

set chain_estimate 1.0
lassign [::beq_find_tap $block [expr {$register_mean - $early_target - $chain_estimate}]] tap_net tap_arrival
puts [format "sram clock: register mean arrival %.3f ns (slow), first tap [$tap_net getName] at %.3f ns" $register_mean $tap_arrival]

set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set root_buffer [odb::dbInst_create $block $buffer_master sram_clock_root]
set root_net [odb::dbNet_create $block sram_clock_root]
[$root_buffer findITerm A] connect $tap_net
[$root_buffer findITerm X] connect $root_net
lassign [::beq_driver_location $block $tap_net] x y
$root_buffer setLocation $x $y
$root_buffer setPlacementStatus PLACED

foreach column {west east} {
  set xs {}
  set ys {}
  set pins {}
  foreach name $::beq_sram_clock_pins {
    set inst [$block findInst $name]
    set macro_x [expr {[[$inst getBBox] xMin] / double($dbu)}]
    set side [expr {$macro_x < [[$block getCoreArea] xMax] / 2.0 / $dbu ? "west" : "east"}]
    if {$side ne $column} {
      continue
    }
    set pin [$inst findITerm A_CLK]
    lassign [$pin getAvgXY] found px py
    lappend xs $px
    lappend ys $py
    lappend pins $pin
  }
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_$column]
  set net [odb::dbNet_create $block sram_clock_$column]
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm X] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  $buffer setLocation [expr {round(([tcl::mathop::+ {*}$xs]) / [llength $xs])}] [expr {round(([tcl::mathop::+ {*}$ys]) / [llength $ys])}]
  $buffer setPlacementStatus PLACED
  puts "sram clock: $column buffer drives [llength $pins] clock pins"
}
global_connect
detailed_placement
estimate_parasitics -placement

# second choice of the tap, with the buffers' measured delay
set sram_arrivals {}
foreach name $::beq_sram_clock_pins {
  lappend sram_arrivals [::beq_slow_arrival $name/A_CLK]
}
set chain [expr {[tcl::mathop::+ {*}$sram_arrivals] / [llength $sram_arrivals] - $tap_arrival}]
lassign [::beq_find_tap $block [expr {$register_mean - $early_target - $chain}]] tap_net tap_arrival
puts [format "sram clock: buffers take %.3f ns, tap [$tap_net getName] at %.3f ns" $chain $tap_arrival]
set root_input [$root_buffer findITerm A]
$root_input disconnect
$root_input connect $tap_net
lassign [::beq_driver_location $block $tap_net] x y
$root_buffer setLocation $x $y
$root_buffer setPlacementStatus PLACED
detailed_placement
estimate_parasitics -placement

# early arrival of each SRAM against the register mean, both corners
foreach corner {slow fast} {
  set mean [mean_clock_arrival clk $corner]
  foreach name $::beq_sram_clock_pins {
    set times [::clock_arrival::at_vertex [lindex [[get_pins $name/A_CLK] vertices] 0] rise 1]
    set early [expr {$mean - [sta::time_sta_ui [dict get $times clk $corner]]}]
    puts [format "sram clock: %-44s %s early %.3f ns" $name $corner $early]
    if {$corner eq "slow" && ($early < 0.6 || $early > 1.4)} {
      utl::error FLW 923 "[format %.3f $early] ns of useful skew at $name, outside 0.6 to 1.4 ns"
    }
  }
}

# timing repair against the propagated tree
repair_timing_helper
detailed_placement
check_placement -verbose
