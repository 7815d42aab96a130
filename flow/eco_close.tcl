# one pass of the closing stage on the routed database: drivers sized against the extracted
# wires, and diodes beside the gates that still break the antenna rule
# BEQ_ECO_IN names the database that the pass starts from and BEQ_ECO_TAG its parasitics and
# reports. A pass that finds every figure within its margin writes BEQ_CLOSE_FINAL and
# nothing else. Any other pass repairs and writes BEQ_ECO_OUT, unless it is the last one
# that BEQ_CLOSE_PASSES allows, which fails. The pass adds no repeaters, so every net that
# it times keeps its extracted wire.
utl::set_metrics_stage "$::env(BEQ_ECO_TAG)__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(BEQ_ECO_IN) 5_route.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# parasitics extracted by flow/eco_parasitics.tcl
proc ::beq_read_parasitics {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$::env(BEQ_ECO_TAG)_$corner.spef
  }
}
::beq_read_parasitics
set ::clock_tree_built 1
source $::env(BEQ_FLOW_SDC)
::beq_read_parasitics
set_propagated_clock [all_clocks]

# The extra setup uncertainty at the clock gates covers the error of the estimate before
# extraction. Against extracted wires it is taken off again.
unset_clock_uncertainty -setup [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *] -filter "direction == input && name == CLK"]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# margins
# Slew and capacitance are held to 90% of the Liberty limit and setup and hold to a small
# positive slack, because nets near a limit cross it once their neighbours are routed again
# (run r11).
set limit_share 0.9
set setup_target 0.03
set hold_target 0.02
set pass $::env(BEQ_CLOSE_PASS)

proc ::beq_report {stage} {
  puts "eco close: $stage"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -violators
}

# pins over the share of their slew or capacitance limit, worst first by slack
proc ::beq_near_limits {share} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_count 5000
  set text [sta::redirect_string_end]
  set near {}
  set section ""
  foreach line [split $text "\n"] {
    if {[regexp {^max (slew|capacitance)} $line -> kind]} {
      set section $kind
      continue
    }
    if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \((VIOLATED|MET)\)} $line -> name limit value slack]} {
      continue
    }
    if {$section eq "" || $value <= $share * $limit} {
      continue
    }
    lappend near [list $section $name $limit $value]
  }
  return $near
}

::beq_report before
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3

# gate pins over the antenna ratio
# The router's own repair left a register input at a ratio of 252 on Metal3 after three
# rounds (run r09). Each such pin gets a diode placed beside its cell.
set antenna_report $::env(REPORTS_DIR)/$::env(BEQ_ECO_TAG)_antennas_before.log
check_antennas -report_file $antenna_report
set antenna_pins {}
set pin_name ""
set channel [open $antenna_report]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
    set pin_name $name
  } elseif {[string match "*VIOLATED*" $line] && $pin_name ne "" && $pin_name ni $antenna_pins} {
    lappend antenna_pins $pin_name
  }
}
close $channel
puts "eco close: [llength $antenna_pins] gate pins over the antenna ratio"

# figures of this pass
set near [::beq_near_limits $limit_share]
set near_slew 0
set near_capacitance 0
foreach entry $near {
  if {[lindex $entry 0] eq "slew"} {
    incr near_slew
  } else {
    incr near_capacitance
  }
}
# register clock pins over the clock slew aim
# The sign-off holds clock slew to 150 ps at the typical corner, about 0.20 ns at the slow
# one. In r24 the placer left the leaf buffer of u_ingest/write_clk 280 um from its
# registers in full rows, and one of them read 151.6 ps.
proc ::beq_clock_slew_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
      continue
    }
    if {[get_property $pin slew_max] > 0.18} {
      lappend pins $pin
    }
  }
  return $pins
}
set clock_slew_pins [::beq_clock_slew_pins]
puts "eco close: [llength $clock_slew_pins] register clock pins over 0.18 ns of slew"

