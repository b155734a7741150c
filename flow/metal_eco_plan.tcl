# Finds, on release 1.3's final database, every net and spare cell that the
# STATUS error flag uses, and with ECO_CONNECT set makes the connections.
# Every object is found by query: registers by their RTL names, other nets
# by the cells around them. The plan is printed as "plan" lines, which
# scripts/metal_eco_plan.py compares with eco/used_spares.tsv.

set source_odb $::env(ECO_SOURCE_ODB)
read_db $source_odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc fail {message} {
  puts "metal_eco: FAIL: $message"
  exit 1
}

# QUERY HELPERS
# A register by its RTL name: synthesis appends a \$ suffix to the cell.
proc find_register {register} {
  set found {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set name [string map {\\ ""} [$inst getName]]
    if {$name eq $register || [string first "$register\$" $name] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "register $register matches [llength $found] cells"
  }
  return [lindex $found 0]
}

proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] has no pin $name"
  }
  return $iterm
}

proc pin_net {inst name} {
  set net [[pin $inst $name] getNet]
  if {$net eq "NULL"} {
    fail "[$inst getName]/$name is not connected"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  fail "net [$net getName] has no cell driver"
}

proc master {inst} {
  return [[$inst getMaster] getName]
}

proc expect_master {inst pattern what} {
  if {![string match $pattern [master $inst]]} {
    fail "$what: [$inst getName] is [master $inst], expected $pattern"
  }
}

proc sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc sink_cells {net pattern} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match $pattern [master [$iterm getInst]]]} {
      lappend found [$iterm getInst]
    }
  }
  return $found
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Follows a net up through buffers to the net that the logic drives.
proc unbuffered {net} {
  while {[string match sg13g2_buf_* [master [driver $net]]]} {
    set net [pin_net [driver $net] A]
  }
  return $net
}

# The input net of a two-input cell other than the given one.
proc other_input {inst net} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] ne [$net getName]} {
      lappend found [$iterm getNet]
    }
  }
  if {[llength $found] != 1} {
    fail "[$inst getName]: [llength $found] other inputs"
  }
  return [lindex $found 0]
}

# THE ERROR EVENT
# error_count[0] toggles on every event that ERRORS counts: its D is an XNOR
# of the bit and the inverted event.
set error_bit [find_register {u_sequencer.error_count[0]}]
set error_toggle [driver [pin_net $error_bit D]]
expect_master $error_toggle sg13g2_xnor2_1 "error_count\[0\] toggle"
set error_event_n [other_input $error_toggle [pin_net $error_bit Q]]

# THE NORMAL END
# emit is the enable of symbol_count, and the decision leaving at the flush's
# last cycle is emit in an odd search cycle (74 emits the symbol before the
# last, 75 the last).
set symbol_bit [find_register {u_sequencer.symbol_count[0]}]
set symbol_toggle [driver [pin_net $symbol_bit D]]
expect_master $symbol_toggle sg13g2_xnor2_1 "symbol_count\[0\] toggle"
set emit_n [unbuffered [other_input $symbol_toggle [pin_net $symbol_bit Q]]]
set emit_inverters [sink_cells $emit_n sg13g2_inv_*]
if {[llength $emit_inverters] != 1} {
  fail "[llength $emit_inverters] inverters on [$emit_n getName]"
}
set emit [pin_net [lindex $emit_inverters 0] Y]
set cycle_bit [pin_net [find_register {u_sequencer.search_cycle[0]}] Q]

