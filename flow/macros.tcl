source $::env(FLOORPLAN_GEOMETRY)
set block [ord::get_db_block]

# SRAM COLUMN
# The SRAMs are found by master. Each takes its slot from its instance name,
# by M0 to M3 or by the index of the generate loop (g_sram[2] is M2).
set placed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::floorplan(sram_master)} {
    continue
  }
  set name [$inst getName]
  if {![regexp {(?:^|[./])(?:M([0-3])|\w+\\?\[([0-3])\\?\])(?:[./]|$)} $name -> named indexed]} {
    utl::error FLW 901 "SRAM $name has no slot M0 to M3 in its name"
  }
  set slot M$named$indexed
  if {[dict exists $placed $slot]} {
    utl::error FLW 902 "SRAMs [dict get $placed $slot] and $name both claim slot $slot"
  }
  lassign $::floorplan(sram,$slot) x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  dict set placed $slot $name
}
if {[dict size $placed] != 4} {
  utl::error FLW 903 "found [dict size $placed] of the four SRAMs"
}

# CHANNEL FAR ENDS
# Half density at the deep end of each channel leaves room to route the
# low-bit pins out to the channel mouth.
foreach channel {A B} {
  lassign $::floorplan(far_end,$channel) x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block \
    [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
  $blockage setMaxDensity 50.0
  $blockage setSoft
}

# CHANNELS
# Every net of a channel leaves it by its mouth, whose height holds about
# 28 routes a gcell. Run 005 let the placer fill channel B with other units'
# logic, which took 435 nets across its mouth, so the channels outside their
# far ends are held to 50%.
lassign $::floorplan(channel,A) ax0 ay0 column_east ay1
lassign $::floorplan(channel,B) bx0 by0 bx1 by1
foreach channel {A B} {
  lassign $::floorplan(far_end,$channel) x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $column_east] [ord::microns_to_dbu $y1]]
  $blockage setMaxDensity 50.0
  $blockage setSoft
}
