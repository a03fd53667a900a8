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
set tree_buffers [split $::env(CTS_BUFFERS)]
set leaf_options {}
if {$::env(CTS_LEAF_BUFFER) ne ""} {
  set leaf_options [list -sink_clustering_buffer $::env(CTS_LEAF_BUFFER)]
}
estimate_parasitics -placement
clock_tree_synthesis -root_buf [lindex $tree_buffers end] -buf_list $tree_buffers {*}$leaf_options \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -balance_levels -dont_use_dummy_load -apply_ndr none
detailed_placement

# DELAY BUFFERS BELOW THEIR GATE
# The tree builder brings a shallow gate up to the deepest one with delay buffers in front of it.
# A chain whose only load is one gate moves to that gate's output, so that it stops with the gate.
# The gate's sinks see the same arrival within the gate's own delay, and the gate's enable, which
# comes from a register a cycle ahead, loses the chain's delay from its setup budget.
set chains_moved 0
set chain_buffers_moved 0
set moved_chains {}
set gates_to_visit {}
if {$::env(CTS_MOVE_CHAINS)} {
  set gates_to_visit $gates
}
foreach gate $gates_to_visit {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set chain {}
  set net [[$gate findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {set driver [$iterm getInst]} elseif {[$iterm isInputSignal]} {incr sinks}
    }
    if {$driver eq "" || $sinks != 1 || ![string match delaybuf* [$driver getName]]} break
    set chain [linsert $chain 0 $driver]
    set net [[$driver findITerm A] getNet]
  }
  if {![llength $chain]} continue
  set first [lindex $chain 0]
  set last [lindex $chain end]
  set shared [[$first findITerm A] getNet]
  set dropped [[$gate findITerm CLK] getNet]
  set gated [[$gate findITerm GCLK] getNet]
  set link [odb::dbNet_create $block [$gate getName]_chain]
  $link setSigType CLOCK
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect $shared
  [$gate findITerm GCLK] disconnect
  [$gate findITerm GCLK] connect $link
  [$first findITerm A] disconnect
  [$first findITerm A] connect $link
  [$last findITerm Y] disconnect
  [$last findITerm Y] connect $gated
  odb::dbNet_destroy $dropped
  lassign [$gate getLocation] x y
  foreach buffer $chain {
    $buffer setLocation $x $y
  }
  incr chains_moved
  incr chain_buffers_moved [llength $chain]
  lappend moved_chains [list $gate $chain $link]
}
puts "CTS $chains_moved delay chains of $chain_buffers_moved buffers moved below their gate"
detailed_placement

# CONSTRAINTS ON THE TREE
# Port budgets count from the tree's mean arrival, so the SDC is read again with the tree built.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# CHAIN TRIM
# A moved chain serves its gate alone, so its length sets that gate's registers against all others.
# Where they sit later than the register mean by more than half a buffer's delay, buffers come off
# the top of the chain, one for each buffer delay. On run lp-1 the late u_readout2 branch put its
# port registers 60.7 ps after the mean at SS, over the 50 ps port skew limit, and one of them
# missed hold at FF from the wt2_ready port.
proc gate_registers {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master findMTerm SI] ne "NULL"} {
        lappend pins [get_pins [$inst getName]/CLK]
      } elseif {[regexp {^(BUF|ICG)} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {lappend nets [$output getNet]}
        }
      }
    }
  }
  return $pins
}

