set flow_dir [file dirname [info script]]
source $flow_dir/platform.tcl
source $flow_dir/scenes.tcl

set out $::env(OUT_DIR)
read_db $out/6_route.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# NAMES
# A name with plain brackets (scan_out_buffer[7]) is escaped in a SPEF, and the name read back then
# matches no object, so that net loses its parasitics. Such names get underscores. No shape moves.
set renamed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {(^|[^\\])\[} $name]} {
    $inst rename [string map {[ _ ] {}} $name]
    lappend renamed $name
  }
}
foreach net [$block getNets] {
  if {[llength [$net getBTerms]] > 0} continue
  set name [$net getName]
  if {[regexp {(^|[^\\])\[} $name]} {
    $net rename [string map {[ _ ] {}} $name]
    lappend renamed $name
  }
}
puts "ECO [llength $renamed] names changed"
write_db $out/7_eco_named.odb

# EXTRACTED TIMING
# The routed database is extracted with the kit's rules and timed at SS and FF with the SDC read
# once, as sign-off times it. Extraction drops the router's patches from the database it works on,
# so it runs in a session of its own (flow/extract.tcl) and this one never extracts.
proc extract {db spef} {
  set ::env(EXTRACT_DB) $db
  set ::env(EXTRACT_SPEF) $spef
  exec openroad -exit -no_init $::flow_dir/extract.tcl >& $spef.log
}
set spef $out/7_eco_before.spef
extract $out/7_eco_named.odb $spef
read_spef $spef
set ::clock_tree_built 1
read_constraints
set_dont_use $base_dont_use
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_false_path -setup -from [get_ports scan_en]

proc figures {label} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
  puts [format "ECO %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $label $setup $setup_tns $hold $hold_tns]
  return [list $setup $hold]
}
lassign [figures "before, extracted"] setup_before hold_before

# GUIDES
# The routed database keeps no global route, so one is made for every net with the global-route
# stage's settings. The resizer's edits update it incrementally, and a reroute starts from it.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5-M7 0.1
global_route -congestion_iterations 50 -allow_congestion
global_route -start_incremental

# EDITS
# Only setup and hold misses are worked on, each with 5 ps of margin for the difference between
# this extraction and sign-off's. Setup is tried first by threshold swaps alone: a swapped cell keeps
# its footprint and pins, so its wires stay valid. Other moves and hold repair add or resize cells,
# and the design is then routed again.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# PORT REGISTER CLOCKS
# Sign-off holds every port register's clock within 50 ps of the register mean at SS. The tree
# builder balances each unit gate against the deepest gated branch, and an entry gate (ICGx2) that
# drives a long wire to its first buffer can leave its registers late: in run full-15 u_ingest1's
# entry registers read up to 58 ps after the mean in sign-off. A clock gate whose port registers
# are more than 35 ps late here (15 ps for sign-off's extraction and derates) gets the unit gates'
# x5 size, whose sharper edge speeds the gate and the buffer after it.

source $flow_dir/port_clocks.tcl
lassign [measure_port_clocks ECO] registers mean offsets
set gates [dict create]
foreach entry $offsets {
  lassign $entry offset name
  if {$offset <= 35.0} continue
  set gate [clock_gate_of [$::block findITerm "$name/CLK"]]
  if {$gate eq ""} {
    puts [format "ECO port register %s: %+.1f ps with no clock gate above it, left alone" $name $offset]
    continue
  }
  dict set gates [$gate getName] $gate
}
dict for {name gate} $gates {
  set master [[$gate getMaster] getName]
  set larger [string map {ICGx2_ ICGx5_} $master]
  if {$larger eq $master} {error "ECO: clock gate $name ($master) of late port registers has no larger size"}
  replace_cell [sta::find_instance $name] $larger
  puts "ECO clock gate $name: $master to $larger"
}
if {[dict size $gates]} {
  set offsets [port_clock_offsets $registers $mean]
  puts [format "ECO port registers after the gate sizes, from %+.1f to %+.1f ps" [lindex $offsets 0 0] [lindex $offsets end 0]]
}

set_dont_use $::tree_variants
if {$setup_before < 5.0} {
  repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 100 -sequence vt_swap
}
lassign [figures "after threshold swaps"] setup_mid hold_mid
if {$setup_mid < 0.0} {
  # Buffer removal crashed here on the extracted parasitics (signal 11 in stitchTrees), and an ECO
  # should not restructure nets anyway, so no buffer is removed and no gate cloned.
  repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 100 -skip_pin_swap -skip_buffer_removal \
    -skip_gate_cloning
}
if {$hold_mid < 5.0} {
  unset_dont_use {HB*xp67_ASAP7*}
  repair_timing -hold -hold_margin 5 -max_buffer_percent 2
  set_dont_use {HB*xp67_ASAP7*}
}

# Slew and capacitance limits on the extracted parasitics. Full-9 left one net over the 320 ps slew
# limit at SS: a scan join of 88 um from an SDFHx1's QN to the next flop's SI, made by the scan order
# after the tree, which global routing's repair had estimated under the limit. repair_design stops
# here on the routed database (RSZ-0074, a global route that misses a pin), so each net with a
# violating pin gets a BUFx4 at its driver that takes the loads more than 20 um away. A new buffer
# costs a full detailed route.
# The slew check here runs at 300 ps against the library's 320: run lp-2 met 320 ps here on a BUFx10
# net of 79 loads, which the sign-off extraction read at 329.4 ps. A net between 300 and 320 ps that
# has no far loads to split is left alone.
set slew_limit 320
set_max_transition 300 [current_design]
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set drv_report [string trim [sta::redirect_string_end]]
puts "ECO slew and capacitance violators: [expr {$drv_report eq "" ? "none" : "\n$drv_report"}]"
set drv_nets [dict create]
set section ""
foreach line [split $drv_report "\n"] {
  regexp {^max (slew|capacitance)} $line -> section
  if {![regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name value]} continue
  if {$section eq ""} {error "ECO: violator line before a section header: $line"}
  # The design-wide limit also reaches the ports, which have no limit of their own.
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    if {[get_ports -quiet $pin_name] eq ""} {error "ECO: no pin or port $pin_name"}
    continue
  }
  set net [get_full_name [get_nets -of_objects $pin]]
  set over [expr {$section ne "slew" || $value > $slew_limit}]
  if {![dict exists $drv_nets $net] || $over} {dict set drv_nets $net $over}
}
set far_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set far_buffers 0
source $flow_dir/net_split.tcl

