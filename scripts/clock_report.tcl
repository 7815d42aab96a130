# clock insertion delay, skew at the port registers, SRAM clock lead and clock gate enable slack
# usage: openroad -no_init -exit scripts/clock_report.tcl with BEQ_ODB, BEQ_SDC, FLOW_HOME, PDK_ROOT
# and optionally BEQ_SPEF_SLOW, BEQ_SPEF_TYP and BEQ_SPEF_FAST (placement estimates otherwise)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist

define_corners slow typical fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow ${sram_lib}_slow_1p08V_125C.lib
read_liberty -corner typical $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty -corner typical ${sram_lib}_typ_1p20V_25C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast ${sram_lib}_fast_1p32V_m55C.lib
read_db $::env(BEQ_ODB)
set ::clock_tree_built 1
read_sdc $::env(BEQ_SDC)
source flow/layer_rc.tcl
if {[info exists ::env(BEQ_SPEF_SLOW)]} {
  read_spef -corner slow $::env(BEQ_SPEF_SLOW)
  read_spef -corner typical $::env(BEQ_SPEF_TYP)
  read_spef -corner fast $::env(BEQ_SPEF_FAST)
} else {
  estimate_parasitics -placement
}

proc latency {pin corner} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times clk $corner]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $times clk $corner]]
}

# registers next to the ports of the clk domain, from the timed paths that reach them
set port_registers {}
set inputs [get_ports {burst_* sym_ready cc_in_*}]
set outputs [get_ports {burst_ready sym_valid sym_i* sym_q* sym_carrier* sym_mod sym_last cc_out_*}]
foreach path [find_timing_paths -from $inputs -group_path_count 5000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  lappend port_registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
}
foreach path [find_timing_paths -to $outputs -group_path_count 5000 -endpoint_path_count 1] {
  lappend port_registers [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
}
set port_registers [lsort -unique $port_registers]
if {[llength $port_registers] < 300} {
  error "only [llength $port_registers] port registers found"
}

# port registers by group
set group_registers {}
foreach {group side ports} {
  burst_in from {burst_valid burst_sob burst_carrier* burst_length* burst_mod burst_i* burst_q*}
  burst_ready to burst_ready
  sym_out to {sym_valid sym_i* sym_q* sym_carrier* sym_mod sym_last}
  sym_ready from sym_ready
  through_west from cc_in_*
  through_east to cc_out_*
} {
  set names {}
  if {$side eq "from"} {
    foreach path [find_timing_paths -from [get_ports $ports] -group_path_count 5000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      lappend names [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
    }
  } else {
    # several paths to each output, so that every register behind an output mux is counted
    foreach path [find_timing_paths -to [get_ports $ports] -group_path_count 5000 -endpoint_path_count 20 -unique_paths_to_endpoint] {
      lappend names [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
    }
  }
  if {[llength $names] == 0} {
    error "no registers found for port group $group"
  }
  dict set group_registers $group [lsort -unique $names]
}

set failed 0
foreach corner {slow typical fast} {
  set register_times {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[[[$pin instance] cell] name] eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
      continue
    }
    set time [latency $pin $corner]
    if {$time ne ""} {
      lappend register_times $time
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
  puts [format "INSERTION %s registers %d min %.3f mean %.3f max %.3f ns" $corner [llength $register_times] \
    [tcl::mathfunc::min {*}$register_times] $mean [tcl::mathfunc::max {*}$register_times]]

  set worst 0.0
  set worst_name ""
  set through_worst 0.0
  set through_name ""
  set through_count 0
  foreach name $port_registers {
    set pin [lindex [get_pins -of_objects [get_cells $name] -filter "is_clock == 1"] 0]
    set offset [expr {[latency $pin $corner] - $mean}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set worst_name $name
    }
    if {[string match u_throughbus/* $name]} {
      incr through_count
      if {abs($offset) > abs($through_worst)} {
        set through_worst $offset
        set through_name $name
      }
    }
  }
  puts [format "PORT_SKEW %s registers %d worst %+.3f ns at %s" $corner [llength $port_registers] $worst $worst_name]
  puts [format "PORT_SKEW_THROUGH_BUS %s registers %d worst %+.3f ns at %s" $corner $through_count $through_worst $through_name]

  dict for {group names} $group_registers {
    set group_worst 0.0
    set group_name ""
    foreach name $names {
      set pin [lindex [get_pins -of_objects [get_cells $name] -filter "is_clock == 1"] 0]
      set offset [expr {[latency $pin $corner] - $mean}]
      if {$group_name eq "" || abs($offset) > abs($group_worst)} {
        set group_worst $offset
        set group_name $name
      }
    }
    puts [format "PORT_SKEW_GROUP %s %s registers %d worst %+.3f ns at %s" $corner $group [llength $names] $group_worst $group_name]
  }

  foreach cell [get_cells -hierarchical *u_macro] {
    set pin [get_pins [get_full_name $cell]/A_CLK]
    puts [format "SRAM_LEAD %s %-40s %.3f ns" $corner [get_full_name $cell] [expr {$mean - [latency $pin $corner]}]]
  }
}

# clock gate enables, the gates' own setup and hold checks
set gate_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *] -filter "name == GATE"]
if {[llength $gate_pins] < 100} {
  error "only [llength $gate_pins] clock gate enables found"
}
foreach corner {slow fast} {
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -to $gate_pins -corner $corner -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
      error "no $check path to the clock gate enables at the $corner corner"
    }
    set path [lindex [lsort -real -command {apply {{a b} {expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $paths] 0]
    puts [format "GATING %s %s gates %d paths %d worst %+.3f ns at %s" $corner $check [llength $gate_pins] [llength $paths] \
      [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}
