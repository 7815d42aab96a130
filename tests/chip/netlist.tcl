set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $::env(BEQ_LEF)
read_liberty $::env(BEQ_LIB)

set master [[ord::get_db] findMaster beq]
if {$master == "NULL"} {
  puts "CHIP FAIL: no macro beq in $::env(BEQ_LEF)"
  exit 1
}

# signal pins of the abstract
set lef_pins {}
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies [$mterm getName]
    continue
  }
  dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
}

# pins of the timing model
# The model must list the same pins with the same directions. It lists the supply pins as plain inputs, so they are left out by their LEF names.
set lib_pins {}
set names [lmap pin [get_lib_pins beq/*] {get_property $pin name}]
foreach pin [get_lib_pins beq/*] {
  set name [get_property $pin name]
  if {[$pin is_pwr_gnd] || $name in $supplies} {
    continue
  }
  if {![string match {*\[*} $name] && [lsearch -glob $names "$name\\\[*"] >= 0} {
    continue
  }
  dict set lib_pins $name [get_property $pin direction]
}
set mismatches 0
foreach name [lsort -unique [concat [dict keys $lef_pins] [dict keys $lib_pins]]] {
  set lef_direction [expr {[dict exists $lef_pins $name] ? [dict get $lef_pins $name] : "missing"}]
  set lib_direction [expr {[dict exists $lib_pins $name] ? [dict get $lib_pins $name] : "missing"}]
  if {$lef_direction != $lib_direction} {
    puts "CHIP FAIL: pin $name is $lef_direction in the LEF and $lib_direction in the Liberty"
    incr mismatches
  }
}
if {$mismatches > 0 || [dict size $lef_pins] == 0} {
  exit 1
}

# chip top
# Every block pin but the clocks and resets gets a chip port named after it (burst_i_0 for
# burst_i[0]) and one register between the two. The register-port pins are clocked by
# reg_clk, all others by clk.
set clocks {clk rst_n reg_clk reg_rst_n}
foreach name $clocks {
  if {![dict exists $lef_pins $name] || [dict get $lef_pins $name] != "input"} {
    puts "CHIP FAIL: block has no input $name"
    exit 1
  }
}

set ports {}
set declarations {}
set cells {}
set buses {}
set index 0
foreach name [lsort -dictionary [dict keys $lef_pins]] {
  set direction [dict get $lef_pins $name]
  set port [string map {[ _ ] {}} $name]
  lappend ports $port
  lappend declarations "  $direction $port;"
  if {$name in $clocks} {
    dict lappend buses $name $port
    continue
  }

  set wire beq_$port
  lappend declarations "  wire $wire;"
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    dict lappend buses $base [list $bit $wire]
  } else {
    dict lappend buses $name $wire
  }
  if {[string match csr_* $name]} {
    set clock reg_clk
    set reset reg_rst_n
  } else {
    set clock clk
    set reset rst_n
  }
  if {$direction == "input"} {
    set data $port
    set output $wire
  } else {
    set data $wire
    set output $port
  }
  lappend cells "  sg13g2_dfrbpq_1 port_reg_$index (.CLK($clock), .RESET_B($reset), .D($data), .Q($output));"
  incr index
}

# bus pins are joined most significant bit first
set connections {}
dict for {base members} $buses {
  if {[llength [lindex $members 0]] == 2} {
    set members [lmap member [lsort -integer -decreasing -index 0 $members] {lindex $member 1}]
    lappend connections "    .$base\({[join $members {, }]})"
  } else {
    lappend connections "    .$base\([lindex $members 0])"
  }
}

set verilog [open $::env(CHIP_VERILOG) w]
puts $verilog "module chip_top ([join $ports {, }]);"
puts $verilog [join $declarations "\n"]
puts $verilog ""
puts $verilog "  beq u_beq ("
puts $verilog [join $connections ",\n"]
puts $verilog "  );"
puts $verilog ""
puts $verilog [join $cells "\n"]
puts $verilog "endmodule"
close $verilog
puts "netlist: [dict size $lef_pins] block signal pins, $index port registers"
