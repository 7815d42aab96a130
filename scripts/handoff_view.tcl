# one hand-off view of the routed block per session, chosen by BEQ_VIEW: the abstract (lef),
# a corner's parasitics (spef), the netlist with or without supply pins (netlist,
# supply_netlist), a mode's constraints with the port budgets resolved (sdc), or a corner's
# timing model (lib)
set view $::env(BEQ_VIEW)
set out $::env(BEQ_OUT)
file mkdir [file dirname $out]
read_db $::env(BEQ_ODB)

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out

} elseif {$view eq "spef"} {
  # The kit's rules hold one nominal corner, so the max and min RC corners scale the
  # capacitance by BEQ_RC_SCALE, as flow/eco_parasitics.tcl does.
  set scale $::env(BEQ_RC_SCALE)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(BEQ_RCX_RULES)
  adjust_rc -cc_factor $scale -gndc_factor $scale
  write_spef $out

} elseif {$view in {netlist supply_netlist}} {
  # physical-only masters, by the same rule as the flow's 6_final.v
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signal_pins 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signal_pins
        }
      }
      set type [$master getType]
      if {$signal_pins == 0 || [regexp {^(COVER|RING|PAD_SPACER|CORE_(FEEDTHROUGH|SPACER|ANTENNACELL|WELLTAP)|ENDCAP)} $type]} {
        lappend physical_only [$master getName]
      }
    }
  }
  if {$view eq "supply_netlist"} {
    write_verilog -include_pwr_gnd -remove_cells $physical_only $out
  } else {
    write_verilog -remove_cells $physical_only $out
  }

} elseif {$view in {sdc lib}} {
  foreach lib $::env(BEQ_LIBS) {
    read_liberty $lib
  }
  read_spef $::env(BEQ_SPEF)

  set handle [open $::env(BEQ_SDC)]
  set constraints [read $handle]
  close $handle
  # The timing model leaves out the port drivers, because it would count the driving cell
  # into every arc.
  if {$view eq "lib"} {
    set dropped [regsub -all -line {^set_driving_cell .*$} $constraints {} constraints]
    if {$dropped != 1} {
      error "handoff view: $dropped set_driving_cell lines in $::env(BEQ_SDC), expected one"
    }
  }
  set session_sdc $out.in.sdc
  set handle [open $session_sdc w]
  puts $handle $constraints
  close $handle

  set ::clock_tree_built 1
  read_sdc $session_sdc
  # the SDC's loads are timed only once the parasitics are read again
  read_spef $::env(BEQ_SPEF)
  file delete $session_sdc

  if {$view eq "sdc"} {
    write_sdc -no_timestamp $out
  } else {
    set_propagated_clock [all_clocks]
    # the clock arrival inside the block belongs to the model's arcs, not to its source latency
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name [file rootname [file tail $out]] -cell_name beq $out
  }

} else {
  error "handoff view: unknown view $view"
}
puts "handoff view: $out"
