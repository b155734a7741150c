# INPUTS
foreach name {FILL_SOURCE RESULTS_DIR PYTHON_EXE FLOORPLAN_GEOMETRY} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 960 "fill: $name is not set"
  }
}
set source $::env(FILL_SOURCE)
set results $::env(RESULTS_DIR)
set here [file dirname [file normalize [info script]]]
foreach path [list $source/6_final.odb $source/6_final.gds $source/6_final.sdc $source/6_final.spef $::env(FLOORPLAN_GEOMETRY)] {
  if {![file isfile $path]} {
    utl::error FLW 961 "fill: $path is missing"
  }
}

# TIMING
# Sign-off's cell views and extraction of the ECO round, in the functional
# mode, give each net's setup slack for the fill's spacing.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
define_corners slow fast
read_liberty -corner slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -corner fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib
read_db $source/6_final.odb
set block [ord::get_db_block]
source $::env(CCK_FLOW_DIR)/signoff_timing.tcl
read_signoff_spef $source/6_final.spef
set ::clock_tree_built 1
set ::MODE func
read_sdc $::env(CCK_SDC_FILE)
report_worst_slack -max -digits 3
source $here/fill_slack.tcl
set slacks $results/6_1_fill_net_slacks.txt
utl::report "fill: net slacks [fill_net_slacks $slacks]"
set net_keepouts $results/6_1_fill_net_keepouts.txt
set options [expr {[info exists ::env(FILL_NETS_OPTIONS)] ? $::env(FILL_NETS_OPTIONS) : ""}]
if {[catch {exec [info nameofexecutable] -python -exit [file dirname $here]/scripts/fill_nets.py {*}$options \
    $source/6_final.odb $slacks $net_keepouts >@ stdout 2>@ stderr} message]} {
  utl::error FLW 971 "fill: scripts/fill_nets.py failed: $message"
}
set tech [ord::get_db_tech]
if {[$block getDbUnitsPerMicron] != 1000} {
  utl::error FLW 962 "fill: [$block getDbUnitsPerMicron] dbu per um, fill.py writes 1000"
}
if {[llength [$block getFills]] > 0} {
  utl::error FLW 963 "fill: $source/6_final.odb already holds [llength [$block getFills]] fill shapes"
}
source $::env(FLOORPLAN_GEOMETRY)
source $here/pin_cutouts.tcl

# KEEP-OUTS
# The die polygon comes from the floorplan geometry, because odb gives no
# access to the points of its die polygon from Tcl. Its box is checked here,
# and fill.py checks the polygon against the outline in the GDS.
set die $::floorplan(die)
set xs {}
set ys {}
foreach {x y} $die {
  lappend xs $x
  lappend ys $y
}
set area [$block getDieArea]
set expected [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]]
set found [lmap value [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
  [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]] {expr {round($value * 1000)}}]
if {$found ne $expected} {
  utl::error FLW 964 "fill: floorplan die box $found differs from the database's $expected"
}

set keepouts $results/6_1_fill_keepouts.txt
set stream [open $keepouts w]
puts $stream "die $die"
puts $stream "notch $::floorplan(notch)"
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
  switch [$master getType] {
    BLOCK {
      puts $stream "sram [$inst getName] [$master getName] $corners"
    }
    CORE_SPACER - CORE_WELLTAP {}
    default {
      puts $stream "cell [$master getName] $corners"
      incr cells
    }
  }
}
set cutouts [pin_cutouts]
foreach cutout $cutouts {
  lassign $cutout pin layer x0 y0 x1 y1
  puts $stream "pin $pin $layer $x0 $y0 $x1 $y1"
}
set handle [open $net_keepouts]
puts -nonewline $stream [read $handle]
close $handle
close $stream
utl::report "fill: keep-outs of $cells logic cells and [llength $cutouts] pin cut-outs in $keepouts"

# FILL SHAPES
set rectangles $results/6_1_fill_rectangles.txt
if {[catch {exec $::env(PYTHON_EXE) [file dirname $here]/scripts/fill.py --threads [ord::thread_count] \
    $source/6_final.gds $keepouts $rectangles >@ stdout 2>@ stderr} message]} {
  utl::error FLW 965 "fill: scripts/fill.py failed: $message"
}

# DATABASE FILL
# odb::dbFill_create takes block, needs_opc, mask_number, layer, then the box.
set counts {}
set layers {}
set stream [open $rectangles r]
set line_number 0
while {[gets $stream line] >= 0} {
  incr line_number
  if {[llength $line] != 5} {
    utl::error FLW 966 "fill: $rectangles:$line_number: expected layer x0 y0 x1 y1"
  }
  lassign $line name x0 y0 x1 y1
  if {![dict exists $counts $name]} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || $layer eq ""} {
      utl::error FLW 967 "fill: $rectangles:$line_number: unknown layer $name"
    }
    dict set layers $name $layer
    dict set counts $name 0
  }
  foreach value [list $x0 $y0 $x1 $y1] {
    if {![string is entier -strict $value]} {
      utl::error FLW 968 "fill: $rectangles:$line_number: $value is not a whole dbu"
    }
  }
  odb::dbFill_create $block 0 0 [dict get $layers $name] $x0 $y0 $x1 $y1
  dict incr counts $name
}
close $stream
if {$line_number == 0} {
  utl::error FLW 969 "fill: $rectangles holds no rectangle"
}

# CHECK AND WRITE
set stored {}
foreach fill [$block getFills] {
  dict incr stored [[$fill getTechLayer] getName]
}
dict for {name count} $counts {
  set in_db [expr {[dict exists $stored $name] ? [dict get $stored $name] : 0}]
  utl::report [format "fill: %-10s %7d rectangles" $name $in_db]
  if {$in_db != $count} {
    utl::error FLW 970 "fill: $name has $in_db fill shapes in the database, $count in $rectangles"
  }
}
write_db $results/6_1_fill.odb
file copy -force $source/6_final.sdc $results/6_1_fill.sdc
