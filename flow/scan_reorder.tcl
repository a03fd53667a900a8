# SCAN REORDER AFTER THE TREE
# Sourced by cts.tcl once the tree is final and before hold repair. Placement stitched each chain by
# clock gate group, but the leaves inside a group are only known now. A shift path between two leaves
# needs hold buffers when the capturing leaf is clocked later than the launching one: full-4 put 886
# of its 2,051 hold buffers in front of SI pins. Within each run of one gate group the flops are now
# ordered leaf by leaf, the leaves from the latest clock arrival at FF to the earliest, so that every
# shift path between leaves of a run is captured no later than it is launched. Each leaf's flops
# follow the nearest neighbour, from the flop nearest to the previous one. The chains keep their
# members, the first and last flop of each chain stay in place (the last is never a synchronizer's
# first stage), and the chain list is written again for the scan flush.
# Inputs: $block, $out, the scenes of scenes.tcl; parasitics estimated by the caller.

proc scan_driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {return $iterm}
  }
  return ""
}

# The clock gate above a flop, through the tree's buffers: its instance name, or "ungated".
proc scan_gate_above {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [scan_driver_of $net]
    if {$driver eq ""} {return ungated}
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {return [$cell getName]}
    set input [$cell findITerm A]
    if {$input eq "NULL"} {error "scan reorder: [$cell getName] on the clock of [$inst getName] is neither buffer nor gate"}
    set net [$input getNet]
  }
  return ungated
}

proc scan_leaf_of {inst} {
  set driver [scan_driver_of [[$inst findITerm CLK] getNet]]
  if {$driver eq ""} {error "scan reorder: the clock pin of [$inst getName] has no driver"}
  return [[$driver getInst] getName]
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Nearest-neighbour order of flops, from the one nearest to the point given.
proc scan_nearest_order {insts from} {
  set left {}
  foreach inst $insts {lappend left [list $inst [scan_center $inst]]}
  set order {}
  set here $from
  while {[llength $left] > 0} {
    set best 0
    set best_distance [scan_distance $here [lindex $left 0 1]]
    for {set index 1} {$index < [llength $left]} {incr index} {
      set distance [scan_distance $here [lindex $left $index 1]]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    lappend order [lindex $left $best 0]
    set here [lindex $left $best 1]
    set left [lreplace $left $best $best]
  }
  return $order
}

proc scan_wire_length {chain} {
  set total 0
  for {set index 1} {$index < [llength $chain]} {incr index} {
    set total [expr {$total + [scan_distance [scan_center [lindex $chain [expr {$index - 1}]]] \
      [scan_center [lindex $chain $index]]]}]
  }
  return $total
}

# Shift paths between two leaves whose capture is clocked later than the launch at FF.
proc scan_late_captures {chain arrival_of_leaf leaf_of} {
  set count 0
  for {set index 1} {$index < [llength $chain]} {incr index} {
    set launch [dict get $leaf_of [lindex $chain [expr {$index - 1}]]]
    set capture [dict get $leaf_of [lindex $chain $index]]
    if {$launch ne $capture && [dict get $arrival_of_leaf $capture] > [dict get $arrival_of_leaf $launch]} {
      incr count
    }
  }
  return $count
}

# CHAINS FROM THE NETLIST
# Each chain is walked from its scan input buffer, and must match the list that placement wrote.
set listed [dict create]
set listed_clock [dict create]
set channel [open $out/3_place_chains.txt]
while {[gets $channel line] >= 0} {
  if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> index clock length]} {
    dict set listed $index {}
    dict set listed_clock $index $clock
    set current $index
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    dict lappend listed $current $name
  } else {
    error "scan reorder: unparsed line in 3_place_chains.txt: $line"
  }
}
close $channel

# The SI pin that a net reaches, through the buffers that placement's repair put on long scan wires.
proc scan_next_si {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {lappend nets $output}
      }
    }
  }
  if {[llength $found] > 1} {error "scan reorder: net [$net getName] reaches [llength $found] SI pins"}
  return [lindex $found 0]
}

set chains [dict create]
dict for {index names} $listed {
  set buffer [$block findInst "scan_in_buffer_$index"]
  if {$buffer eq "NULL"} {error "scan reorder: no scan_in_buffer_$index"}
  set net [[$buffer findITerm Y] getNet]
  set chain {}
  while {[set si [scan_next_si $net]] ne ""} {
    set inst [$si getInst]
    lappend chain $inst
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {error "scan reorder: [$inst getName] has no QN net"}
  }
  if {[lmap inst $chain {$inst getName}] ne $names} {
    error "scan reorder: chain $index in the netlist differs from 3_place_chains.txt"
  }
  dict set chains $index $chain
}

