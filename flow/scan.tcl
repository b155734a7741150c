# Every flop becomes its scan twin here, ahead of the power grid, because
# scan_replace crashes on IHP once the grid is built. Chains are stitched by
# placement in scan_stitch.tcl.
scan_replace

set plain_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^sg13g2_df} [[$inst getMaster] getName]]} {
    incr plain_flops
  }
}
if {$plain_flops} {
  utl::error FLW 910 "$plain_flops flops have no scan twin after scan_replace"
}
