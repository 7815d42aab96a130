proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach port [get_ports $pattern] {
      lappend found [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set south_center [expr {[$die dx] / double($dbu) / 2.0}]

# west edge, lower part: through-bus entry below the burst input
set_io_pin_constraint -group -order -region left:60-300 \
  -pin_names [port_names {cc_in_valid cc_in_data*}]
set_io_pin_constraint -group -order -region left:330-480 \
  -pin_names [port_names {burst_valid burst_ready burst_sob burst_mod burst_carrier* burst_length* burst_i* burst_q*}]

# east edge, lower part: through-bus exit at the entry's height, symbol output above it
set_io_pin_constraint -group -order -region right:60-300 \
  -pin_names [port_names {cc_out_valid cc_out_data*}]
set_io_pin_constraint -group -order -region right:330-480 \
  -pin_names [port_names {sym_valid sym_ready sym_last sym_mod sym_carrier* sym_i* sym_q*}]

# south edge: register port west of the clocks, test east of them
set_io_pin_constraint -group -order \
  -region bottom:[expr {$south_center - 260}]-[expr {$south_center - 40}] \
  -pin_names [port_names {csr_req csr_we csr_ack csr_addr* csr_wdata* csr_rdata*}]
set_io_pin_constraint -group -order \
  -region bottom:[expr {$south_center - 30}]-[expr {$south_center + 30}] \
  -pin_names [port_names {reg_rst_n reg_clk clk rst_n}]
set_io_pin_constraint -group -order \
  -region bottom:[expr {$south_center + 40}]-[expr {$south_center + 160}] \
  -pin_names [port_names {test_mode scan_en scan_in* scan_out*}]
