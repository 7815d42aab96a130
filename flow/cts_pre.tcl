# sram clock pins leave the tree
# The ten A_CLK pins are taken off clk before the tree is built and are driven after it
# from an earlier point of the tree, so that the SRAMs are clocked ahead of their bank
# registers (useful skew against the SRAM input hold times).
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set ::beq_sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm A_CLK]
  set net [$pin getNet]
  if {$net ne $clock_net} {
    utl::error FLW 921 "[$inst getName]/A_CLK is not on the net of port clk"
  }
  $pin disconnect
  lappend ::beq_sram_clock_pins [$inst getName]
}
if {[llength $::beq_sram_clock_pins] != 10} {
  utl::error FLW 922 "expected 10 SRAM clock pins, found [llength $::beq_sram_clock_pins]"
}
