source [file dirname [info script]]/platform.tcl

source [file dirname [info script]]/scenes.tcl

set out $::env(OUT_DIR)
read_db $out/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

read_constraints
set_dont_use $base_dont_use

# CLOCK GATES
# A gate is moved to the centroid of what it drives, leaf gates first and the unit gates after them,
# so that each gated net is short and its tree starts where its sinks are. Every gate becomes LVT, and
# a unit gate, which drives a tree of other gates, gets the x5 size. The enables come from registers a
# cycle ahead and have the slack for the longer wire.
proc gate_sinks {gate} {
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} {return {}}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {lappend sinks [$iterm getInst]}
  }
  return $sinks
}

set gates {}
set bank_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set sinks [gate_sinks $inst]
  if {[llength $sinks] == 1 && [[[lindex $sinks 0] getMaster] isBlock]} {
    lappend bank_gates $inst
  } else {
    lappend gates $inst
  }
}
set unit_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
set leaf_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_L]
set unit_gates 0
foreach gate $gates {
  set unit 0
  foreach sink [gate_sinks $gate] {
    if {[string match ICG* [[$sink getMaster] getName]]} {set unit 1}
  }
  $gate swapMaster [expr {$unit ? $unit_master : $leaf_master}]
  incr unit_gates $unit
}
# A bank's clock pin loads its gate with 25 fF, so the bank gates are x5 as well.
foreach gate $bank_gates {
  $gate swapMaster $unit_master
}

# Two passes, since a unit gate's centroid depends on where its own gates went.
for {set pass 0} {$pass < 2} {incr pass} {
  foreach gate $gates {
    set x 0.0
    set y 0.0
    set sinks [gate_sinks $gate]
    foreach sink $sinks {
      set box [$sink getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    if {[llength $sinks] == 0} continue
    $gate setLocation [expr {round($x / [llength $sinks])}] [expr {round($y / [llength $sinks])}]
  }
}
puts "CTS [llength $gates] clock gates at their sinks' centroids, $unit_gates of them unit gates"

# BANK CLOCK GATES
# Each bank's gate sits at the bank's clock pin. Its clock input is freed here and tapped from the
# register tree once that is built, since the tree builder would put the banks on a macro tree of
# their own that clocks them well ahead of the flops.
set banks {}
foreach gate $bank_gates {
  set sram [lindex [gate_sinks $gate] 0]
  set box [[$sram findITerm clk] getBBox]
  $gate setLocation [expr {[$box xMin] - round(2.0 * $dbu)}] [$box yMin]
  set pin [$gate findITerm CLK]
  lappend banks [list $sram $pin [$pin getNet] $gate]
  $pin disconnect
}
puts "CTS [llength $banks] bank clock gates freed"
if {[llength $banks] != 6} {
  error "expected six bank clock gates, found [llength $banks]"
}

# ROOT BUFFER
# The clock port's driver is a BUFx4 by the SDC. A BUFx16f at the pin drives the trunk to the tree's
# centre instead.
set port [$block findBTerm clk]
set port_net [$port getNet]
set box [$port getBBox]
set root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] clock_root_buffer]
$root setLocation [expr {[$box xMax] + round(1.0 * $dbu)}] [$box yMin]
$root setPlacementStatus PLACED
set trunk [odb::dbNet_create $block clk_trunk]
$trunk setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $trunk
}
[$root findITerm A] connect $port_net
[$root findITerm Y] connect $trunk
detailed_placement

# CLOCK TREE
# M5 has about 19 ohm/um against the platform's 51 for clock wires, so the tree is sized for M5. The
# leaf clusters follow the sink density (floorplan notes, Clock tree): 20 sinks within 20 um.
# Balancing loads are left out, since a cell that drives nothing serves no function.
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 20 \
  -balance_levels -dont_use_dummy_load -apply_ndr none
detailed_placement