# THE STATUS SELECT
# register_select is the read request's bits 2 to 0; STATUS is 2. The
# decode of 2 or 3 (a1 and not a2) and its inverse exist; a nor2 with bit 0
# gives STATUS alone.
set select0 [pin_net [find_register {u_apb_regs.u_read_crossing.dst_data[0]}] Q]
set select1 [pin_net [find_register {u_apb_regs.u_read_crossing.dst_data[1]}] Q]
set select2 [pin_net [find_register {u_apb_regs.u_read_crossing.dst_data[2]}] Q]
set select1_n {}
foreach inverter [sink_cells $select1 sg13g2_inv_*] {
  lappend select1_n [pin_net $inverter Y]
}
set decode23 {}
foreach gate [sink_cells $select2 sg13g2_nor2_1] {
  foreach inverse $select1_n {
    if {[[pin_net $gate A] getName] eq [$inverse getName] || [[pin_net $gate B] getName] eq [$inverse getName]} {
      lappend decode23 [pin_net $gate Y]
    }
  }
}
if {[llength $decode23] != 1} {
  fail "[llength $decode23] decodes of register_select 2 or 3"
}
set decode23 [lindex $decode23 0]
set decode23_inverters [sink_cells $decode23 sg13g2_inv_*]
if {[llength $decode23_inverters] != 1} {
  fail "[llength $decode23_inverters] inverters on [$decode23 getName]"
}
set decode23_n [pin_net [lindex $decode23_inverters 0] Y]

# THE READ VALUE OF BIT 4
# response_data[4] loads (read_template ? tpl_data : register_value) on
# read_answer. Its D is an a22oi whose B2 is a nand2 of register_value[4]
# and the template qualifier that all bits share.
set response4 [find_register {u_apb_regs.response_data[4]}]
set response_gate [driver [pin_net $response4 D]]
expect_master $response_gate sg13g2_a22oi_1 "response_data\[4\] D"
set value_gate [driver [pin_net $response_gate B2]]
expect_master $value_gate sg13g2_nand2_1 "response_data\[4\] value gate"
set value_pin ""
foreach name {A B} {
  if {[sinks [pin_net $value_gate $name]] == 1} {
    set value_pin $name
  }
}
if {$value_pin eq ""} {
  fail "no single-load input on [$value_gate getName]"
}
set register_value4 [pin_net $value_gate $value_pin]

# register_value[4] is an o21ai whose B1 is the packet and symbol count term.
# At STATUS both of its products are 1, so pulling B1 low there reads as 1.
set value_term_gate [driver $register_value4]
expect_master $value_term_gate sg13g2_o21ai_1 "register_value\[4\]"
set counter_term [pin_net $value_term_gate B1]
if {[sinks $counter_term] != 1} {
  fail "[$counter_term getName] has [sinks $counter_term] loads"
}

# THE CLUSTER
# The cluster whose flop lies closest to the logic that the change joins.
set anchors [list $error_toggle $symbol_toggle $value_term_gate [driver $decode23_n]]
set best ""
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d\d)_flop$} [$inst getName] -> number]} continue
  set total 0.0
  foreach anchor $anchors {
    set total [expr {$total + [distance [centre $inst] [centre $anchor]]}]
  }
  if {$best eq "" || $total < [lindex $best 1]} {
    set best [list $number $total]
  }
}
set cluster spare_[lindex $best 0]
foreach kind {flop buf inv_a inv_b nand2 nor2 a21oi mux2 xor2} {
  set spare($kind) [$block findInst ${cluster}_$kind]
  if {$spare($kind) eq "NULL"} {
    fail "${cluster}_$kind is missing"
  }
}
set here [centre $spare(flop)]

# CLOCK, RESET AND SCAN ENABLE
# The nets with fewer than seven loads, so that the flop or its buffer makes
# at most seven: the closest branch below the sequencer's unit gate, the
# closest core reset net that reaches sequencer registers, and the closest
# scan enable net.
proc tree_nets {root} {
  set found [list $root]
  set frontier [list $root]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [master $inst]] || [string match sg13g2_dlygate* [master $inst]]} {
          set out [pin_net $inst X]
          lappend found $out
          lappend next $out
        }
      }
    }
    set frontier $next
  }
  return $found
}

