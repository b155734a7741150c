# PIN ACCESS CUT-OUTS
# Each signal pin keeps a cut-out on its own layer that neither the block's
# fill nor its LEF obstruction enters, so that the chip's router finds an
# access point on the pin (an obstruction over a pin leaves none, DRT-0073).
# The cut-out is the pin's box widened by CUTOUT_SIDE on both sides along its
# edge and carried CUTOUT_DEPTH past the pin's inner end; it stays open to the
# die edge, where the pin lies. The pins are 0.3 um wide, so each cut-out is
# 2.3 um wide, against a track pitch plus spacing of 0.48 + 0.21 um on Metal2
# and 0.42 + 0.21 um on Metal3 (specification, Floorplan).
set ::pin_cutout_side 1.0
set ::pin_cutout_depth 1.0

# Returns {bterm layer x0 y0 x1 y1} for each signal pin, in um.
proc pin_cutouts {} {
  set block [ord::get_db_block]
  set side $::pin_cutout_side
  set depth $::pin_cutout_depth
  set cutouts {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x0 [ord::dbu_to_microns [$box xMin]]
        set y0 [ord::dbu_to_microns [$box yMin]]
        set x1 [ord::dbu_to_microns [$box xMax]]
        set y1 [ord::dbu_to_microns [$box yMax]]
        # The pin's long side runs into the block: along x for a pin on a
        # west or east edge, along y for one on a north or south edge.
        if {$x1 - $x0 > $y1 - $y0} {
          set cut [list [expr {$x0 - $depth}] [expr {$y0 - $side}] [expr {$x1 + $depth}] [expr {$y1 + $side}]]
        } else {
          set cut [list [expr {$x0 - $side}] [expr {$y0 - $depth}] [expr {$x1 + $side}] [expr {$y1 + $depth}]]
        }
        lappend cutouts [list [$bterm getName] [[$box getTechLayer] getName] {*}$cut]
      }
    }
  }
  if {[llength $cutouts] == 0} {
    utl::error FLW 950 "pin_cutouts: no signal pin found"
  }
  return $cutouts
}
