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

# A swap changes the cell's input pin capacitance, and so the delay of each cell that drives it. The
# worst setup slack at those drivers' outputs is read here: in run lp-3 the swaps of cells with 30 ps
# and more at their own outputs took setup WNS from +0.6 to +0.2 ps through such side loads.
proc driver_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]] -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set drivers [concat [get_pins -quiet -of_objects $net -filter "direction == output"] \
      [get_ports -quiet -of_objects $net -filter "direction == input"]]
    foreach driver $drivers {
      set slack [get_property $driver slack_max]
      if {$slack ne "" && $slack ne "INF" && $slack < $worst} {set worst $slack}
    }
  }
  return $worst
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
  if {$slack < 1e9 && $slack >= 2.0 * $margin && [driver_slack $inst] >= $margin} {
    lappend candidates [list $slack $inst [$inst getMaster] $target]
  }
}
puts "RECOVER [llength $candidates] cells with at least [expr {2.0 * $margin}] ps of setup slack at their outputs and $margin ps at their drivers'"

# SWAP AND TAKE BACK
# Every candidate is swapped at once. A swapped cell that then sits on a path under the margin, or
# whose drivers do, goes back, and this repeats until none does. After a cell has been swapped twice
# this session's timing is no longer trusted (it read -1222 ps where a fresh session read +5.2 ps on run eco1), so the
# list is applied and timed again by flow/vt_check.tcl in a session of its own.
set swapped {}
foreach entry $candidates {
  lassign $entry slack inst from to
  $inst swapMaster $to
  lappend swapped $entry
}
for {set pass 0} {$pass < 10} {incr pass} {
  set kept {}
  set reverted 0
  foreach entry $swapped {
    lassign $entry slack inst from to
    if {[output_slack $inst] < $margin || [driver_slack $inst] < $margin} {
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
