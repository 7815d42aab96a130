# parasitics of the routed database at one corner, for a round of the repair in flow/eco.tcl
# BEQ_ECO_IN names the database that the round starts from, BEQ_ECO_TAG the round's files.
# Extraction runs in a session of its own, because it drops the router's patches from the
# database in memory. The kit's extraction rules hold one corner, so the capacitance is
# scaled by 1.12 for the slow corner and by 0.88 for the fast one.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(BEQ_ECO_IN) 5_route.sdc
set corner $::env(BEQ_RC_CORNER)
set scale [dict get {slow 1.12 fast 0.88} $corner]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -cc_factor $scale -gndc_factor $scale
write_spef $::env(RESULTS_DIR)/$::env(BEQ_ECO_TAG)_$corner.spef