# LEAVES AND THEIR ARRIVALS AT FF
set leaf_of [dict create]
set leaf_pins [dict create]
dict for {index chain} $chains {
  foreach inst $chain {
    set leaf [scan_leaf_of $inst]
    dict set leaf_of $inst $leaf
    dict lappend leaf_pins $leaf [get_pins [$inst getName]/CLK]
  }
}
# Mean rising arrival of a clock pin at FF, whichever clock reaches it.
proc scan_arrival {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {[dict size $times] != 1} {error "scan reorder: [get_full_name $pin] sees [dict size $times] clocks"}
  return [sta::time_sta_ui [dict get [lindex [dict values $times] 0] fast]]
}
sta::worst_slack_cmd max
set arrival_of_leaf [dict create]
dict for {leaf pins} $leaf_pins {
  set sum 0.0
  foreach pin $pins {set sum [expr {$sum + [scan_arrival $pin]}]}
  dict set arrival_of_leaf $leaf [expr {$sum / [llength $pins]}]
}

# REORDER
set reordered [dict create]
set late_before 0
set late_after 0
set length_before 0
set length_after 0
dict for {index chain} $chains {
  set body [lrange $chain 0 end-1]
  set last [lindex $chain end]
  # Runs of consecutive flops under one clock gate; the first flop stays first.
  set runs {}
  set run {}
  set run_gate ""
  foreach inst $body {
    set gate [scan_gate_above $inst]
    if {$gate ne $run_gate && [llength $run] > 0} {
      lappend runs $run
      set run {}
    }
    set run_gate $gate
    lappend run $inst
  }
  lappend runs $run
  set new [list [lindex $body 0]]
  set first 1
  foreach run $runs {
    if {$first} {
      set run [lrange $run 1 end]
      set first 0
    }
    if {[llength $run] == 0} continue
    set groups [dict create]
    foreach inst $run {dict lappend groups [dict get $leaf_of $inst] $inst}
    set keyed {}
    dict for {leaf members} $groups {lappend keyed [list [dict get $arrival_of_leaf $leaf] $members]}
    foreach entry [lsort -real -decreasing -index 0 $keyed] {
      lappend new {*}[scan_nearest_order [lindex $entry 1] [scan_center [lindex $new end]]]
    }
  }
  lappend new $last
  if {[llength $new] != [llength $chain] || [lsort $new] ne [lsort $chain]} {
    error "scan reorder: chain $index lost or gained flops"
  }
  incr late_before [scan_late_captures $chain $arrival_of_leaf $leaf_of]
  incr late_after [scan_late_captures $new $arrival_of_leaf $leaf_of]
  set length_before [expr {$length_before + [scan_wire_length $chain]}]
  set length_after [expr {$length_after + [scan_wire_length $new]}]
  dict set reordered $index $new
}

# RESTITCH
# Each SI pin is joined straight to its new predecessor's QN net, and the first flop keeps its net.
# Buffers that placement put on the old scan wires and that drive nothing now are removed; global
# routing's repair buffers the new wires where they need it.
set left_nets {}
dict for {index chain} $reordered {
  set net [[[lindex [dict get $chains $index] 0] findITerm SI] getNet]
  foreach inst $chain {
    set si [$inst findITerm SI]
    set old [$si getNet]
    if {$old ne $net} {
      $si disconnect
      $si connect $net
      lappend left_nets $old
    }
    set net [[$inst findITerm QN] getNet]
  }
}
set removed 0
while {[llength $left_nets] > 0} {
  set left_nets [lassign $left_nets net]
  if {[llength [$net getBTerms]] > 0} continue
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {incr loads}
    if {[$iterm isOutputSignal]} {set driver $iterm}
  }
  if {$loads > 0 || $driver eq ""} continue
  set inst [$driver getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set input [[$inst findITerm A] getNet]
  [$inst findITerm A] disconnect
  [$inst findITerm Y] disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
  lappend left_nets $input
}

set channel [open $out/4_cts_chains.txt w]
dict for {index chain} $reordered {
  puts $channel "chain $index [dict get $listed_clock $index] [llength $chain]"
  foreach inst $chain {puts $channel "  [$inst getName]"}
}
close $channel
set dbu [$block getDbUnitsPerMicron]
puts [format "CTS scan reorder: %d leaves, shift paths captured later than launched %d before, %d after" \
  [dict size $arrival_of_leaf] $late_before $late_after]
puts "CTS scan reorder: $removed buffers of the old scan wires removed"
puts [format "CTS scan reorder: flop-to-flop distance %.0f um before, %.0f um after" \
  [expr {double($length_before) / $dbu}] [expr {double($length_after) / $dbu}]]
