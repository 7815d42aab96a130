# through-bus timing and wires on the routed block, slow corner with max RC
# usage: openroad -no_init -exit scripts/throughbus_report.tcl with BEQ_ODB, BEQ_SPEF and BEQ_SDC
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(BEQ_ODB)
set ::clock_tree_built 1
read_sdc $::env(BEQ_SDC)
read_spef $::env(BEQ_SPEF)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# worst slack of each leg
set west [get_cells -hierarchical {u_throughbus/stage_west*} -filter "ref_name =~ sg13g2_*df*"]
set east [get_cells -hierarchical {u_throughbus/stage_east*} -filter "ref_name =~ sg13g2_*df*"]
if {[llength $west] != 129 || [llength $east] != 129} {
  error "found [llength $west] west and [llength $east] east through-bus flops, expected 129 each"
}
set legs [list \
  input [list -from [get_ports cc_in_*]] \
  crossing [list -from $west -to $east] \
  output [list -to [get_ports cc_out_*]]]
foreach {leg range} $legs {
  set paths [find_timing_paths {*}$range -path_delay max -group_path_count 1]
  if {[llength $paths] != 1} {
    error "no timed path on the through-bus $leg"
  }
  set path [lindex $paths 0]
  puts [format "THROUGH_BUS_SLACK %s %.3f ns from %s to %s" $leg [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# routed length of a net, from its wire's points
# The decoder's op codes: 0 to 3 start a path, branch or short, 4 and 5 are points, 12 ends.
proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set length 0
  set last {}
  while {[set op [$decoder next]] != 12} {
    if {$op in {0 1 2 3}} {
      set last {}
    } elseif {$op in {4 5}} {
      set point [$decoder getPoint]
      if {$last ne {}} {
        incr length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    }
  }
  return $length
}

# routed length from a pin net through buffers to the next register or port
proc leg_length {net} {
  set length 0
  while {1} {
    incr length [wire_length $net]
    set next ""
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [string match {sg13g2_buf*} [$master getName]]} {
        set next [[[$iterm getInst] findITerm X] getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return $length
    }
    set net $next
  }
}
set longest {input {0 ""} crossing {0 ""} output {0 ""}}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match cc_in_* $name]} {
    set length [leg_length [$bterm getNet]]
    if {$length > [lindex [dict get $longest input] 0]} {
      dict set longest input [list $length $name]
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match {u_throughbus/stage_west*} [$inst getName]] && [$inst findITerm Q] ne "NULL"} {
    set length [leg_length [[$inst findITerm Q] getNet]]
    if {$length > [lindex [dict get $longest crossing] 0]} {
      dict set longest crossing [list $length [$inst getName]]
    }
  }
  if {[string match {u_throughbus/stage_east*} [$inst getName]] && [$inst findITerm Q] ne "NULL"} {
    set length [leg_length [[$inst findITerm Q] getNet]]
    if {$length > [lindex [dict get $longest output] 0]} {
      dict set longest output [list $length [$inst getName]]
    }
  }
}
dict for {leg found} $longest {
  lassign $found length name
  if {$length == 0} {
    error "no routed wire on the through-bus $leg"
  }
  puts [format "THROUGH_BUS_WIRE %s longest %.1f um from %s" $leg [expr {$length / $dbu}] $name]
}