set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
set summary [format "pass %d: setup %.3f ns, tns %.3f ns, hold %.3f ns, slew pins over %d%%: %d, capacitance pins over %d%%: %d, antenna pins: %d, clock pins over 0.18 ns: %d" \
  $pass $setup_slack [sta::total_negative_slack -max] $hold_slack [expr {round($limit_share * 100)}] $near_slew \
  [expr {round($limit_share * 100)}] $near_capacitance [llength $antenna_pins] [llength $clock_slew_pins]]
puts "eco close: $summary"
set channel [open $::env(REPORTS_DIR)/5_close_passes.txt a]
puts $channel $summary
close $channel

set met [expr {$setup_slack >= $setup_target && $hold_slack >= $hold_target && [llength $near] == 0 &&
               [llength $antenna_pins] == 0 && [llength $clock_slew_pins] == 0}]
if {$met} {
  puts "eco close: pass $pass met every margin"
  orfs_write_db $::env(RESULTS_DIR)/$::env(BEQ_CLOSE_FINAL)
  exit 0
}
if {$pass >= $::env(BEQ_CLOSE_PASSES)} {
  error "eco close: margins unmet after $pass passes"
}

# pins and places of every signal net, to find the nets that the round touches
proc ::beq_net_shapes {block} {
  set shapes {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}

remove_fillers
set before [::beq_net_shapes $block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# drivers over their capacitance limit, or driving a pin over its slew limit
# Each driver gets the smallest size of its own cell whose limit covers 1.3 times the
# extracted load, and a slew miss one size up a pass. A macro output, a register, or a cell
# with no larger size, gets a buf_8 beside it, whose short new net is the only unextracted
# wire. Registers are not sized: with their neighbours held, the placer found no room for a
# scan flop one site wider near the north edge and moved it 320 to 335 um away in each of
# r23's first five passes, and its long new wires gave the next pass new pins near a limit
# (and u_ingest/half_q[18] a clock slew of 319 ps at sign-off).
# The driver's old net keeps its extracted wire in this session, so a buffered driver still
# reads over its limit and is passed over in later passes.
set ::beq_buffered_drivers {}
proc ::beq_size_violators {block pass share} {
  set need {}
  foreach entry [::beq_near_limits $share] {
    lassign $entry section name limit value
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      error "eco close: no pin $name in the limit report"
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set driver_name [get_full_name $driver]
    set factor [expr {$section eq "capacitance" && $driver_name eq $name ? 1.3 * $value / $limit : 2.0}]
    if {![dict exists $need $driver_name] || [dict get $need $driver_name] < $factor} {
      dict set need $driver_name $factor
    }
  }
  set dont_use [expr {[env_var_exists_and_non_empty DONT_USE_CELLS] ? $::env(DONT_USE_CELLS) : {}}]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set resized 0
  set buffered 0
  dict for {driver_name factor} $need {
    set driver [get_pins $driver_name]
    set iterm [sta::sta_to_db_pin $driver]
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$driver_name in $::beq_buffered_drivers} {
      continue
    }
    set larger ""
    if {![$inst isBlock] && ![regexp {^sg13g2_(s?dfr|sdfbb|dlh|dll|s?lgcp)} $master] && [regexp {^(.*)_(\d+)$} $master -> base size]} {
      foreach step {2 4 8 16} {
        set candidate ${base}_[expr {$size * $step}]
        if {$step >= $factor && [$db findMaster $candidate] ne "NULL" &&
            [lsearch -glob $dont_use $candidate] < 0} {
          set larger $candidate
          break
        }
      }
    }
    if {$larger ne ""} {
      replace_cell [get_cells -of_objects $driver] $larger
      incr resized
      continue
    }
    set loads [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"]
    if {[llength $loads] == 0} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
      -buffer_name drive_buffer_${pass}_$buffered -net_name drive_net_${pass}_$buffered
    lappend ::beq_buffered_drivers $driver_name
    incr buffered
  }
  puts "eco close: sizing round $pass, [dict size $need] drivers near a slew or capacitance limit: $resized resized, $buffered buffered"
  return [expr {$resized + $buffered}]
}
# a clock buffer one size up, or a buffer beside the register
set clock_resized 0
set clock_buffered 0
foreach pin $clock_slew_pins {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] == 1 && [regexp {^sg13g2_buf_(2|4|8)$} [get_property [get_cells -of_objects $driver] ref_name] -> size]} {
    replace_cell [get_cells -of_objects $driver] sg13g2_buf_[expr {$size * 2}]
    incr clock_resized
    continue
  }
  lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list $pin] -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
    -buffer_name clock_slew_buffer_${pass}_$clock_buffered -net_name clock_slew_net_${pass}_$clock_buffered
  incr clock_buffered
}
puts "eco close: clock slew, $clock_resized drivers resized, $clock_buffered registers buffered"

