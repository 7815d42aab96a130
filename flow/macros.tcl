set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

set site_width 0.48
set row_height 3.78
set halo 6.0
set channel 90.0
set back_to_back [expr {2 * $halo}]

# macro field, from the top
# rows 1 and 2 face one channel, rows 3 and 4 another; row 5 holds the store, pins to the south
set macro_height 118.78
set macro_width 784.48
set row_y(1) [expr {$core_top - $macro_height}]
set row_y(2) [expr {$row_y(1) - $channel - $macro_height}]
set row_y(3) [expr {$row_y(2) - $back_to_back - $macro_height}]
set row_y(4) [expr {$row_y(3) - $channel - $macro_height}]
set row_y(5) [expr {$row_y(4) - $back_to_back - $macro_height}]
set row_orient(1) R0
set row_orient(2) MX
set row_orient(3) R0
set row_orient(4) MX
set row_orient(5) R0
set column_x(west) $core_left
set column_x(east) [expr {$core_left + floor(($core_right - $macro_width - $core_left) / $site_width) * $site_width}]

# bank to slot
# buffer channel c holds banks 2c and 2c+1, which face each other across one macro channel
set slot(buffer_0) {west 1}
set slot(buffer_1) {west 2}
set slot(buffer_2) {west 3}
set slot(buffer_3) {west 4}
set slot(buffer_4) {east 1}
set slot(buffer_5) {east 2}
set slot(buffer_6) {east 3}
set slot(buffer_7) {east 4}
set slot(store_0) {west 5}
set slot(store_1) {east 5}

set placed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {u_buffer.u_channel_([0-3]).u_bank_(even|odd)} $name -> channel_index parity]} {
    set key buffer_[expr {2 * $channel_index + ($parity eq "odd")}]
  } elseif {[regexp {u_store.*u_bank_([01])} $name -> store_index]} {
    set key store_$store_index
  } else {
    utl::error FLW 901 "macro $name has no slot in the floorplan"
  }
  lassign $slot($key) column row
  set y [expr {$core_bottom + floor(($row_y($row) - $core_bottom) / $row_height) * $row_height}]
  place_macro -macro_name $name -location [list $column_x($column) $y] -orientation $row_orient($row) -exact
  puts "placed $key ($name) at $column row $row, [format %.2f $column_x($column)] [format %.2f $y] $row_orient($row)"
  incr placed
}
if {$placed != 10} {
  utl::error FLW 902 "expected 10 macros, placed $placed"
}

source $::env(PROJECT_DIR)/flow/halos.tcl
