# one hand-off view of the routed block: the abstract (lef), a mode's constraints with the
# port budgets resolved (sdc), or a corner's timing model (lib)
# usage: BEQ_VIEW=lef|sdc|lib BEQ_ODB=.. BEQ_SPEF=.. BEQ_LIBS=.. BEQ_SDC=.. BEQ_OUT=.. openroad -no_init -exit handoff_view.tcl
set view $::env(BEQ_VIEW)
set out $::env(BEQ_OUT)
read_db $::env(BEQ_ODB)

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out
} else {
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
  } elseif {$view eq "lib"} {
    set_propagated_clock [all_clocks]
    # the clock arrival inside the block belongs to the model's arcs, not to its source latency
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name [file rootname [file tail $out]] -cell_name beq $out
  } else {
    error "handoff view: unknown view $view"
  }
}
puts "handoff view: $out"
