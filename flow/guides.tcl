# select register placement
# The buffer's select register takes the four channel returns. Left free, global placement
# pulls it into an east channel, and its 64-bit output then runs south beside the east
# macros, where only Metal5 is left. Its flops are set in the centre column at the height
# of the lower channels, four to a row over sixteen rows, and stay firm through global
# placement; flow/place_report.tcl releases them afterwards.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]

set lower_channel_y {}
foreach inst [$block getInsts] {
  if {[string match {u_buffer/u_channel_1/u_bank_odd*} [$inst getName]] && [[$inst getMaster] isBlock]} {
    set lower_channel_y [expr {[[$inst getBBox] yMax] + round(45.0 * $dbu)}]
  }
}
if {$lower_channel_y eq ""} {
  utl::error FLW 911 "no macro of buffer channel 1 found for the select register"
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match {u_buffer/rd_data_q*} [$inst getName]] && [string match {*df*} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
if {[llength $flops] != 64} {
  utl::error FLW 912 "found [llength $flops] select register flops, expected 64"
}
set flops [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops]

# sixteen rows around the channel height, centre column rows only
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] < $centre_x && [$box xMax] > $centre_x && abs([$box yMin] - $lower_channel_y) < round(32.0 * $dbu)} {
    lappend rows $row
  }
}
set rows [lrange [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $rows] 0 15]
if {[llength $rows] != 16} {
  utl::error FLW 913 "found [llength $rows] rows for the select register, expected 16"
}

set pitch [expr {round(30.0 * $dbu)}]
set site [expr {round(0.48 * $dbu)}]
set index 0
foreach row $rows {
  set box [$row getBBox]
  for {set position 0} {$position < 4} {incr position} {
    set inst [lindex $flops $index]
    set x [expr {$centre_x + ($position - 2) * $pitch}]
    set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
    incr index
  }
}
puts "select register: 64 flops set firm around [format %.1f [expr {$centre_x / double($dbu)}]] [format %.1f [expr {$lower_channel_y / double($dbu)}]]"

# through-bus register placement
# Each stage is set beside its own pins, one flop per pin at the pin's height, so that the
# ports see short wires and the 2.7 mm crossing is the path between the stages, with a whole
# cycle. The west stage is found from the entry ports that feed it, the east stage from the
# exit ports that it drives. They stay firm through global placement like the select register.
set stages {west {} east {}}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match {u_throughbus/stage_*} $name] || [$inst findITerm D] eq "NULL"} {
    continue
  }
  set side [expr {[string match {u_throughbus/stage_west*} $name] ? "west" : "east"}]
  set port_net [[$inst findITerm [expr {$side eq "west" ? "D" : "Q"}]] getNet]
  set bterms [expr {$port_net eq "NULL" ? {} : [$port_net getBTerms]}]
  if {[llength $bterms] != 1} {
    utl::error FLW 915 "through-bus flop $name has [llength $bterms] ports on its $side pin net"
  }
  set pin_box [[lindex $bterms 0] getBBox]
  dict lappend stages $side [list [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}] $inst]
}

set slot [expr {round(24.0 * $dbu)}]
set margin [expr {round(2.0 * $dbu)}]
dict for {side flops} $stages {
  if {[llength $flops] != 129} {
    utl::error FLW 916 "found [llength $flops] $side through-bus flops, expected 129"
  }
  set used {}
  foreach entry [lsort -integer -index 0 $flops] {
    lassign $entry pin_y inst
    set target {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] <= $pin_y && $pin_y < [$box yMax] &&
          (($side eq "west" && [$box xMin] <= [$core xMin]) || ($side eq "east" && [$box xMax] >= [$core xMax]))} {
        set target $row
      }
    }
    if {$target eq ""} {
      utl::error FLW 917 "no row at the height of [$inst getName]'s pin"
    }
    set box [$target getBBox]
    set count [expr {[dict exists $used [$target getName]] ? [dict get $used [$target getName]] : 0}]
    dict set used [$target getName] [expr {$count + 1}]
    set width [[$inst getMaster] getWidth]
    if {$side eq "west"} {
      set x [expr {[$core xMin] + $margin + $count * $slot}]
    } else {
      set x [expr {[$core xMax] - $margin - $count * $slot - $width}]
    }
    set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
    $inst setOrient [$target getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
  }
  puts "through-bus $side stage: [llength $flops] flops set firm beside their pins"
}

# port register pre-seat
# The port registers are set at their edge before the first placement, so that the scan
# chains stitched after it take them in beside their pins. The pins are not placed yet, so
# each port's height is read from flow/pins.tcl with the pin commands recording instead of
# placing: a pin placed there by place_pin at its own height, and a pin of a group in order,
# two Metal3 tracks apart and centred in the group's band. flow/port_registers.tcl sets the
# registers exactly beside their pins before the second placement.
source $::env(PROJECT_DIR)/flow/port_flops.tcl
rename ::place_pin ::beq_place_pin
rename ::set_io_pin_constraint ::beq_set_io_pin_constraint
proc ::place_pin {args} {
  lappend ::beq_pin_places $args
}
proc ::set_io_pin_constraint {args} {
  lappend ::beq_pin_groups $args
}
set ::beq_pin_groups {}
set ::beq_pin_places {}
try {
  source $::env(PROJECT_DIR)/flow/pins.tcl
} finally {
  rename ::place_pin {}
  rename ::set_io_pin_constraint {}
  rename ::beq_place_pin ::place_pin
  rename ::beq_set_io_pin_constraint ::set_io_pin_constraint
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_pitch [expr {2 * 0.42 * $dbu}]
set heights {}
foreach place $::beq_pin_places {
  set name [lindex $place [expr {[lsearch -exact $place -pin_name] + 1}]]
  set location [lindex $place [expr {[lsearch -exact $place -location] + 1}]]
  dict set heights $name [expr {round([lindex $location 1] * $dbu)}]
}
foreach group $::beq_pin_groups {
  set region [lindex $group [expr {[lsearch -exact $group -region] + 1}]]
  set names [lindex $group [expr {[lsearch -exact $group -pin_names] + 1}]]
  if {![regexp {^(left|right):([0-9.]+)-([0-9.]+)$} $region -> edge low high]} {
    continue
  }
  set y [expr {($low + $high) / 2.0 * $dbu - ([llength $names] - 1) / 2.0 * $pin_pitch}]
  foreach name $names {
    dict set heights $name [expr {round($y)}]
    set y [expr {$y + $pin_pitch}]
  }
}

dict for {side registers} [::beq_find_port_registers $block] {
  set seats {}
  foreach entry $registers {
    lassign $entry port inst
    if {![dict exists $heights $port]} {
      utl::error FLW 924 "port $port is in no west or east pin group of flow/pins.tcl"
    }
    lappend seats [list [dict get $heights $port] $inst $port]
  }
  ::beq_seat_port_registers $block $side $seats
}
