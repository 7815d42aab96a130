# setup repair after detailed placement, slow corner
# The stock step also repairs hold against ideal clocks, which would pad the SRAM inputs
# that the clock tree later serves by useful skew. This one repairs setup only.
set results $::env(BEQ_RESULTS)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib $::env(BEQ_SRAM_SLOW_LIBS) {
  read_liberty $lib
}
read_db $results/3_5_place_dp.odb
read_sdc $results/3_place.sdc
source flow/layer_rc.tcl
# the platform's list
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

estimate_parasitics -placement
report_worst_slack -max
report_tns

repair_timing -setup -repair_tns 100 -verbose

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
write_db $results/3_place.odb
