set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains_on_clk 7
set async_ports {rst_n reg_rst_n}

proc pass_through {inst} {
  set inputs {}
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal]} {lappend inputs $iterm}
    if {[$iterm isOutputSignal]} {set output $iterm}
  }
  if {[llength $inputs] == 1 && $output ne ""} {
    return [lindex $inputs 0]
  }
  return ""
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {return $iterm}
  }
  return ""
}

# Source of a net behind buffers, inverters and clock gates: a port name, a flop or nothing.
proc source_of {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {return [list port [$bterm getName]]}
    }
    set driver [driver_of $net]
    if {$driver eq ""} {return {}}
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master findMTerm SI] ne "NULL"} {return [list flop $inst]}
    if {[string match ICG* [$master getName]]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set input [pass_through $inst]
    if {$input eq ""} {return {}}
    set net [$input getNet]
  }
  return {}
}

# FLOPS BY CLOCK
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {lappend flops $inst}
}
set domains [dict create]
foreach inst $flops {
  lassign [source_of [[$inst findITerm CLK] getNet]] kind root
  if {$kind ne "port"} {
    error "scan flop [$inst getName] has no clock port behind its clock pin"
  }
  dict set clock_of $inst $root
  dict lappend domains $root $inst
}
foreach root [dict keys $domains] {
  puts "SCAN flops on $root: [llength [dict get $domains $root]]"
}
foreach root {clk reg_clk} {
  if {![dict exists $domains $root]} {error "no scan flops on $root"}
}
if {[dict size $domains] != 2} {
  error "scan flops on clocks [dict keys $domains], expected clk and reg_clk"
}

# SYNCHRONIZER FIRST STAGES
# A flop whose D comes straight from another clock's flop or from a reset port starts a synchronizer.
set first_stages {}
foreach inst $flops {
  lassign [source_of [[$inst findITerm D] getNet]] kind source
  if {($kind eq "port" && $source in $async_ports) ||
      ($kind eq "flop" && [dict get $clock_of $source] ne [dict get $clock_of $inst])} {
    dict set first_stages $inst 1
  }
}
puts "SCAN synchronizer first stages: [dict size $first_stages]"

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine over bands of equal height, an even number, so that a chain starts and ends on the west side.
proc serpentine {insts} {
  set count [llength $insts]
  set ys [lsort -integer [lmap inst $insts {lindex [center_of $inst] 1}]]
  set xs [lsort -integer [lmap inst $insts {lindex [center_of $inst] 0}]]
  set low [lindex $ys 0]
  set high [expr {[lindex $ys end] + 1}]
  set area [expr {double([lindex $xs end] - [lindex $xs 0] + 1) * ($high - $low)}]
  set band [expr {sqrt(3.0 * $area / max($count, 1))}]
  set bands [expr {max(2, 2 * int(round(($high - $low) / $band / 2.0)))}]
  set band [expr {double($high - $low) / $bands}]
  set keyed {}
  foreach inst $insts {
    lassign [center_of $inst] x y
    set index [expr {min($bands - 1, int(($y - $low) / $band))}]
    set key [expr {$index % 2 ? -$x : $x}]
    lappend keyed [list $index $key $inst]
  }
  return [lmap entry [lsort -index 1 -integer [lsort -index 0 -integer $keyed]] {lindex $entry 2}]
}

# CHAINS
# The clk flops are cut into slabs of equal count from bottom to top, each ordered on its own.
set by_height [lsort -integer -index 0 [lmap inst [dict get $domains clk] {list [lindex [center_of $inst] 1] $inst}]]
set count [llength $by_height]
set chains {}
for {set chain 0} {$chain < $chains_on_clk} {incr chain} {
  set first [expr {$chain * $count / $chains_on_clk}]
  set last [expr {($chain + 1) * $count / $chains_on_clk - 1}]
  lappend chains [serpentine [lmap entry [lrange $by_height $first $last] {lindex $entry 1}]]
}
lappend chains [serpentine [dict get $domains reg_clk]]

# No chain ends on a synchronizer's first stage: such a flop is moved one place back.
set ordered {}
foreach chain $chains {
  while {[dict exists $first_stages [lindex $chain end]]} {
    set position [expr {[llength $chain] - 2}]
    while {$position >= 0 && [dict exists $first_stages [lindex $chain $position]]} {incr position -1}
    if {$position < 0} {error "a chain holds synchronizer first stages only"}
    set chain [concat [lrange $chain 0 [expr {$position - 1}]] [lrange $chain [expr {$position + 1}] end] \
      [list [lindex $chain $position]]]
  }
  lappend ordered $chain
}

# STITCHING
# Each chain gets a buffer at both ports. The scan outputs leave the constant net that synthesis
# gave them first, since they may share one net.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set port_nets {}
for {set index 0} {$index < [llength $ordered]} {incr index} {
  foreach name [list "scan_in\[$index\]" "scan_out\[$index\]"] {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {error "no scan port $name"}
    set old [$bterm getNet]
    if {$old ne "NULL"} {
      $bterm disconnect
      if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
        odb::dbNet_destroy $old
      } elseif {[$old getName] eq $name} {
        $old rename "[$old getName]_constant"
      }
    }
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
    dict set port_nets $name $net
  }
}

proc add_buffer {name input output x y} {
  global block buffer_master
  set buffer [odb::dbInst_create $block $buffer_master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

set report [open $chain_list w]
set index 0
foreach chain $ordered {
  set net [odb::dbNet_create $block "scan_in_buffered\[$index\]"]
  lassign [center_of [lindex $chain 0]] x y
  add_buffer "scan_in_buffer\[$index\]" [dict get $port_nets "scan_in\[$index\]"] $net $x $y

  foreach inst $chain {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $qn connect $net
    }
  }

  lassign [center_of [lindex $chain end]] x y
  add_buffer "scan_out_buffer\[$index\]" $net [dict get $port_nets "scan_out\[$index\]"] $x $y

  set clock [dict get $clock_of [lindex $chain 0]]
  puts [format "SCAN chain %d on %-7s %5d flops, from %s to %s" $index $clock [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  puts $report "chain $index $clock [llength $chain]"
  foreach inst $chain {puts $report "  [$inst getName]"}
  incr index
}
close $report

# Buffers and tie cells left without a load go, buffers first since they may hang on a tie cell.
foreach pattern {BUF* TIE*} {
  foreach inst [$block getInsts] {
    if {![string match $pattern [[$inst getMaster] getName]]} continue
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {set output $iterm}
    }
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1)} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL"} {$iterm disconnect}
    }
    if {$net ne "NULL"} {odb::dbNet_destroy $net}
    odb::dbInst_destroy $inst
  }
}
global_connect
