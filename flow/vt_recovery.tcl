set flow_dir [file dirname [info script]]
source $flow_dir/platform.tcl
source $flow_dir/scenes.tcl

# THRESHOLD RECOVERY
# SLVT cells go to LVT and LVT cells to RVT wherever the extracted setup slack allows. A swapped cell
# keeps its footprint and pins, so the routed wires stay valid and flow/eco_swap.tcl applies the list.
# It runs on the setup stage's database with the slew stage's extraction, which stays valid since the
# setup stage swaps thresholds alone. The tree's cells and the port buffers keep their threshold, since a swap there moves latencies or
# port arcs that the tree and the budgets balanced.
read_db $::env(RECOVER_DB)
read_spef $::env(RECOVER_SPEF)
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set db [ord::get_db]
set margin $::env(RECOVER_MARGIN)

proc figures {label} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  sta::redirect_string_begin
  report_power -scene slow -digits 6
  set report [sta::redirect_string_end]
  regexp {\nTotal\s+\S+\s+\S+\s+(\S+)} $report -> leakage
  puts [format "RECOVER %s: setup WNS %.1f ps, hold WNS %.1f ps, leakage %.4f mW (default activity)" \
    $label $setup $hold [expr {$leakage * 1e3}]]
  return [list $setup $hold]
}
lassign [figures before] setup_before hold_before
set channel [open $::env(RECOVER_LIST).before w]
puts $channel [list $setup_before $hold_before]
close $channel

proc output_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {set worst $slack}
  }
  return $worst
}

# NEIGHBOURS
# A swap moves more than its own cell's delay. Its input pin capacitance moves the delay of each cell
# that drives it, and its output slew moves the output slew of each cell that it drives, which the
# timer takes as the worst over all of that cell's inputs, and so the delay of paths that enter that
# cell by another pin. In run lp-3b the swaps took setup WNS from +5.1 to +4.8 ps through the output
# slews of a NOR2 and an AO21 on the worst path, which rose by 2.1 and 1.0 ps. A cell is therefore
# swapped only where the drivers of its inputs, and the cells of logic within two levels after it,
# have at least the margin at their outputs. A clock net's driver has no slack of its own, so for a
# register's clock pin the worst slack at any pin of the cells on the same clock net stands in,
# since the swap moves their clock arrival. The slacks are read once for each pass.
array set net_slack {}
array set out_slack {}
proc cached_output_slack {inst} {
  set name [$inst getName]
  if {![info exists ::out_slack($name)]} {set ::out_slack($name) [output_slack $inst]}
  return $::out_slack($name)
}
proc net_slack {net} {
  set name [get_full_name $net]
  if {[info exists ::net_slack($name)]} {return $::net_slack($name)}
  set worst 1e9
  set drivers [concat [get_pins -quiet -of_objects $net -filter "direction == output"] \
    [get_ports -quiet -of_objects $net -filter "direction == input"]]
  set timed 0
  foreach driver $drivers {
    set slack [get_property $driver slack_max]
    if {$slack eq "" || $slack eq "INF"} continue
    set timed 1
    if {$slack < $worst} {set worst $slack}
  }
  if {!$timed} {
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      foreach pin [get_pins -of_objects [get_cells -of_objects $load]] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} {set worst $slack}
      }
    }
  }
  set ::net_slack($name) $worst
  return $worst
}
proc driver_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]] -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set slack [net_slack $net]
    if {$slack < $worst} {set worst $slack}
  }
  return $worst
}

proc load_slack {inst levels} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set cell [$load getInst]
      if {[[$cell getMaster] isSequential] || [[$cell getMaster] isBlock]} continue
      set slack [cached_output_slack $cell]
      if {$slack < $worst} {set worst $slack}
      if {$levels > 1} {
        set slack [load_slack $cell [expr {$levels - 1}]]
        if {$slack < $worst} {set worst $slack}
      }
    }
  }
  return $worst
}
proc near_slack {inst} {
  return [expr {min([driver_slack $inst], [load_slack $inst 2])}]
}

# CANDIDATES
# A tree cell is found by walking each clock from its port through buffers and gates.
array set tree {}
foreach clock {clk reg_clk} {
  set nets [list [[$block findBTerm $clock] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|ICG)} $master] || [info exists tree([$inst getName])]} continue
      set tree([$inst getName]) 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {lappend nets [$output getNet]}
      }
    }
  }
}
set candidates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[info exists tree($name)] || [regexp {^(input|output|scan)} $name]} continue
  if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem vt]} continue
  set target [$db findMaster ${stem}[expr {$vt eq "SL" ? "L" : "R"}]]
  if {$target eq "NULL"} continue
  set slack [output_slack $inst]
  if {$slack < 1e9 && $slack >= 2.0 * $margin && [near_slack $inst] >= $margin} {
    lappend candidates [list $slack $inst [$inst getMaster] $target]
  }
}
puts "RECOVER [llength $candidates] cells with at least [expr {2.0 * $margin}] ps of setup slack at their outputs and $margin ps at their neighbours'"

# SWAP AND TAKE BACK
# Every candidate is swapped at once. A swapped cell that then sits on a path under the margin, or
# whose neighbours do, goes back, and this repeats until none does. After a cell has been swapped twice
# this session's timing is no longer trusted (it read -1222 ps where a fresh session read +5.2 ps on
# run eco1), so the list is applied and timed again by flow/vt_check.tcl in a session of its own.
set swapped {}
foreach entry $candidates {
  lassign $entry slack inst from to
  $inst swapMaster $to
  lappend swapped $entry
}
for {set pass 0} {$pass < 10} {incr pass} {
  array unset net_slack
  array unset out_slack
  set kept {}
  set reverted 0
  foreach entry $swapped {
    lassign $entry slack inst from to
    if {[output_slack $inst] < $margin || [near_slack $inst] < $margin} {
      $inst swapMaster $from
      incr reverted
    } else {
      lappend kept $entry
    }
  }
  set swapped $kept
  puts "RECOVER pass $pass: $reverted taken back, [llength $swapped] kept"
  if {$reverted == 0} break
}
set channel [open $::env(RECOVER_LIST) w]
foreach entry $swapped {
  lassign $entry slack inst from to
  puts $channel [list [$inst getName] [$to getName]]
}
close $channel

puts "RECOVER [llength $swapped] swaps written to $::env(RECOVER_LIST)"
