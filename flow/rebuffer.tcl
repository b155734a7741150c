# REBUFFER CHAINS
# repair_timing can leave strings of single-fanout rebuffer cells in series on
# a path (seen here: 20 of them, 2.4 ns, on a half-row sum, and 17 on the
# best-S loop after the tree). Every rebuffer cell that drives or is driven by
# another is taken out, and the path is sized again without buffering.
proc remove_rebuffer_chains {} {
  set chained {}
  foreach inst [get_cells -quiet rebuffer*] {
    set out_net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
    set in_net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == input"]]
    set neighbours [concat [get_cells -of_objects [get_pins -of_objects $out_net -filter "direction == input"]] \
      [get_cells -of_objects [get_pins -of_objects $in_net -filter "direction == output"]]]
    foreach neighbour $neighbours {
      if {[string match rebuffer* [get_full_name $neighbour]]} {
        lappend chained [get_full_name $inst]
        break
      }
    }
  }
  utl::report "rebuffer cells in chains: [llength $chained]"
  # remove_buffers with no names would strip every buffer, the tree too
  if {[llength $chained] > 0} {
    remove_buffers {*}$chained
    estimate_parasitics -placement
    repair_timing -setup -repair_tns 100 -skip_buffering
  }
}
