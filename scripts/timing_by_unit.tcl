# worst setup slack and failing endpoints by unit on a placed database, slow corner
# usage: openroad -exit timing_by_unit.tcl with BEQ_ODB set
foreach lib [concat [glob $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib] \
    [glob $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib]] {
  read_liberty $lib
}
read_db $::env(BEQ_ODB)
read_sdc $::env(BEQ_SDC)
source flow/layer_rc.tcl
estimate_parasitics -placement

report_wns
report_tns
set worst {}
set count {}
foreach path [find_timing_paths -sort_by_slack -group_path_count 20000 -endpoint_path_count 1 -slack_max 0.0] {
  set pin [get_full_name [get_property $path endpoint]]
  set unit [lindex [split $pin /] 0]
  if {[llength [split $pin /]] < 3} {
    set unit top
  }
  dict incr count $unit
  if {![dict exists $worst $unit]} {
    dict set worst $unit [list [get_property $path slack] $pin [get_full_name [get_property $path startpoint]]]
  }
}
dict for {unit entry} $worst {
  lassign $entry slack pin start
  puts [format "UNIT %-16s failing %6d worst %7.3f  %s -> %s" $unit [dict get $count $unit] $slack $start $pin]
}