foreach net_name [dict keys $drv_nets] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {set net [$block findNet [string map {[ \\[ ] \\]} $net_name]]}
  if {$net eq "NULL"} {error "ECO: no net $net_name in the database"}
  set driver ""
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {set driver $iterm}
  }
  if {$driver eq ""} {
    if {[dict get $drv_nets $net_name]} {error "ECO: net $net_name over its slew or capacitance limit has no driving cell"}
    puts "ECO net $net_name: within 20 ps of the slew limit with no driving cell, left alone"
    continue
  }
  lassign [[$driver getInst] getLocation] dx dy
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $dx) + abs($y - $dy) > 20 * $dbu} {lappend far $iterm}
  }

  # A net with many far loads is a wide fanout net from placement repair (runs lp-2 and full-14:
  # a BUFx10 of 57 to 79 loads over about 30 um), where one far buffer would take most of the load.
  # Its loads are split into groups, each behind a BUFx6f at the group's centre.
  if {[llength $far] > 8} {
    lassign [split_loads $net 16 eco] loads groups
    puts "ECO net $net_name: $loads loads split into $groups groups, each behind a BUFx6f"
    continue
  }

  # A net whose loads are all near the driver or all far from it has no far branch to take. Over the
  # limit, its loads are split by position into two groups or more, of at most 16, as the slew stage
  # splits a net. Within 20 ps of the limit it is left to the slew stage, which reads it again after
  # this stage's route.
  if {[llength $far] == 0 || [llength $far] == [llength [$net getITerms]] - 1} {
    if {![dict get $drv_nets $net_name]} {
      puts "ECO net $net_name: within 20 ps of the slew limit with no split between near and far loads, left alone"
      continue
    }
    set count [input_count $net]
    if {$count < 2} {error "ECO: net $net_name is over its limit with a single load"}
    lassign [split_loads $net [expr {min(16, ($count + 1) / 2)}] eco] loads groups
    puts "ECO net $net_name: over the limit with no split between near and far loads, $loads loads split into $groups groups, each behind a BUFx6f"
    continue
  }
  set name "eco_far_$far_buffers"
  set buffer [odb::dbInst_create $block $far_master ${name}_buffer]
  set branch [odb::dbNet_create $block $name]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $branch
  }
  $buffer setLocation $dx $dy
  $buffer setPlacementStatus PLACED
  puts "ECO net $net_name: [llength $far] loads beyond 20 um moved behind ${name}_buffer"
  incr far_buffers
}
set_max_transition $slew_limit [current_design]
unset_dont_use $::tree_variants
figures "after repair, before routing"