# CONSTRAINTS ON THE TREE
# Port budgets count from the tree's mean arrival, so the SDC is read again with the tree built.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# SRAM CLOCK TAPS
# Each bank is clocked ahead of the register mean by SRAM_CLOCK_LEAD. Its read path gains that time
# and its inputs then meet the 50 ps hold of the SRAM view without buffers. The bank's gate gets a
# buffer of its own, driven from the ungated tree buffer whose arrival suits best. The buffer and
# the gate take about 75 ps at SS, and the wire from the tap about 0.7 ps per um (a trial build read
# 147 ps over 100 um in all).
set taps {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    lappend taps $inst
    lappend nets $output
  }
}
puts "CTS [llength $taps] ungated tree buffers on clk"

set mean [mean_clock_arrival clk slow]
set target [expr {$mean - $::env(SRAM_CLOCK_LEAD)}]
set buffer_delay 75.0
set clock_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
puts [format "CTS clk register mean %.1f ps at SS, bank target %.1f ps" $mean $target]
foreach bank $banks {
  lassign $bank inst pin former gate
  set name [$inst getName]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  foreach tap $taps {
    lassign [$tap getLocation] tx ty
    set distance [expr {(abs($tx - $x) + abs($ty - $y)) / double($dbu)}]
    set arrival [arrival_at [get_pins [$tap getName]/Y] slow]
    set cost [expr {abs($arrival + $buffer_delay + 0.7 * $distance - $target)}]
    if {![llength $best] || $cost < [lindex $best 0]} {
      set best [list $cost $tap $tx $ty $arrival $distance]
    }
  }
  lassign $best cost tap tx ty arrival distance
  set label [string map {. _} $name]
  set buffer [odb::dbInst_create $block $clock_master ${label}_clock_buffer]
  $buffer setLocation [expr {($x + $tx) / 2}] [expr {($y + $ty) / 2}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${label}_clock]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$tap findITerm Y] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  puts [format "CTS %s clock from %s (%.1f ps at SS), %.1f um away" $name [$tap getName] $arrival $distance]
}
detailed_placement