estimate_parasitics -placement
set mean [mean_clock_arrival clk slow]
set trimmed 0
foreach entry $moved_chains {
  lassign $entry gate chain link
  set last [lindex $chain end]
  set pins [gate_registers [[$last findITerm Y] getNet]]
  if {![llength $pins]} continue
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [arrival_at $pin slow]}]
  }
  set late [expr {$total / [llength $pins] - $mean}]
  set step [expr {([arrival_at [get_pins [$last getName]/Y] slow] \
    - [arrival_at [get_pins [[lindex $chain 0] getName]/A] slow]) / [llength $chain]}]
  set count [expr {min([llength $chain], int(round($late / $step)))}]
  if {$count < 1} continue
  set gated [[$last findITerm Y] getNet]
  set kept [lrange $chain $count end]
  if {[llength $kept]} {
    [[lindex $kept 0] findITerm A] disconnect
    [[lindex $kept 0] findITerm A] connect $link
  } else {
    [$last findITerm Y] disconnect
    [$gate findITerm GCLK] disconnect
    [$gate findITerm GCLK] connect $gated
    odb::dbNet_destroy $link
  }
  set outputs {}
  foreach buffer [lrange $chain 0 [expr {$count - 1}]] {
    lappend outputs [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
  }
  foreach output $outputs {
    if {$output ne "NULL" && $output ne $gated && [llength [$output getITerms]] == 0} {
      odb::dbNet_destroy $output
    }
  }
  puts [format "CTS chain of %s trimmed by %d of %d buffers, its %d registers %.1f ps after the mean" \
    [$gate getName] $count [llength $chain] [llength $pins] $late]
  incr trimmed $count
}
puts "CTS $trimmed delay buffers trimmed from moved chains"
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
# TT read 0.95 of SS on that wire-bound leaf. The BUFx6f leaves of run lp-1 still reached 65.5 ps at
# SS on the SPEF with a 45 ps trigger, so any leaf with a clock pin above 40 ps at SS in the
# estimate is worked on. If its buffer stands more than 10 um (half the cluster diameter) from its
# sinks' centroid, the buffer moves there. Otherwise the leaf is cloned: the clone hangs on the same
# parent net, so the depth is unchanged. The sinks are halved across the longer side of their
# bounding box, the clone takes the far half and the buffer moves to the centroid of the half it
# keeps. Halves by distance from the buffer had left sinks 100 um apart on one clone in run lp-5.
# This repeats up to three times.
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
    if {[llength $sinks] < 2 || $worst <= 40.0} continue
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
    set xs {}
    set ys {}
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set vertical [expr {[lindex $ys end] - [lindex $ys 0] > [lindex $xs end] - [lindex $xs 0]}]
    set keyed {}
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      set along [expr {$vertical ? $y - $by : $x - $bx}]
      lappend keyed [list $along $iterm $x $y]
    }
    set sorted [lsort -integer -index 0 $keyed]
    if {abs([lindex $sorted 0 0]) > abs([lindex $sorted end 0])} {
      set sorted [lreverse $sorted]
    }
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

# PORT REGISTER TAPS
# The port budgets count from the register mean, and the clocks check holds every port register
# within 50 ps of it. The smaller tree spreads further: on run lp-1 a scan chain's end sat 97.6 ps
# late at SS on the SPEF, and 52 port registers were over the limit. The port registers of a leaf
# that sit more than 20 ps from the mean in the estimate get a buffer of their own, tapped from the
# net of their own clock path (the leaf itself, or a net above it up to their gate's output) that
# brings them nearest the mean. Their gate stays the same. A second pass corrects the first. Late
# gates are dealt with before that.
# A port register is a flop whose data input is reached from an input port through logic alone, or
# whose output reaches an output port the same way. The sign-off counts the scan chains' ends among
# them, and release 1.3's port skew was set by one.
set port_registers {}
set front {}
foreach port [$block getBTerms] {
  if {[regexp {^(clk|reg_clk|scan_en|rst_n|reg_rst_n)$} [$port getName]]} continue
  if {[$port getNet] ne "NULL"} {lappend front [list [$port getIoType] [$port getNet]]}
}
set visited {}
while {[llength $front]} {
  set front [lassign $front head]
  lassign $head direction net
  if {[dict exists $visited $direction,[$net getName]]} continue
  dict set visited $direction,[$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    set flop [expr {[$master findMTerm SI] ne "NULL"}]
    if {$direction eq "INPUT" && [$iterm isInputSignal]} {
      if {$flop} {
        if {[[$iterm getMTerm] getName] in {D SI}} {dict set port_registers [$inst getName] 1}
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {lappend front [list INPUT [$output getNet]]}
      }
    } elseif {$direction eq "OUTPUT" && [$iterm isOutputSignal]} {
      if {$flop} {
        dict set port_registers [$inst getName] 1
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {lappend front [list OUTPUT [$input getNet]]}
      }
    }
  }
}

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {return [$iterm getInst]}
  }
  return ""
}