# The highest routing level of a net's wires, so that the change can keep
# to Metal1 to Metal3 by joining only nets that stay there.
proc wire_level {net} {
  set wire [$net getWire]
  set level 0
  if {$wire eq "NULL"} {
    return $level
  }
  set walker [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $walker begin $wire
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        set via [$box getTechVia]
        set layer [expr {$via eq "NULL" ? [[$box getVia] getTopLayer] : [$via getTopLayer]}]
      } else {
        set layer [$box getTechLayer]
      }
      set level [expr {max($level, [$layer getRoutingLevel])}]
    }
  }
  return $level
}

proc closest {nets here what} {
  set best ""
  foreach net $nets {
    if {[sinks $net] >= 7 || [wire_level $net] > 3} continue
    set where [centre [driver $net]]
    set gap [distance $where $here]
    if {$best eq "" || $gap < [lindex $best 1]} {
      set best [list $net $gap]
    }
  }
  if {$best eq ""} {
    fail "no $what net with fewer than seven loads on Metal1 to Metal3"
  }
  return [lindex $best 0]
}

set unit_gate [$block findInst u_sequencer.u_unit_gate.u_cell]
if {$unit_gate eq "NULL"} {
  fail "u_sequencer.u_unit_gate.u_cell is missing"
}
set unit_clock [pin_net $unit_gate GCLK]
# A branch net feeds leaf buffers; hung there, the spare buffer stands in
# for a leaf buffer and the flop is clocked with the leaves.
set branch_nets {}
foreach net [tree_nets $unit_clock] {
  foreach buffer [sink_cells $net sg13g2_buf_*] {
    set leaf [pin_net $buffer X]
    set registers 0
    foreach iterm [$leaf getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
        incr registers
      }
    }
    if {$registers} {
      lappend branch_nets $net
      break
    }
  }
}
set clock_branch [closest $branch_nets $here "unit clock branch"]

set reset_root [unbuffered [pin_net $error_bit RESET_B]]
set reset_nets {}
foreach net [tree_nets $reset_root] {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "RESET_B"
        && [string match u_sequencer.* [[$iterm getInst] getName]]} {
      lappend reset_nets $net
      break
    }
  }
}
set reset_net [closest $reset_nets $here "sequencer reset"]

set scan_port [$block findBTerm scan_en]
if {$scan_port eq "NULL"} {
  fail "no scan_en port"
}
set scan_nets {}
foreach net [tree_nets [$scan_port getNet]] {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCE"} {
      lappend scan_nets $net
      break
    }
  }
}
set scan_enable [closest $scan_nets $here "scan enable"]

# SCAN CHAIN
# The chains are traced from their scan_in ports through buffers, hold delay
# cells and lockup latches. The flag joins the clk_core part of a chain of
# 405 flops (chains 4 to 7) between the two neighbours that it lengthens least.
proc clock_root {net} {
  while {1} {
    set port [$net getBTerms]
    if {[llength $port]} {
      return [[lindex $port 0] getName]
    }
    set inst [driver $net]
    switch -glob [master $inst] {
      sg13g2_buf_* - sg13g2_dlygate* - sg13g2_inv_* { set net [pin_net $inst A] }
      sg13g2_*lgcp_* { set net [pin_net $inst CLK] }
      sg13g2_mux2_* { set net [pin_net $inst A0] }
      default { fail "clock of [$net getName] passes [$inst getName] ([master $inst])" }
    }
  }
}

