set flow_dir [file dirname [info script]]
source $flow_dir/platform.tcl
source $flow_dir/scenes.tcl

set out $::env(OUT_DIR)
read_db $out/7_eco.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# EXTRACTED TIMING
# The ECO stage's own extraction of its routed database, timed as that stage times it.
read_spef $out/7_eco_after.spef
set ::clock_tree_built 1
read_constraints
set_dont_use $base_dont_use
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_false_path -setup -from [get_ports scan_en]

proc figures {label} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "SLEW %s: setup WNS %.1f ps, hold WNS %.1f ps" $label $setup $hold]
}

# Cell pins over the limit, by net, with the worst slew of each net. Ports have no slew limit of
# their own, but a design-wide limit reaches them, so they are left out.
proc slow_nets {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set nets [dict create]
  foreach line [split [sta::redirect_string_end] "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name value]} continue
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      if {[get_ports -quiet $pin_name] eq ""} {error "SLEW: no pin or port $pin_name"}
      continue
    }
    set net [get_full_name [get_nets -of_objects $pin]]
    if {![dict exists $nets $net] || [dict get $nets $net] < $value} {dict set nets $net $value}
  }
  return $nets
}

# SLOW NETS
# A full detailed route of the ECO stage moves slews by tens of ps: in run full-14 the scan enable
# branch net18880 (a BUFx24 of 93 loads) went from under 300 ps before that route to 334 ps after
# it. Each net over 300 ps is split again here, with the ECO stage's 20 ps margin for sign-off's
# extraction: its loads are halved across the longer side into groups of at most 16, each behind a
# BUFx6f at the group's centre.
figures "before"
set_max_transition 300 [current_design]
set slow [slow_nets]
puts "SLEW [dict size $slow] nets over 300 ps: $slow"

source $flow_dir/net_split.tcl

# HOLD MISSES
# The ECO stage repairs hold before its route, and that route can take a hold path below zero on
# this extraction. Each such endpoint is listed here, with its setup slack at SS, before any edit.
# A setup query frees the path ends, so the pins are read first.
set hold_pins {}
foreach path_end [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 100 -endpoint_path_count 1] {
  lappend hold_pins [list [get_full_name [$path_end pin]] [sta::time_sta_ui [$path_end slack]]]
}
set hold_ends {}
foreach entry $hold_pins {
  lassign $entry pin_name hold
  lappend hold_ends [list $pin_name $hold [get_property [get_pins $pin_name] slack_max]]
}
puts "SLEW [llength $hold_ends] endpoints under 0 ps of hold: $hold_ends"

# GUIDES
# As in the ECO stage: a global route for every net, updated incrementally by the edits.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5-M7 0.1
if {[dict size $slow] || [llength $hold_ends]} {
  global_route -congestion_iterations 50 -allow_congestion
  global_route -start_incremental
}

# SPLITS
proc split_slow_nets {slow} {
  set buffers {}
  foreach net_name [dict keys $slow] {
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} {set net [$::block findNet [string map {[ \\[ ] \\]} $net_name]]}
    if {$net eq "NULL"} {error "SLEW: no net $net_name in the database"}
    set count [input_count $net]
    if {$count < 2} {
      if {[dict get $slow $net_name] > 320} {error "SLEW: net $net_name is over 320 ps with a single load"}
      puts "SLEW net $net_name: a single load within 20 ps of the limit, left alone"
      continue
    }
    lassign [split_loads $net [expr {min(16, ($count + 1) / 2)}] slew] loads groups new
    lappend buffers {*}$new
    puts "SLEW net $net_name: $loads loads split into $groups groups, each behind a BUFx6f"
  }
  return $buffers
}
set changed [split_slow_nets $slow]

