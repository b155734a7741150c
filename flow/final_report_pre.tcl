# ROUTING OBSTRUCTIONS
# The flow deletes every routing obstruction before writing the final DEF,
# but odb refuses to delete those it made for the L-shaped die (ODB-1111),
# which stops the stage. Its own procedure is replaced, when the flow sources
# it, by one that keeps the die's obstructions over the notch.
proc ::cck_delete_routing_obstructions {} {
  set block [ord::get_db_block]
  set deleted 0
  set kept 0
  foreach obstruction [$block getObstructions] {
    if {[$obstruction isSystemReserved]} {
      incr kept
      continue
    }
    odb::dbObstruction_destroy $obstruction
    incr deleted
  }
  utl::report "Deleted $deleted routing obstructions, kept the die's $kept"
}

rename ::source ::cck_flow_source
proc ::source {args} {
  if {[string match */deleteRoutingObstructions.tcl [lindex $args end]]} {
    proc ::deleteRoutingObstructions {} {::cck_delete_routing_obstructions}
    return
  }
  uplevel 1 [list ::cck_flow_source {*}$args]
}