proc scan_successor {net} {
  set frontier [list $net]
  set found {}
  while {[llength $frontier]} {
    set next {}
    foreach current $frontier {
      foreach port [$current getBTerms] {
        if {[string match scan_out* [$port getName]]} {
          lappend found [list port [$port getName] $current]
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin_name [[$iterm getMTerm] getName]
        if {$pin_name eq "SCD"} {
          lappend found [list flop $inst $current]
        } elseif {[regexp {^sg13g2_(buf_\d+|dlygate4sd\d_1)$} [master $inst]]
                  || [string match scan_out_gate_* [$inst getName]]} {
          lappend next [pin_net $inst X]
        } elseif {[regexp {^sg13g2_dl(lrq|lr|hrq|hr|hq)_1$} [master $inst]] && $pin_name eq "D"} {
          lappend next [pin_net $inst Q]
        }
      }
    }
    set frontier $next
  }
  if {[llength $found] != 1} {
    fail "scan path from [$net getName] reaches [llength $found] elements"
  }
  return [lindex $found 0]
}

set chains {}
for {set index 0} {$index < 8} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL"} {
    fail "no port scan_in\[$index\]"
  }
  set flops {}
  set step [scan_successor [$port getNet]]
  while {[lindex $step 0] eq "flop"} {
    lappend flops [list [lindex $step 1] [lindex $step 2]]
    if {[llength $flops] > 1000} {
      fail "chain $index does not end"
    }
    set step [scan_successor [pin_net [lindex $step 1] Q]]
  }
  lappend chains $flops
  puts "chain $index [llength $flops] flops, ends at [lindex $step 1]"
}

set longest 0
foreach flops $chains {
  set longest [expr {max($longest, [llength $flops])}]
}
set best ""
for {set index 0} {$index < 8} {incr index} {
  set flops [lindex $chains $index]
  if {[llength $flops] != $longest - 1} continue
  for {set position 1} {$position < [llength $flops]} {incr position} {
    set before [lindex $flops [expr {$position - 1}] 0]
    lassign [lindex $flops $position] after link
    if {[clock_root [pin_net $before CLK]] ne "clk_core" || [clock_root [pin_net $after CLK]] ne "clk_core"} continue
    if {[sinks $link] >= 8 || [wire_level $link] > 3} continue
    set detour [expr {[distance [centre $before] $here] + [distance $here [centre $after]]
                      - [distance [centre $before] [centre $after]]}]
    if {$best eq "" || $detour < [lindex $best 0]} {
      set best [list $detour $index $position $before $after $link]
    }
  }
}
if {$best eq ""} {
  fail "no clk_core neighbours on a chain of [expr {$longest - 1}] flops"
}
lassign $best detour chain_index chain_position chain_before chain_after chain_link

# PLAN
proc place {inst} {
  lassign [centre $inst] x y
  return [format "%.2f %.2f" $x $y]
}
puts "plan cluster $cluster at [place $spare(flop)]"
foreach {role net} [list error_event_n $error_event_n emit $emit cycle_bit $cycle_bit \
                      select0 $select0 decode23_n $decode23_n counter_term $counter_term clock_branch $clock_branch \
                      reset $reset_net scan_enable $scan_enable chain_link $chain_link] {
  set source [driver $net]
  puts [format "plan net %-16s %-34s driver %-40s at %s loads %d level %d" $role [$net getName] [$source getName] [place $source] [sinks $net] [wire_level $net]]
}
puts "plan value_term_gate [$value_term_gate getName] B1 at [place $value_term_gate]"
puts "plan chain $chain_index position $chain_position between [$chain_before getName] at [place $chain_before] and [$chain_after getName] at [place $chain_after], detour [format %.1f $detour] um"

# CONNECTIONS
# Each used spare pin with the net that it joins; nets named eco_* are new.
set connections [list \
  $spare(inv_a) A [$error_event_n getName] \
  $spare(inv_a) Y eco_error_event \
  $spare(nand2) A [$emit getName] \
  $spare(nand2) B [$cycle_bit getName] \
  $spare(nand2) Y eco_flag_keep \
  $spare(mux2) A0 eco_error_event \
  $spare(mux2) A1 eco_flag_keep \
  $spare(mux2) S eco_status_flag \
  $spare(mux2) X eco_flag_next \
  $spare(buf) A [$clock_branch getName] \
  $spare(buf) X eco_flag_clock \
  $spare(flop) CLK eco_flag_clock \
  $spare(flop) D eco_flag_next \
  $spare(flop) RESET_B [$reset_net getName] \
  $spare(flop) SCE [$scan_enable getName] \
  $spare(flop) SCD [$chain_link getName] \
  $spare(flop) Q eco_status_flag \
  $spare(nor2) A [$select0 getName] \
  $spare(nor2) B [$decode23_n getName] \
  $spare(nor2) Y eco_status_select \
  $spare(inv_b) A [$counter_term getName] \
  $spare(inv_b) Y eco_counter_term_n \
  $spare(a21oi) A1 eco_status_select \
  $spare(a21oi) A2 eco_status_flag \
  $spare(a21oi) B1 eco_counter_term_n \
  $spare(a21oi) Y eco_counter_term]