for {set round 0} {$round < 3} {incr round} {
  if {[::beq_size_violators $block ${pass}_$round $limit_share] == 0} {
    break
  }
}
::beq_report "after sizing for slew and capacitance"

# setup by sizing alone, and hold
# Buffering is left out because the new nets would be timed without wires. The setup margin
# covers the difference between this extraction and the next one: in run r14 a pass's own
# timing after repair read +0.09 ns and the extraction of its result +0.010 ns, so a margin
# of 0.05 ns over the target left the fifth pass short of it.
repair_timing -setup -setup_margin [expr {$setup_target + 0.12}] -skip_buffering -skip_gate_cloning -skip_buffer_removal \
  -repair_tns 100 -verbose
repair_timing -hold -hold_margin [expr {max($hold_target + 0.03, $::env(HOLD_SLACK_MARGIN))}] -verbose
::beq_report "after timing repair"

set diode_master [$db findMaster sg13g2_antennanp]
set diodes 0
foreach pin_name $antenna_pins {
  regexp {^(.*)/([^/]+)$} $pin_name -> gate_name terminal
  set gate [$block findInst $gate_name]
  if {$gate eq "NULL" || [set iterm [$gate findITerm $terminal]] eq "NULL"} {
    error "eco close: no pin $pin_name in the database"
  }
  set diode [odb::dbInst_create $block $diode_master antenna_diode_${pass}_$diodes]
  $diode setLocation {*}[$gate getLocation]
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect [$iterm getNet]
  incr diodes
}
puts "eco close: $diodes diodes placed beside gates over the antenna ratio"
global_connect

# only new and resized cells move
# Freeing the logic cells in the 25 um squares around them was tried on r23's first closing
# pass: new cells then landed within 32 um of their places (up to 325 um with every other
# cell held), but 243 logic cells moved up to 131 um, 1,235 nets were routed again (368 in
# r23), and the next extraction read -0.099 ns of setup, 38 slew pins near their limit and
# 10 antenna pins, against +0.078 ns, 7 and 4 in r23's second pass.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] &&
      [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set placed_at {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set placed_at [$inst getName] [$inst getLocation]
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
# cells that the placer moved more than 20 um from where the pass put them
set far 0
dict for {name location} $placed_at {
  lassign $location x0 y0
  lassign [[$block findInst $name] getLocation] x1 y1
  set moved [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  if {$moved > 20} {
    puts [format "eco close: %s (%s) moved %.1f um by the placer" $name [[[$block findInst $name] getMaster] getName] $moved]
    incr far
  }
}
puts "eco close: $far cells moved more than 20 um by the placer"

# The router keeps every wire that it finds, so the wires of a net whose pins changed or
# moved are removed before it runs.
set changed 0
dict for {name pins} [::beq_net_shapes $block] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    continue
  }
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr changed
}
puts "eco close: $changed nets routed again"
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/$::env(BEQ_ECO_TAG)_drc.rpt -output_maze $::env(RESULTS_DIR)/$::env(BEQ_ECO_TAG)_maze.log -verbose 1
if {[check_antennas]} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/$::env(BEQ_ECO_TAG)_drc.rpt -output_maze $::env(RESULTS_DIR)/$::env(BEQ_ECO_TAG)_maze.log -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/$::env(BEQ_ECO_TAG)_antennas.log
if {![design_is_routed]} {
  error "eco close: unrouted nets after detailed routing"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/$::env(BEQ_ECO_OUT)
