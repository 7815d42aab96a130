# one round of repair on the routed database: fanout, slew and capacitance, then setup and
# hold against the extracted wires, with only the changed nets routed again
# BEQ_ECO_IN names the database that the round starts from, BEQ_ECO_OUT the one it writes and
# BEQ_ECO_TAG its parasitics and reports. A round times the nets that it changes with their
# old parasitics, so the closing passes start from a fresh extraction of its result.
# BEQ_ECO_ANTENNA_ROUNDS caps the round's antenna repair.
utl::set_metrics_stage "$::env(BEQ_ECO_TAG)__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(BEQ_ECO_IN) 5_route.sdc
set block [ord::get_db_block]

# parasitics extracted by flow/eco_parasitics.tcl
# The port budgets are measured again once the wires are annotated.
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

puts "eco: before"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_fanout -max_slew -max_capacitance -violators
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
report_checks -path_delay max -to [all_outputs] -fields {slew cap fanout} -digits 3

# pins and places of every signal net, to find the nets that the repair touches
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

# clock pins over the slew target
# A register hung directly on a long upper net of the tree gets a buffer of its own beside
# it. 0.17 ns at the slow corner is about 0.13 ns at the typical one.
set dbu [$block getDbUnitsPerMicron]
set slew_buffers 0
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] < 0.17} {
    continue
  }
  lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list $pin] -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
    -buffer_name clock_slew_buffer_$slew_buffers -net_name clock_slew_net_$slew_buffers
  incr slew_buffers
}
puts "eco: $slew_buffers clock pins buffered for slew"

# The nets that repair_design makes have no extracted wires, so it sizes their buffers for
# the pin load alone. In run r17 it put an sg13g2_buf_1 on a net that extracted at 0.317 pF
# (1.99 ns slew), and the first closing pass read -1.56 ns through it. With the two smallest
# buffers barred, run r18 took an sg13g2_dlygate4sd3_1 for a 0.315 pF net instead (1.99 ns,
# -0.903 ns). The delay cells are barred as well, so this step buffers with sg13g2_buf_4 and
# up, and the closing passes size them down where the extraction allows. The hold repair
# below is free to use delay cells again.
set weak_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate*}
set_dont_use $weak_buffers
repair_design -verbose
unset_dont_use $weak_buffers
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# long nets from small drivers on failing paths
# Detailed routing left nets of up to 440 um behind an o21ai_1 (run r06), which the setup
# repair does not rebuffer. Each such net gets a buffer beside its driver.
set long_buffers 0
set done {}
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0.05] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set driver [sta::sta_to_db_pin $pin]
    if {$driver eq "NULL" || ![$driver isOutputSignal] || [$driver getNet] eq "NULL"} {
      continue
    }
    set net_name [[$driver getNet] getName]
    if {[dict exists $done $net_name]} {
      continue
    }
    dict set done $net_name 1
    if {![regexp {_1$|_2$} [[[$driver getInst] getMaster] getName]] || [[$driver getInst] isBlock]} {
      continue
    }
    lassign [$driver getAvgXY] found x0 y0
    set far 0
    set loads {}
    foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      set iterm [sta::sta_to_db_pin $load]
      if {$iterm eq "NULL"} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set far [expr {max($far, abs($x - $x0) + abs($y - $y0))}]
      lappend loads $load
    }
    if {$far < 200 * $dbu || [llength $loads] == 0} {
      continue
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -location [list [expr {$x0 / $dbu}] [expr {$y0 / $dbu}]] \
      -buffer_name long_net_buffer_$long_buffers -net_name long_net_$long_buffers
    incr long_buffers
  }
}
puts "eco: $long_buffers long nets on failing paths buffered at their drivers"

# The setup margin covers the difference between this extraction and the sign-off one.
repair_timing -setup -hold -setup_margin 0.05 -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -repair_tns 100 -verbose

# only new and resized cells move
# Freeing the logic cells in the 25 um squares around them was tried on r23's database: new
# cells then landed within 20 um of their places (up to 290 um with every other cell held),
# but 206 logic cells moved up to 59 um, 3,212 nets were routed again (1,012 in r23), the next
# extraction read -0.289 ns of setup, 50 slew and 54 capacitance pins near their limits and
# 96 antenna pins, against +0.070 ns, 32, 59 and 56 from the round as it stands.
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
# cells that the placer moved more than 20 um from where the round put them
set far 0
dict for {name location} $placed_at {
  lassign $location x0 y0
  lassign [[$block findInst $name] getLocation] x1 y1
  set moved [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  if {$moved > 20} {
    puts [format "eco: %s (%s) moved %.1f um by the placer" $name [[[$block findInst $name] getMaster] getName] $moved]
    incr far
  }
}
puts "eco: $far cells moved more than 20 um by the placer"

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
puts "eco: $changed nets routed again"
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/$::env(BEQ_ECO_TAG)_drc.rpt -output_maze $::env(RESULTS_DIR)/$::env(BEQ_ECO_TAG)_maze.log -verbose 1

# Each antenna round is a detailed route of its own (about 25 minutes), so the build leaves
# antennas to the closing passes, which place diodes beside the gates.
set antenna_rounds 0
while {$antenna_rounds < $::env(BEQ_ECO_ANTENNA_ROUNDS) && [check_antennas]} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/$::env(BEQ_ECO_TAG)_drc.rpt -output_maze $::env(RESULTS_DIR)/$::env(BEQ_ECO_TAG)_maze.log -verbose 1
  incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/$::env(BEQ_ECO_TAG)_antennas.log
if {![design_is_routed]} {
  error "eco: unrouted nets after detailed routing"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/$::env(BEQ_ECO_OUT)