proc release_net {block net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    set driver [clock_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    set above [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $above
  }
}

# A leaf gate (one that drives no other gate) with port registers, whose registers sit more than
# 25 ps late as a whole, takes its clock from higher in its own branch, never above the gate that
# drives it or the root buffer. Every register behind it moves with it, so a unit gate never moves.
# On the first try of this step u_readout2's output gate held 78 port registers about 50 ps late,
# and taps below the gate could not reach the mean.
estimate_parasitics -placement
set mean [mean_clock_arrival clk slow]
set by_gate {}
foreach name [dict keys $port_registers] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
  if {[catch {arrival_at [get_pins $name/CLK] slow} arrival]} continue
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set source [clock_driver $net]
    if {$source eq ""} break
    if {[string match ICG* [[$source getMaster] getName]]} {
      dict lappend by_gate [$source getName] $arrival
      break
    }
    if {![string match BUF* [[$source getMaster] getName]]} break
    set net [[$source findITerm A] getNet]
  }
}
set gate_plans {}
dict for {gate_name arrivals} $by_gate {
  set gate [$block findInst $gate_name]
  set leaf_gate 1
  foreach sink [gate_sinks $gate] {
    if {[string match ICG* [[$sink getMaster] getName]]} {set leaf_gate 0}
  }
  if {!$leaf_gate} continue
  set pins [gate_registers [[$gate findITerm GCLK] getNet]]
  if {![llength $pins]} continue
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [arrival_at $pin slow]}]
  }
  set late [expr {$total / [llength $pins] - $mean}]
  if {$late <= 25.0} continue
  set now [arrival_at [get_pins $gate_name/CLK] slow]
  set best [list $late "" 0.0]
  set net [[$gate findITerm CLK] getNet]
  while {1} {
    set source [clock_driver $net]
    if {$source eq "" || ![string match BUF* [[$source getMaster] getName]]} break
    if {[$source getName] eq "clock_root_buffer"} break
    set net [[$source findITerm A] getNet]
    set shift [expr {$now - [arrival_at [get_pins [$source getName]/A] slow]}]
    if {abs($late - $shift) < [lindex $best 0]} {set best [list [expr {abs($late - $shift)}] $net $shift]}
    if {$shift > $late} break
  }
  lassign $best error tap shift
  if {$tap ne "" && $error < $late - 5.0} {lappend gate_plans [list $gate $tap $late $shift [llength $pins]]}
}
foreach plan $gate_plans {
  lassign $plan gate tap late shift count
  set pin [$gate findITerm CLK]
  set old [$pin getNet]
  $pin disconnect
  $pin connect $tap
  release_net $block $old
  puts [format "CTS gate %s with %d registers %+.1f ps late tapped from %s, %.1f ps earlier" \
    [$gate getName] $count $late [$tap getName] $shift]
}
puts "CTS [llength $gate_plans] gates tapped higher for their port registers"
detailed_placement