# LEAF CLUSTERS
# A leaf whose buffer stands away from its sinks, or whose sinks stretch along a bank's pin edge,
# ends with clock pins above the slew limit. On full-7 one leaf buffer stood 35 um from its 14
# flops: the placement estimate read 54.6 ps at SS, the routed SPEF 74.1 ps at SS and sign-off
# 70.2 ps at TT. Among the clock pins above 45 ps the SPEF read up to 1.36 times the estimate, and
# TT read 0.95 of SS on that wire-bound leaf, so any leaf with a clock pin above 45 ps at SS in the
# estimate is worked on. If its buffer stands more than 10 um (half the cluster diameter) from its
# sinks' centroid, the buffer moves there. Otherwise the leaf is cloned: the clone hangs on the same
# parent net, so the depth is unchanged, and takes the half of the sinks farther from the buffer,
# and the buffer moves to the centroid of the half it keeps. This repeats up to three times.
set split 0
set moved 0
for {set pass 0} {$pass < 3} {incr pass} {
  estimate_parasitics -placement
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set output [[$inst findITerm Y] getNet]
    set sinks {}
    set worst 0.0
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal]} continue
      set sink [$iterm getInst]
      set master [$sink getMaster]
      if {[$master findMTerm SI] eq "NULL" && ![string match ICG* [$master getName]]} {
        set sinks {}
        break
      }
      lappend sinks $iterm
      set slew [get_property [get_pins [$sink getName]/CLK] slew_max]
      set worst [expr {max($worst, $slew)}]
    }
    if {[llength $sinks] < 2 || $worst <= 45.0} continue
    lassign [$inst getLocation] bx by
    set x 0
    set y 0
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] sx sy
      incr x $sx
      incr y $sy
    }
    set cx [expr {$x / [llength $sinks]}]
    set cy [expr {$y / [llength $sinks]}]
    set distance [expr {abs($cx - $bx) + abs($cy - $by)}]
    if {$distance > 10 * $dbu} {
      $inst setLocation $cx $cy
      puts [format "CTS leaf %s moved %.1f um to its %d sinks, %.1f ps slew at SS" [$inst getName] \
        [expr {double($distance) / $dbu}] [llength $sinks] $worst]
      incr moved
      continue
    }
    set keyed {}
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      lappend keyed [list [expr {abs($x - $bx) + abs($y - $by)}] $iterm $x $y]
    }
    set sorted [lsort -integer -index 0 $keyed]
    set half [expr {[llength $keyed] / 2}]
    set near [lrange $sorted 0 [expr {$half - 1}]]
    set far [lrange $sorted $half end]
    set clone [odb::dbInst_create $block [$inst getMaster] [$inst getName]_clone$pass]
    set net [odb::dbNet_create $block [$output getName]_clone$pass]
    $net setSigType CLOCK
    [$clone findITerm A] connect [[$inst findITerm A] getNet]
    [$clone findITerm Y] connect $net
    set x 0
    set y 0
    foreach entry $far {
      lassign $entry distance iterm sx sy
      $iterm disconnect
      $iterm connect $net
      incr x $sx
      incr y $sy
    }
    $clone setLocation [expr {$x / [llength $far]}] [expr {$y / [llength $far]}]
    $clone setPlacementStatus PLACED
    set x 0
    set y 0
    foreach entry $near {
      lassign $entry distance iterm sx sy
      incr x $sx
      incr y $sy
    }
    $inst setLocation [expr {$x / [llength $near]}] [expr {$y / [llength $near]}]
    puts [format "CTS leaf %s cloned, %.1f ps slew at SS, %d of %d sinks moved" [$inst getName] $worst [llength $far] [llength $sinks]]
    incr split
  }
}
puts "CTS $moved leaf buffers moved to their sinks"
puts "CTS $split leaf buffers cloned"
detailed_placement

# SRAM INPUTS
# A hold buffer on a net that also feeds flops slows their setup paths, so each bank input on a shared
# net gets a buffer of its own. Hold repair can then work on the bank's branch alone.
set isolated 0
set isolation_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach bank $banks {
  set inst [lindex $bank 0]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getSigType] ne "SIGNAL"} continue
    if {[[$iterm getMTerm] getName] eq "clk"} continue
    set net [$iterm getNet]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] <= 2} continue
    set box [$iterm getBBox]
    set label [string map {. _ [ _ ] {}} [$inst getName]_[[$iterm getMTerm] getName]]
    set buffer [odb::dbInst_create $block $isolation_master ${label}_buffer]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block $label]
    [$buffer findITerm A] connect $net
    $iterm disconnect
    $iterm connect $branch
    [$buffer findITerm Y] connect $branch
    incr isolated
  }
}
puts "CTS $isolated bank inputs on shared nets buffered"
detailed_placement
estimate_parasitics -placement
foreach bank $banks {
  set name [[lindex $bank 0] getName]
  set pin [get_pins $name/clk]
  puts [format "CTS %s clock at %.1f ps at SS, %.1f ps at FF, register mean %.1f ps at SS" $name \
    [arrival_at $pin slow] [arrival_at $pin fast] $mean]
}

# SCAN REORDER
source [file dirname [info script]]/scan_reorder.tcl
estimate_parasitics -placement

# FLOW CHECKS
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
set setup_report [string trim [sta::redirect_string_end]]
if {$setup_report ne ""} {
  puts $setup_report
  error "timing setup is incomplete after the tree"
}

# REPAIR
repair_both_corners 10
global_connect
detailed_placement
# No mirror optimization: it breaks ties in the order of the nets' heap addresses, so the same
# inputs gave one cell of about 32,000 another orientation from run to run.
check_placement -verbose
write_db $out/4_cts.odb
