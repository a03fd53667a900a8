set flow_dir [file dirname [info script]]
source $flow_dir/platform.tcl
source $flow_dir/scenes.tcl
package require json

set base $::env(BASE_DIR)
set out $::env(ECO_DIR)
read_db $base/final.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# START STATE
# Fillers come out so that new cells find free sites. Every other cell is recorded with its master
# and place, for the figures at the end.
remove_fillers
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
puts "ECO1 start cells without fillers: [dict size $start]"

# TIMING OF THE FROZEN DESIGN
set ::clock_tree_built 1
read_constraints
set_dont_use $base_dont_use
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

proc figures {label} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
  puts [format "ECO1 %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $label $setup $setup_tns $hold $hold_tns]
  return [list $setup $hold]
}
estimate_parasitics -placement
lassign [figures "frozen, placement parasitics"] setup_frozen hold_frozen

set channel [open $out/patch.json]
set patch [json::json2dict [read $channel]]
close $channel

# NAMES
# The synthesized netlist writes a register as u_gj.floor_mask[17]_reg; the database escapes the brackets.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "ECO1: no instance $name in the database"
  }
  return $inst
}

set new_nets [dict create]
proc patch_net {name} {
  if {![dict exists $::new_nets $name]} {
    set net [odb::dbNet_create $::block "eco1_net[string map {_ {} \\ {} . _ [ _ ] {}} $name]"]
    dict set ::new_nets $name $net
  }
  return [dict get $::new_nets $name]
}

proc pin_net {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "eco1_from_[string map {. _ \\ {} [ _ ] {}} $inst_name]_$pin"]
    $iterm connect $net
  }
  return $net
}

# A reference is a net of the patch, an output pin of a frozen register or tie cell, a frozen net
# that drives the same logic (named by its driver in the frozen netlist), or a port.
set tie_count 0
proc resolve {reference} {
  if {[dict exists $reference new]} {
    return [patch_net [dict get $reference new]]
  }
  if {[dict exists $reference cut]} {
    return [pin_net [dict get $reference cut] [dict get $reference of]]
  }
  if {[dict exists $reference pin]} {
    set master [dict get $reference master]
    if {[string match TIE* $master]} {
      set tie [odb::dbInst_create $::block [$::db findMaster $master] eco1_tie_$::tie_count]
      incr ::tie_count
      set net [odb::dbNet_create $::block [$tie getName]_net]
      [$tie findITerm [dict get $reference of]] connect $net
      return $net
    }
    return [pin_net [dict get $reference pin] [dict get $reference of]]
  }
  set bterm [$::block findBTerm [dict get $reference port]]
  if {$bterm eq "NULL"} {
    error "ECO1: no port [dict get $reference port]"
  }
  return [$bterm getNet]
}

# NEW CELLS
set added {}
set registers {}
foreach cell [dict get $patch cells] {
  set master [$db findMaster [dict get $cell master]]
  if {$master eq "NULL"} {
    error "ECO1: no master [dict get $cell master]"
  }
  if {[dict get $cell register]} {
    set name [db_name [dict get $cell name]]
    lappend registers $name
  } else {
    set name "eco1[string map {_ {} \\ {} . _ [ _ ] {}} [dict get $cell name]]"
  }
  set inst [odb::dbInst_create $block $master $name]
  dict for {pin reference} [dict get $cell pins] {
    [$inst findITerm $pin] connect [resolve $reference]
  }
  lappend added $name
}

# CHANGED ENDPOINTS
set rewired 0
set orphans {}
foreach endpoint [dict get $patch rewired] {
  set iterm [[find_inst [dict get $endpoint instance]] findITerm [dict get $endpoint pin]]
  lappend orphans [$iterm getNet]
  $iterm disconnect
  $iterm connect [resolve [dict get $endpoint net]]
  incr rewired
}
puts "ECO1 [llength $added] cells added, of which [llength $registers] registers and $tie_count tie cells, $rewired register inputs rewired"

