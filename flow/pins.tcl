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

# through-bus entry and exit, bit for bit at one height
# The neighbour's bus then runs straight through the block. The pins are placed here, so
# place_pins leaves them, at every fourth Metal3 track from 79.8 um up: the valid first,
# then data bits 0 to 127.
set track [expr {round(0.42 * $dbu)}]
set pitch [expr {4 * $track}]
set through_y [expr {190 * $track}]
set pin_width [expr {round(0.72 * $dbu)}]
set pin_height [expr {round(0.20 * $dbu)}]
set west_x [expr {[$die xMin] + $pin_width / 2}]
set east_x [expr {[$die xMax] - $pin_width / 2}]
set pairs [list {cc_in_valid cc_out_valid}]
foreach entry [port_names {cc_in_data*}] {
  lappend pairs [list $entry [string map {cc_in_ cc_out_} $entry]]
}
if {[llength $pairs] != 129 || [llength [port_names {cc_out_data*}]] != 128} {
  utl::error FLW 914 "found [llength $pairs] through-bus entry pins, expected 129"
}
set y $through_y
foreach pair $pairs {
  foreach name $pair x [list $west_x $east_x] {
    place_pin -pin_name $name -layer Metal3 \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -pin_size [list [expr {$pin_width / double($dbu)}] [expr {$pin_height / double($dbu)}]]
  }
  incr y $pitch
}

# burst input on the west edge and symbol output on the east edge, above the through-bus
# These stand where release 1.1 had them, every second Metal3 track from track 1,037
# (435.54 um) on the west and from track 1,067 (448.14 um) on the east, because the chip
# takes 1.2 as a drop-in. Left to place_pins within a region, the groups followed their
# registers and moved 44.5 um (run r23).
foreach {x first_track patterns} [list \
  $west_x 1037 {burst_valid burst_ready burst_sob burst_mod burst_carrier* burst_length* burst_i* burst_q*} \
  $east_x 1067 {sym_valid sym_ready sym_last sym_mod sym_carrier* sym_i* sym_q*}] {
  set y [expr {$first_track * $track}]
  foreach name [port_names $patterns] {
    place_pin -pin_name $name -layer Metal3 \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -pin_size [list [expr {$pin_width / double($dbu)}] [expr {$pin_height / double($dbu)}]]
    incr y [expr {2 * $track}]
  }
}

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