set tap_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set tapped 0
for {set pass 0} {$pass < 2} {incr pass} {
  estimate_parasitics -placement
  set mean [mean_clock_arrival clk slow]
  set groups {}
  foreach name [dict keys $port_registers] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
    # reg_clk registers have no clk arrival and are left alone
    if {[catch {arrival_at [get_pins $name/CLK] slow} arrival]} continue
    if {abs($arrival - $mean) <= 20.0} continue
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list $inst $arrival]
  }
  set index 0
  set plans {}
  foreach leaf_name [dict keys $groups] {
    set members [dict get $groups $leaf_name]
    set leaf [$block findNet $leaf_name]
    set driver [clock_driver $leaf]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set total 0.0
    foreach member $members {
      set total [expr {$total + [lindex $member 1]}]
    }
    set arrival [expr {$total / [llength $members]}]
    set stage [expr {$arrival - [arrival_at [get_pins [$driver getName]/A] slow]}]
    set best [list [expr {abs($arrival - $mean)}] "" 0.0]
    set net $leaf
    while {1} {
      set source [clock_driver $net]
      if {$source eq ""} break
      set gate [string match ICG* [[$source getMaster] getName]]
      set output [get_pins [$source getName]/[expr {$gate ? "GCLK" : "Y"}]]
      set expected [expr {[arrival_at $output slow] + $stage}]
      if {abs($expected - $mean) < [lindex $best 0] - 5.0} {
        set best [list [expr {abs($expected - $mean)}] $net $expected]
      }
      if {$gate || ![string match BUF* [[$source getMaster] getName]]} break
      set net [[$source findITerm A] getNet]
    }
    lassign $best error tap expected
    if {$tap ne ""} {lappend plans [list $leaf_name $members $tap $arrival $expected]}
  }

  # Edits only after every plan is made, so that the timing is read once a pass
  foreach plan $plans {
    lassign $plan leaf_name members tap arrival expected
    set x 0
    set y 0
    foreach member $members {
      lassign [[lindex $member 0] getLocation] mx my
      incr x $mx
      incr y $my
    }
    set buffer [odb::dbInst_create $block $tap_master port_tap_${pass}_$index]
    $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block port_tap_${pass}_${index}_clk]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $tap
    [$buffer findITerm Y] connect $branch
    foreach member $members {
      set pin [[lindex $member 0] findITerm CLK]
      $pin disconnect
      $pin connect $branch
    }
    # A leaf left without sinks goes, with any buffer above it that it leaves without sinks
    release_net $block [$block findNet $leaf_name]
    puts [format "CTS %d port registers of %s (%+.1f ps) tapped from %s, %+.1f ps expected" \
      [llength $members] $leaf_name [expr {$arrival - $mean}] [$tap getName] [expr {$expected - $mean}]]
    incr index
    incr tapped [llength $members]
  }
  detailed_placement
}
estimate_parasitics -placement
puts "CTS [dict size $port_registers] port registers, $tapped taps made for those more than 20 ps from the mean"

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

# CLOCK DRIVERS
# The tree builder also hangs registers on nets between buffers, out of the leaf step's reach. In
# run lp-5 inv_fail_reg sat 50 um from a BUFx6f that also drove 11 leaf buffers, at 85.0 ps at SS
# in the estimate and 66.4 ps at TT, against the sign-off's 60 ps at TT. Any buffer whose register,
# gate or bank clock pins read over 45 ps at SS here becomes a BUFx16f, which took that pin to
# 53.8 ps at SS.
set strong_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set strengthened 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [clock_driver $net]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
  if {[$driver getMaster] eq $strong_master} continue
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set sink [$iterm getInst]
    set master [$sink getMaster]
    if {[$master findMTerm SI] eq "NULL" && ![string match ICG* [$master getName]] && ![$master isBlock]} continue
    set pin [get_pins [$sink getName]/[[$iterm getMTerm] getName]]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  if {$worst <= 45.0} continue
  puts [format "CTS clock driver %s (%s) to BUFx16f, %.1f ps slew at SS" [$driver getName] \
    [[$driver getMaster] getName] $worst]
  $driver swapMaster $strong_master
  incr strengthened
}
puts "CTS $strengthened clock drivers strengthened"
detailed_placement
estimate_parasitics -placement

# FLOW CHECKS
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
set setup_report [string trim [sta::redirect_string_end]]
if {$setup_report ne ""} {
  puts $setup_report
  error "timing setup is incomplete after the tree"
}

# Trials judge the tree alone, before any repair.
if {[info exists ::env(CTS_TREE_ONLY)]} {
  write_db $out/4_cts_tree.odb
  exit
}

# REPAIR
repair_both_corners 10
global_connect
detailed_placement
# No mirror optimization: it breaks ties in the order of the nets' heap addresses, so the same
# inputs gave one cell of about 32,000 another orientation from run to run.
check_placement -verbose
write_db $out/4_cts.odb