# DEAD LOGIC
# Gates whose outputs no longer reach a load are removed, back from the rewired inputs' old nets.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {return [$iterm getInst]}
  }
  return ""
}
set removed {}
set keep_pattern {^(SDF|DFF|ICG|TIE|TAPCELL|FILLER|DECAP|fakeram)}
set work {}
foreach net $orphans {
  set driver [driver_of $net]
  if {$driver ne ""} {lappend work [$driver getName]}
}
while {[llength $work]} {
  set name [lindex $work end]
  set work [lrange $work 0 end-1]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  if {[regexp $keep_pattern [[$inst getMaster] getName]]} continue
  set outputs 0
  set used 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
      set used 1
    }
  }
  if {$outputs == 0 || $used} continue
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {lappend nets [$iterm getNet]}
  }
  lappend removed $name
  odb::dbInst_destroy $inst
  foreach net $nets {
    set driver [driver_of $net]
    if {$driver ne ""} {lappend work [$driver getName]}
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}
set removed_new [llength [lsearch -all -glob $removed eco1*]]
puts "ECO1 [llength $removed] cells removed as dead logic, $removed_new of them new"
set channel [open $out/eco1_removed.txt w]
puts $channel [join $removed "\n"]
close $channel

# PLACEMENT
# Each new cell starts at the mean place of the placed cells it connects to. Cells that connect only
# to new cells take their neighbours' mean in later passes. Legalization then moves new cells alone.
set added [lmap name $added {expr {[$block findInst $name] eq "NULL" ? [continue] : [$block findInst $name]}}]
set placed [dict create]
for {set pass 0} {$pass < 6} {incr pass} {
  foreach inst $added {
    if {[dict exists $placed [$inst getName]]} continue
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        set name [$neighbour getName]
        if {[dict exists $start $name] || [dict exists $placed $name]} {
          lassign [$neighbour getLocation] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}
if {[dict size $placed] != [llength $added]} {
  error "ECO1: [expr {[llength $added] - [dict size $placed]}] new cells have no placed neighbour"
}

proc legalize {moving} {
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }
}
set targets [dict create]
foreach inst $added {
  dict set targets [$inst getName] [$inst getLocation]
}
legalize $placed
set displacement 0.0
foreach inst $added {
  lassign [dict get $targets [$inst getName]] tx ty
  lassign [$inst getLocation] x y
  set displacement [expr {max($displacement, (abs($x - $tx) + abs($y - $ty)) / double($dbu))}]
}
puts [format "ECO1 legalization: largest move of a new cell %.1f um" $displacement]

# CLOCK AND SCAN OF THE NEW REGISTERS
# Each new register joins the leaf net of the nearest frozen register under the same clock gate.
# The new registers are stitched, nearest first, between a frozen register of the core chains and
# its successor, so no chain changes clock.
set siblings [dict get $patch clock_siblings]
foreach name $registers {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set best ""
  foreach other [dict get $siblings [string map {\\ {}} $name]] {
    set candidate [find_inst $other]
    lassign [$candidate getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  [$inst findITerm CLK] connect [[$best findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  puts "ECO1 [$inst getName] clocked with [$best getName]"
}

set channel [open $base/4_cts_chains.txt]
set chain_text [read $channel]
close $channel
set chains {}
set chain {}
foreach line [split $chain_text "\n"] {
  if {[regexp {^chain (\d+) (\S+) (\d+)} $line -> index clock length]} {
    if {$chain ne ""} {lappend chains $chain}
    set chain [list $index $clock {}]
  } elseif {[string trim $line] ne ""} {
    lset chain 2 [concat [lindex $chain 2] [list [string trim $line]]]
  }
}
lappend chains $chain

lassign [[$block findInst [lindex $registers 0]] getLocation] rx ry
set best ""
foreach chain $chains {
  lassign $chain index clock members
  if {$clock ne "clk"} continue
  for {set position 0} {$position < [llength $members] - 1} {incr position} {
    set candidate [$block findInst [lindex $members $position]]
    if {$candidate eq "NULL"} {error "ECO1: chain member [lindex $members $position] not found"}
    lassign [$candidate getLocation] ox oy
    set distance [expr {abs($ox - $rx) + abs($oy - $ry)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $index $position]
      set best_distance $distance
    }
  }
}
lassign $best chain_index position
set chain [lindex $chains $chain_index]
set members [lindex $chain 2]
set successor [$block findInst [lindex $members [expr {$position + 1}]]]
set order {}
set remaining $registers
lassign [[$block findInst [lindex $members $position]] getLocation] cx cy
while {[llength $remaining]} {
  set pick ""
  foreach name $remaining {
    lassign [[$block findInst $name] getLocation] x y
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$pick eq "" || $distance < $pick_distance} {
      set pick $name
      set pick_distance $distance
    }
  }
  lappend order $pick
  set remaining [lsearch -all -inline -exact -not $remaining $pick]
  lassign [[$block findInst $pick] getLocation] cx cy
}
set scan_in [$successor findITerm SI]
set scan_net [$scan_in getNet]
$scan_in disconnect
foreach name $order {
  set inst [$block findInst $name]
  [$inst findITerm SI] connect $scan_net
  set scan_net [[$inst findITerm QN] getNet]
}
$scan_in connect $scan_net
set members [concat [lrange $members 0 $position] $order [lrange $members [expr {$position + 1}] end]]
lset chains $chain_index 2 $members
puts "ECO1 [llength $order] registers stitched into chain $chain_index after [lindex $members $position]"
set channel [open $out/eco1_chains.txt w]
foreach chain $chains {
  lassign $chain index clock members
  puts $channel "chain $index $clock [llength $members]"
  foreach name $members {
    puts $channel "  $name"
  }
}
close $channel

# TIMING REPAIR
# Global routing of every net gives the parasitics. New and rewired logic is repaired for slew and
# capacitance, then for setup at SS and hold at FF with the base flow's margins.
# Repair works on placement parasitics, since the resizer cannot build trees from this database's
# global routes (RSZ-0074). Only endpoints worse than the frozen design's own worst slack at the
# same estimate are repaired, so the frozen paths are left alone. Extraction follows in flow/eco.tcl.
estimate_parasitics -placement
lassign [figures "patched, placement parasitics"] setup_patched hold_patched
set setup_margin [expr {min(0.0, $setup_frozen)}]
set hold_margin [expr {min(0.0, $hold_frozen)}]
# Placement parasitics read slews low here: with a margin of 10% the routed patch left pins at up to
# 351 ps against the 320 ps limit, on register outputs that gained the patch's loads.
set_dont_use $::tree_variants
repair_design -slew_margin 25 -cap_margin 25
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 200 -skip_pin_swap -skip_gate_cloning
unset_dont_use {HB*xp67_ASAP7*}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2
set_dont_use {HB*xp67_ASAP7*}
unset_dont_use $::tree_variants
figures "after repair, placement parasitics"

# CHANGED CELLS
# New, resized and repair cells are legalized with every other cell locked.
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name] || [lindex [dict get $start $name] 0] ne [[$inst getMaster] getName]} {
    dict set changed $name 1
  }
}
legalize $changed
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} continue
  lassign [dict get $start $name] master x y
  lassign [$inst getLocation] nx ny
  if {$x != $nx || $y != $ny} {lappend moved $name}
}
puts "ECO1 [dict size $changed] cells new or resized, [llength $moved] start cells moved"

# ROUTE
# The routed database keeps no global route, and the resizer's edits stop an incremental one
# (GRT-0703), so every net gets guides from a global route with the global-route stage's settings.
# Only nets with a changed pin lose their wires, and the detailed router keeps the others.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5-M7 0.1
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set touched 0
  foreach iterm [$net getITerms] {
    if {[dict exists $changed [[$iterm getInst] getName]]} {
      set touched 1
      break
    }
  }
  if {!$touched && ![string match eco1* [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "ECO1 $rerouted nets to route"
global_route -congestion_iterations 50 -allow_congestion
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $out/eco1_drc.rpt -droute_end_iter 64 -verbose 1
set report [open $out/eco1_drc.rpt]
set violations [llength [regexp -all -inline {violation type} [read $report]]]
close $report
puts "ECO1 router violations: $violations"

# The base flow's last two stages follow on this database: timing repair on extracted parasitics
# (flow/eco.tcl) and fillers (flow/final.tcl). They read the routed database under this name.
write_db $out/6_route.odb
