# latest scan_en arrival at the scan flops and clock gates, shift mode, slow corner
# usage: openroad -no_init -exit scripts/scan_enable_report.tcl with BEQ_ODB, BEQ_SPEF, BEQ_SDC and
# BEQ_SCAN_EN_DELAY (all optional), FLOW_HOME and PDK_ROOT
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# inputs
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set stdcell_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_libs {}
foreach lib [lsort [glob -nocomplain $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_*x64_c2_bm_bist_slow_1p08V_125C.lib]] {
  if {![string match *_512x64_* [file tail $lib]]} {
    lappend sram_libs $lib
  }
}
if {[llength $sram_libs] == 0} {
  error "no slow SRAM Liberty found"
}
set odb_file [setting BEQ_ODB build/flow/results/ihp-sg13g2/beq/base/6_final.odb]
set spef_file [setting BEQ_SPEF build/views/beq_max.spef]
set sdc_file [setting BEQ_SDC constraints/beq_shift.sdc]
foreach file [list $stdcell_lib {*}$sram_libs $odb_file $spef_file $sdc_file] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}

read_liberty $stdcell_lib
foreach lib $sram_libs {
  read_liberty $lib
}
read_db $odb_file

# scan flops and clock gates
set flops [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdf*"]
if {[llength $flops] == 0} {
  error "no scan flop in $odb_file"
}
set gates [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp*"]
set flop_pins [get_pins -of_objects $flops -filter "name == SCE"]
set gate_pins [get_pins -of_objects $gates -filter "name == SCE"]
if {[llength $flop_pins] != [llength $flops]} {
  error "[llength $flops] scan flops but [llength $flop_pins] SCE pins"
}
set enable_pins [concat $flop_pins $gate_pins]

set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $spef_file

# shift mode with scan_en free
# The shift constraints hold scan_en at 1 and give it no input delay. Here it is released and
# given the scan_in budget against each clock, and the clk and reg_clk crossings are cut, so
# that every pin is timed against its own shift clock only.
set scan_enable [get_ports scan_en]
set delay [setting BEQ_SCAN_EN_DELAY 10.0]
unset_case_analysis $scan_enable
set clk_side [at_mean_arrival clk]
set reg_side [at_mean_arrival reg_clk]
set_input_delay {*}$clk_side -max $delay $scan_enable
set_input_delay {*}$clk_side -min 0.0 $scan_enable
set_input_delay {*}$reg_side -max $delay -add_delay $scan_enable
set_input_delay {*}$reg_side -min 0.0 -add_delay $scan_enable
set_false_path -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -from [get_clocks reg_clk] -to [get_clocks clk]

# latest arrival and least slack per pin
set paths [find_timing_paths -from $scan_enable -to $enable_pins -path_delay max \
  -group_path_count [expr {[llength $enable_pins] + 1}] -endpoint_path_count 1 -unique_paths_to_endpoint]
set timed {}
set worst_arrival -1.0
set worst_pin ""
set worst_tree 0.0
set least_slack ""
set least_pin ""
foreach path $paths {
  set pin [get_full_name [get_property $path endpoint]]
  dict set timed $pin 1
  set points [get_property $path points]
  set arrival [get_property [lindex $points end] arrival]
  if {$arrival > $worst_arrival} {
    set worst_arrival $arrival
    set worst_pin $pin
    set worst_tree [expr {$arrival - [get_property [lindex $points 0] arrival]}]
  }
  set slack [get_property $path slack]
  if {$least_slack eq "" || $slack < $least_slack} {
    set least_slack $slack
    set least_pin $pin
  }
}
if {[dict size $timed] != [llength $enable_pins]} {
  error "scan_en timed at [dict size $timed] of [llength $enable_pins] enable pins"
}

puts "worst arrival path"
report_checks -from $scan_enable -to [get_pins $worst_pin] -path_delay max -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3
puts [format "SCAN_ENABLE arrival_ns=%.3f tree_ns=%.3f slack_ns=%.3f pins=%d flops=%d gates=%d input_delay_ns=%s period_ns=%.1f worst=%s least_slack_pin=%s" \
  $worst_arrival $worst_tree $least_slack [llength $enable_pins] [llength $flop_pins] [llength $gate_pins] $delay \
  [get_property [get_clocks clk] period] $worst_pin $least_pin]