# The committed list of used spares must state exactly these connections.
set listed {}
set list_file [open $::env(ECO_USED_SPARES)]
foreach line [split [read $list_file] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lappend listed [join [split $line "\t"] " "]
}
close $list_file
set planned {}
foreach {inst pin_name net_name} $connections {
  lappend planned "[$inst getName] $pin_name [string map {\\ ""} $net_name]"
}
if {[lsort $listed] ne [lsort $planned]} {
  foreach line $planned {
    if {[lsearch -exact $listed $line] < 0} { puts "metal_eco: planned, not listed: $line" }
  }
  foreach line $listed {
    if {[lsearch -exact $planned $line] < 0} { puts "metal_eco: listed, not planned: $line" }
  }
  fail "the connections differ from $::env(ECO_USED_SPARES)"
}
puts "plan matches $::env(ECO_USED_SPARES) ([llength $planned] connections)"

if {![info exists ::env(ECO_CONNECTED_ODB)]} {
  exit 0
}

# EDITS
# The spare pins leave their tie nets, which keep their tie cells. The value
# term gate's input and the chain successor's SCD move to the new nets. A net
# that loses a pin loses its wires and is routed again; a net that only gains
# one keeps its wires and gets a stub from the new pin.
set touched {}
set losing {}
set gains {}
proc net_named {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    if {![string match eco_* $name]} {
      fail "net $name is missing"
    }
    set net [odb::dbNet_create $::block $name]
    $net setSigType [expr {$name eq "eco_flag_clock" ? "CLOCK" : "SIGNAL"}]
  }
  return $net
}
# dont_touch guards the spares and their tie nets against the flow's repair;
# it is lifted for the edit and set again.
proc move {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set guarded [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] $old
    dict set ::losing [$old getName] 1
    set old_guarded [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_guarded
  }
  $iterm connect $net
  $inst setDoNotTouch $guarded
  dict set ::touched [$net getName] $net
  dict lappend ::gains [$net getName] "[$inst getName] [[$iterm getMTerm] getName]"
}

foreach {inst pin_name net_name} $connections {
  move [pin $inst $pin_name] [net_named $net_name]
}
move [pin $value_term_gate B1] [net_named eco_counter_term]
move [pin $chain_after SCD] [net_named eco_status_flag]

set plan_lines {}
dict for {name net} $touched {
  set loads [sinks $net]
  if {$loads >= 8} {
    fail "net $name has $loads loads"
  }
  set wire [$net getWire]
  if {[dict exists $losing $name] || $wire eq "NULL"} {
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    set kind [expr {$loads ? "route" : "unloaded"}]
    lappend plan_lines "$kind $name"
  } else {
    set kind stub
    foreach gained [dict get $gains $name] {
      lappend plan_lines "stub $name $gained"
    }
  }
  puts [format "touched %-50s %-8s loads %d" $name $kind $loads]
}
puts "touched [dict size $touched] nets"

set touched_file [open $::env(ECO_TOUCHED) w]
puts $touched_file [join $plan_lines "\n"]
close $touched_file
write_db $::env(ECO_CONNECTED_ODB)
write_def $::env(ECO_CONNECTED_DEF)
