# flow constraints
# the functional constraints with test_mode and scan_en left free, so that placement,
# clock tree and routing repair also see the shift paths
set ::beq_test_free 1
source $::env(PROJECT_DIR)/constraints/beq_func.sdc
