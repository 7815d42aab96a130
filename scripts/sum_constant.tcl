# the filter multiplier's carry-save sum bits that the filter drives as constants
set bits 33:31
if {[info exists ::env(BEQ_SUM_BITS)]} {
  set bits $::env(BEQ_SUM_BITS)
}
lassign [split $bits :] high low
set ones [string repeat 1 [expr {$high - $low + 1}]]
set value "[expr {$high - $low + 1}]'b$ones"

yosys read_verilog -sv rtl/beq_complex_mult.v
yosys chparam -set A_WIDTH 16 -set B_WIDTH 14 -set WIDTH 34 -set CONJUGATE 0 beq_complex_mult
yosys prep -top beq_complex_mult

# product taken in step 1 from any state, checked in step 2
yosys sat -seq 2 -set-at 1 enable_real 1 -set-at 1 enable_imaginary 1 \
  -prove "sum_i\[$bits\]" $value -prove "sum_q\[$bits\]" $value -prove-skip 1 -verify
