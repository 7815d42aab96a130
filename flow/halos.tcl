# explicit halos
# a placement blockage over each macro and its 6 um halo keeps global placement out of the
# halo as well as the rows; pin placement drops blockages, so global placement sources this again
set block [ord::get_db_block]
set halo_dbu [expr {round(6.0 * [$block getDbUnitsPerMicron])}]
if {[llength [$block getBlockages]] == 0} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      odb::dbBlockage_create $block [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
        [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]
    }
  }
}