# HOLD BUFFERS
# Each endpoint under 0 ps of hold gets a hold buffer ahead of its pin, at its register, on a net of
# its own. The resizer is not used here: on the extracted database its hold repair read the ECO
# stage's miss as met without a change. An endpoint with less than 40 ps of setup at SS is not
# given a buffer's delay, and stops the stage.
# The buffer is sized to the miss: HB1xp67 to HB4xp67 are tried in turn, timed in this session with
# the new net unrouted, and the first that reads at least 2 ps of hold is kept. A larger one that
# would leave the endpoint under 15 ps of setup at SS is not taken; the buffer before it stays, and
# any miss left goes to sign-off. A HB1xp67 gave 12.7 ps at FF for 33.7 ps of setup at SS in run
# lp-3, where the miss was 17.0 ps.
set hold_masters {}
foreach size {1 2 3 4} {
  lappend hold_masters [[ord::get_db] findMaster HB${size}xp67_ASAP7_75t_R]
}
foreach entry $hold_ends {
  lassign $entry pin_name hold setup
  if {$setup < 40.0} {error "SLEW: hold miss at $pin_name ([format %.1f $hold] ps) with [format %.1f $setup] ps of setup"}
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  if {$iterm eq "NULL" || $iterm eq ""} {error "SLEW: hold endpoint $pin_name is not a cell pin"}
  set name "slew_hold_[llength $changed]"
  set buffer [odb::dbInst_create $block [lindex $hold_masters 0] ${name}_buffer]
  set branch [odb::dbNet_create $block $name]
  [$buffer findITerm A] connect [$iterm getNet]
  $iterm disconnect
  $iterm connect $branch
  [$buffer findITerm Y] connect $branch
  lassign [[$iterm getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend changed $buffer
  set pin [get_pins $pin_name]
  set tried {}
  foreach master $hold_masters {
    if {[$buffer getMaster] ne $master} {$buffer swapMaster $master}
    set hold_now [get_property $pin slack_min]
    set setup_now [get_property $pin slack_max]
    lappend tried [format "%s %.1f/%.1f" [$master getName] $hold_now $setup_now]
    if {$setup_now < 15.0 && $master ne [lindex $hold_masters 0]} {
      $buffer swapMaster $kept
      break
    }
    set kept $master
    if {$hold_now >= 2.0} break
  }
  puts [format "SLEW hold buffer ${name}_buffer (%s) ahead of %s: hold %.1f ps, setup %.1f ps; hold/setup with each size: %s" \
    [[$buffer getMaster] getName] $pin_name $hold $setup [join $tried ", "]]
}

# ROUTE
# New cells are legalized with every other cell locked, so only they move, and every signal wire is
# routed again on fresh guides, as in the ECO stage.
proc place_and_route {changed drc} {
  set moving [dict create]
  foreach inst $changed {
    dict set moving [$inst getName] 1
  }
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
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  set_thread_count $::env(ROUTE_THREADS)
  detailed_route -output_drc $drc -droute_end_iter 64 -verbose 1
  set report [open $drc]
  set violations [llength [regexp -all -inline {violation type} [read $report]]]
  close $report
  puts "SLEW router violations: $violations"
}

# Extraction of the routed database in a session of its own, read back here
proc extract_and_read {} {
  write_db $::out/7_slew.odb
  set ::env(EXTRACT_DB) $::out/7_slew.odb
  set ::env(EXTRACT_SPEF) $::out/7_slew.spef
  exec openroad -exit -no_init $::flow_dir/extract.tcl >& $::out/7_slew.spef.log
  read_spef $::out/7_slew.spef
}

if {[llength $changed] == 0} {
  write_db $out/7_slew.odb
  file copy -force $out/7_eco_after.spef $out/7_slew.spef
  puts "SLEW no split and no hold buffer, database unchanged"
  exit
}
place_and_route $changed $out/7_slew_drc.rpt
extract_and_read
figures "after"
foreach entry $hold_ends {
  set pin_name [lindex $entry 0]
  set pin [get_pins $pin_name]
  puts [format "SLEW after: %s hold %.1f ps, setup %.1f ps" $pin_name [get_property $pin slack_min] [get_property $pin slack_max]]
}

# SECOND ROUND
# The route above moves slews as the ECO stage's does: in run full-16 the scan enable branch
# net20288 (98 loads) went from under 300 ps to 335.5 ps in it. A net over 300 ps after it is split
# in the same way and the block routed once more.
set_max_transition 300 [current_design]
set slow [slow_nets]
puts "SLEW after: [dict size $slow] nets over 300 ps: $slow"
if {[dict size $slow]} {
  global_route -start_incremental
  set changed [split_slow_nets $slow]
  if {[llength $changed]} {
    place_and_route $changed $out/7_slew_second_drc.rpt
    extract_and_read
    figures "after the second round"
  }
}
set_max_transition 320 [current_design]
set slow [slow_nets]
puts "SLEW after: [dict size $slow] nets over 320 ps: $slow"
