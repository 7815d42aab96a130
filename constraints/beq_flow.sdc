# flow constraints
# the functional constraints with test_mode and scan_en left free, so that placement,
# clock tree and routing repair also see the shift paths
set ::beq_test_free 1
source $::env(PROJECT_DIR)/constraints/beq_func.sdc

# clock gate enables
# Before extraction the clock reaches the gates' CLK pins up to 0.26 ns later than the
# extracted layout shows at the slow corner (r18), which flatters every enable path, so those
# pins get that much more setup uncertainty than the clock's 0.22 ns. A pin's uncertainty
# replaces the clock's, hence the sum. It also follows the clock down to every register
# below the gate, so the register clock pins are given the clock's own 0.22 ns again.
set gate_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *] -filter "direction == input && name == CLK"]
if {[llength $gate_clock_pins]} {
  set_clock_uncertainty -setup [expr {0.22 + 0.26}] $gate_clock_pins
  set_clock_uncertainty -setup 0.22 [all_registers -edge_triggered -clock_pins]
}
