set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
set start [clock seconds]

# libraries and netlist
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(BEQ_LEF)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(BEQ_LIB)
read_verilog $build/chip_top.v
link_design chip_top

# floorplan
# The margin is a multiple of both track pitches (0.48 um vertical, 0.42 um horizontal),
# so every block pin lies on a chip track as it does on the block's own grid.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set beq [$block findInst u_beq]
set margin 403.2
set block_width [expr {[[$beq getMaster] getWidth] / double($dbu)}]
set block_height [expr {[[$beq getMaster] getHeight] / double($dbu)}]
set die_width [expr {$block_width + 2 * $margin}]
set die_height [expr {$block_height + 2 * $margin}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 20.16 22.68 [expr {$die_width - 20.16}] [expr {$die_height - 22.68}]]

make_tracks Metal1 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

place_inst -name u_beq -origin [list $margin $margin] -orientation R0 -status FIRM
cut_rows -halo_width_x 10 -halo_width_y 10

# power grid
# The TopMetal2 straps cross the block's TopMetal1 supply pins where the block's IR drop
# analysis placed its sources (VDD 60.18 um and VSS 135.18 um above its south edge, each
# every 150 um), so the offset is counted from the core edge at 22.68 um.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name chip -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid chip -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid chip -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid chip -layer TopMetal2 -width 5.0 -spacing 70.0 -pitch 150.0 \
  -offset [expr {$margin + 60.18 - 22.68 - 2 * 150.0}]
add_pdn_connect -grid chip -layers {Metal1 TopMetal1}
add_pdn_connect -grid chip -layers {TopMetal1 TopMetal2}

define_pdn_grid -name block -macro -instances u_beq
add_pdn_connect -grid block -layers {TopMetal1 TopMetal2}
pdngen

# placement
global_placement -skip_io -density 0.6
place_pins -hor_layers Metal3 -ver_layers Metal2
global_placement -density 0.6
detailed_placement
check_placement

# routing
set route_start [clock seconds]
set_routing_layers -signal Metal2-Metal5
global_route -verbose -congestion_report_file $build/congestion.rpt
detailed_route -output_drc $build/route_drc.rpt
puts "CHIP route_seconds [expr {[clock seconds] - $route_start}]"
puts "CHIP flow_seconds [expr {[clock seconds] - $start}]"
write_db $build/chip.odb