proc footprint {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} base
  return $base
}
set swapped 0
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $before $name]} {
    lappend changed $inst
  } elseif {[dict get $before $name] ne $master} {
    if {[footprint [dict get $before $name]] eq [footprint $master]} {
      incr swapped
    } else {
      lappend changed $inst
    }
  }
}
puts "ECO $swapped threshold swaps in place, [llength $changed] new or resized instances"

# ROUTE
# The router here cannot finish a routed database with a few nets taken out (over a million
# markers in two tries), so new or resized cells mean a full detailed route on fresh guides. Every
# cell that was there before is locked, so legalization moves only the changed ones.
if {[llength $changed]} {
  set moving [dict create]
  foreach inst $changed {
    dict set moving [$inst getName] 1
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  set_thread_count $::env(ROUTE_THREADS)
  detailed_route -output_drc $out/7_eco_drc.rpt -droute_end_iter 64 -verbose 1
  set report [open $out/7_eco_drc.rpt]
  set violations [llength [regexp -all -inline {violation type} [read $report]]]
  close $report
  puts "ECO router violations: $violations"
  write_db $out/7_eco.odb
} else {
  # Threshold swaps alone: the wires of this session are not kept (see flow/eco_swap.tcl).
  set channel [open $out/7_eco_swaps.txt w]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict get $before $name] ne $master} {puts $channel [list $name $master]}
  }
  close $channel
  set ::env(SWAP_DB) $out/7_eco_named.odb
  set ::env(SWAP_LIST) $out/7_eco_swaps.txt
  set ::env(SWAP_OUT) $out/7_eco.odb
  exec openroad -exit -no_init $::flow_dir/eco_swap.tcl >& $out/7_eco_swap.log
  set channel [open $out/7_eco_swap.log]
  set log [read $channel]
  close $channel
  if {![regexp -line {^SWAP \d+ threshold swaps applied$} $log line]} {error "swap session wrote no result"}
  puts "ECO $line"
}

# EXTRACTED TIMING AFTER
extract $out/7_eco.odb $out/7_eco_after.spef
read_spef $out/7_eco_after.spef
figures "after, extracted"
sta::redirect_string_begin
report_check_types -max_slew -violators
set over_pins {}
foreach line [split [sta::redirect_string_end] "\n"] {
  if {[regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name value] &&
      [get_pins -quiet $pin_name] ne ""} {
    lappend over_pins "$pin_name $value"
  }
}
puts "ECO after, extracted: [llength $over_pins] pins over the $slew_limit ps slew limit [lrange $over_pins 0 4]"
lassign [::clock_arrival::measure clk] clock_name clock_pins clock_means
set mean [sta::time_sta_ui [dict get $clock_means slow]]
set offsets [port_clock_offsets $registers $mean]
puts [format "ECO after, extracted: port registers from %+.1f to %+.1f ps of the clk mean %.1f ps at SS" \
  [lindex $offsets 0 0] [lindex $offsets end 0] $mean]
