# Eight chains are stitched by placement, after global placement without
# pins: flops are taken in columns, south to north and back, clk_core's first
# and then pclk's. execute_dft_plan is not used, because it adds no lockup
# latch and mixes clocks within a chain.
set block [ord::get_db_block]
set chain_count 8
set column_width [ord::microns_to_dbu 40.0]

proc ::clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(slgcp|lgcp)_} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_buf_} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc ::port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 920 "port $name is missing"
  }
  return [$bterm getNet]
}

# SCAN FLOPS AND THEIR CLOCKS
set flops {}
set domain_of {}
set root_of_net {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCE] eq "NULL" || [[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set key [$clock_net getName]
  if {![dict exists $root_of_net $key]} {
    dict set root_of_net $key [::clock_root $clock_net]
  }
  set root [dict get $root_of_net $key]
  if {$root ni {clk_core pclk}} {
    utl::error FLW 921 "[$inst getName] is clocked from '$root', neither clk_core nor pclk"
  }
  lappend flops $inst
  dict set domain_of [$inst getName] $root
}

# SYNCHRONIZER PAIRS
# A synchronizer's first stage (net meta) is followed in its chain by its own
# second stage, which it drives already, so no chain ends on it and no scan
# path adds a load to it.
set second_of {}
set is_second {}
foreach inst $flops {
  set q_net [[$inst findITerm Q] getNet]
  if {$q_net eq "NULL" || ![regexp {(^|\.)meta$} [$q_net getName]]} {
    continue
  }
  set second ""
  foreach iterm [$q_net getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "D" && \
        [[[$iterm getInst] getMaster] findMTerm SCD] ne "NULL"} {
      set second [$iterm getInst]
    }
  }
  if {$second eq ""} {
    utl::error FLW 922 "synchronizer stage [$inst getName] drives no second stage"
  }
  dict set second_of [$inst getName] $second
  dict set is_second [$second getName] 1
}

# ORDER BY PLACEMENT
set units {}
foreach domain {clk_core pclk} {
  set keyed {}
  foreach inst $flops {
    if {[dict get $domain_of [$inst getName]] ne $domain || [dict exists $is_second [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set column [expr {$x / $column_width}]
    set rank [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $rank $inst]
  }
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    set inst [lindex $item 2]
    if {[dict exists $second_of [$inst getName]]} {
      lappend units [list $inst [dict get $second_of [$inst getName]]]
    } else {
      lappend units [list $inst]
    }
  }
}

# CHAINS OF EQUAL LENGTH
# A pair that would overrun a chain waits for the next one, and the next
# single flop fills the gap.
set total [llength $flops]
set short [expr {$total / $chain_count}]
set long_chains [expr {$total % $chain_count}]
set chains {}
set waiting {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$short + ($chain < $long_chains)}]
  set members {}
  while {[llength $members] < $length} {
    set room [expr {$length - [llength $members]}]
    set index -1
    for {set i 0} {$i < [llength $units]} {incr i} {
      if {[llength [lindex $units $i]] <= $room} {
        set index $i
        break
      }
    }
    if {$index < 0} {
      utl::error FLW 923 "chain $chain cannot be filled to $length flops"
    }
    lappend members {*}[lindex $units $index]
    set units [lreplace $units $index $index]
  }
  lappend chains $members
}
if {[llength $units]} {
  utl::error FLW 924 "[llength $units] flops are left out of the chains"
}

# STITCH
set scan_enable [::port_net $block scan_en]
set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set and_master [[ord::get_db] findMaster sg13g2_and2_1]
set latches 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous ""
  set previous_net [::port_net $block "scan_in\[$chain\]"]
  foreach inst [lindex $chains $chain] {
    [$inst findITerm SCE] connect $scan_enable
    set domain [dict get $domain_of [$inst getName]]
    if {$previous ne "" && [dict get $domain_of [$previous getName]] ne $domain} {
      # Lockup latch, open while the launching clock is low, so the capturing
      # clock sees the old value however late the launching edge comes.
      lassign [$previous getLocation] x y
      set name "scan_lockup_$chain"
      set latch [odb::dbInst_create $block $latch_master $name]
      set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
      set tie_net [odb::dbNet_create $block "${name}_reset_n"]
      set latch_net [odb::dbNet_create $block "${name}_q"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm Q] connect $latch_net
      foreach cell [list $latch $tie] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }
      set previous_net $latch_net
      incr latches
    }
    [$inst findITerm SCD] connect $previous_net
    set previous $inst
    set previous_net [[$inst findITerm Q] getNet]
  }

  # The RTL ties each scan output low; its tie cell goes, and the last flop
  # drives the port through an AND with scan_en, so the port stays low in
  # function as the interface states.
  set output [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$output getNet]
  foreach iterm [$old_net getITerms] {
    set driver [$iterm getInst]
    if {[[$driver getMaster] getName] ne "sg13g2_tielo" || [llength [$old_net getITerms]] != 1} {
      utl::error FLW 925 "scan_out\[$chain\] is driven by [[$driver getMaster] getName], not by a lone tie cell"
    }
    odb::dbInst_destroy $driver
  }
  $output disconnect
  odb::dbNet_destroy $old_net
  set gate [odb::dbInst_create $block $and_master "scan_out_gate_$chain"]
  set out_net [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm A] connect $previous_net
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm X] connect $out_net
  $output connect $out_net
  lassign [$previous getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
}

utl::info FLW 926 "stitched $total flops into $chain_count chains of $short to [expr {$short + ($long_chains > 0)}], with $latches lockup latches"
