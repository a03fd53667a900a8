source [file dirname [info script]]/../flow/platform.tcl
read_db $::env(ODB)

set ::sdc_corner slow
set ::clock_tree_built 1
read_sdc $::env(SDC)

# A trial database has no SPEF, and its figures are placement estimates.
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "SPEF $::env(SPEF)"
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement parasitics, an estimate"
}
set block [ord::get_db_block]
set scene [sta::cmd_scene]

# CLOCK NETWORK
# Every cell reached from a clock port through buffers and clock gates, with the number of gates
# above it.
proc driven_cells {inst} {
  set cells {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach sink [$net getITerms] {
      if {[$sink isInputSignal]} {lappend cells [$sink getInst]}
    }
  }
  return $cells
}

array set depth {}
array set domain {}
foreach clock {clk reg_clk} {
  set front {}
  foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
    if {[$iterm isInputSignal]} {lappend front [list [$iterm getInst] 0]}
  }
  while {[llength $front]} {
    set front [lassign $front entry]
    lassign $entry inst level
    set name [$inst getName]
    if {[info exists domain($name)]} continue
    set master [[$inst getMaster] getName]
    set domain($name) $clock
    set depth($name) $level
    if {[string match ICG* $master]} {
      set depth($name) [expr {$level + 1}]
      foreach next [driven_cells $inst] {lappend front [list $next [expr {$level + 1}]]}
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      foreach next [driven_cells $inst] {lappend front [list $next $level]}
    }
  }
}

# Buffers between a first-level gate and the second-level gates that it drives
array set between {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match ICG* [[$inst getMaster] getName]] || ![info exists depth($name)] || $depth($name) < 2} continue
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {set driver [$iterm getInst]}
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    set between([$driver getName]) 1
    set net [[$driver findITerm A] getNet]
  }
}

# UNITS
# Names of registers keep the hierarchy and the logic's names do not, so each logic cell takes the
# unit of the nearest register or bank that it feeds.
proc unit_of {name} {
  set parts [split [string map {\\ {}} $name] .]
  if {[regexp {^\w+\[(\d+)\]$} [lindex $parts 0] -> index] && [llength $parts] > 2 \
      && [string match u_* [lindex $parts 1]]} {
    return [lindex $parts 1]$index
  }
  if {[string match u_* [lindex $parts 0]] && [llength $parts] > 1} {
    return [lindex $parts 0]
  }
  return top
}

array set unit {}
set front {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master findMTerm SI] ne "NULL"} {
    set unit([$inst getName]) [unit_of [$inst getName]]
    lappend front $inst
  }
}
while {[llength $front]} {
  set next {}
  foreach inst $front {
    set label $unit([$inst getName])
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach source [$net getITerms] {
        if {![$source isOutputSignal]} continue
        set driver [$source getInst]
        set name [$driver getName]
        if {[info exists unit($name)] || [info exists domain($name)]} continue
        set unit($name) $label
        lappend next $driver
      }
    }
  }
  set front $next
}

# PARTS
# A net's switching power counts to the cell that drives it, so the leaf wires and the registers'
# clock pin capacitance sit with the leaf buffers and gates.
array set part {}
set registers {}
set register_pins {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set cell [$master getName]
  if {[$master isBlock]} {
    set part($name) "banks (estimate)"
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} continue
  if {[info exists domain($name)] && $domain($name) eq "reg_clk"} {
    set part($name) "reg_clk domain, tree and registers"
    continue
  }
  if {[string match ICG* $cell]} {
    if {[[[lindex [driven_cells $inst] 0] getMaster] isBlock]} {
      set part($name) "gates, bank"
    } elseif {$depth($name) == 1} {
      set part($name) "gates, first level"
    } else {
      set part($name) "gates, second level"
    }
    continue
  }
  if {[$master findMTerm SI] ne "NULL"} {
    set part($name) "registers"
    lappend registers [sta::find_instance $name]
    foreach mterm {D SI SE QN} {
      if {[$master findMTerm $mterm] ne "NULL"} {lappend register_pins [get_pins $name/$mterm]}
    }
    continue
  }
  if {[info exists depth($name)]} {
    set kind [expr {[string match delaybuf* $name] ? "delay buffers" : "buffers"}]
    if {$depth($name) > 0 && [info exists between($name)]} {
      set part($name) "tree between the gate levels, $kind"
    } elseif {$depth($name) > 0} {
      set part($name) "tree below the gates, $kind"
    } elseif {$name eq "clock_root_buffer" || [string match *_clock_buffer $name]} {
      set part($name) "tree above the gates, root and bank taps"
    } else {
      set part($name) "tree above the gates, $kind"
    }
    continue
  }
  if {[string match hold* $name]} {
    set part($name) "hold buffers"
    continue
  }
  if {[info exists unit($name)]} {
    set part($name) "logic, $unit($name)"
  } else {
    set part($name) "logic, ports and unloaded"
  }
}
set counts {}
foreach name [array names part] {dict incr counts $part($name)}
puts "BREAKDOWN [array size part] cells, [llength $registers] clk registers"

proc flavour {cell} {
  foreach {suffix vt} {_SL SLVT _L LVT _R RVT} {
    if {[string match *$suffix $cell]} {return $vt}
  }
  return other
}

proc add {list values} {
  set result {}
  foreach a $list b $values {lappend result [expr {$a + $b}]}
  return $result
}

# RUNS
# A second pass holds the registers' data pins still, so that their internal power is the clock
# pin's own. Their data part is the rest, with the switching of their outputs and their leakage.
set out [open $::env(OUT) w]
puts $out "Power at SS by part, in mW, [file tail $::env(ODB)] with $parasitics"
puts $out "A net's switching power counts to its driver. Shares are of the run's standard-cell total."
foreach {run vcd} $::env(RUNS) {
  read_vcd -scope $::env(SCOPE) $vcd

  # A trial database's tree is not the one that was simulated, and a tree buffer there may carry
  # the name of a different buffer in the dump. Its tree buffers therefore take the activity of the
  # clock port or of the gate above them, whatever the dump says.
  set propagated 0
  if {$::env(SPEF) eq ""} {
    set period [get_property [get_clocks clk] period]
    set sources [list [list [[$block findBTerm clk] getNet] [get_ports clk]]]
    foreach inst [$block getInsts] {
      if {[string match ICG* [[$inst getMaster] getName]] && $domain([$inst getName]) eq "clk"} {
        lappend sources [list [[$inst findITerm GCLK] getNet] [get_pins [$inst getName]/GCLK]]
      }
    }
    foreach entry $sources {
      lassign $entry net source
      lassign [get_property $source activity] density duty
      set activity [expr {$density * $period * 1e-12}]
      set nets [list $net]
      while {[llength $nets]} {
        set nets [lassign $nets current]
        if {$current eq "NULL"} continue
        foreach iterm [$current getITerms] {
          if {![$iterm isInputSignal]} continue
          set cell [$iterm getInst]
          if {![string match BUF* [[$cell getMaster] getName]]} continue
          foreach pin [list [get_pins [$cell getName]/A] [get_pins [$cell getName]/Y]] {
            set_power_activity -pins $pin -activity $activity -duty $duty -clock [get_clocks clk]
            incr propagated
          }
          lappend nets [[$cell findITerm Y] getNet]
        }
      }
    }
  }
  puts "BREAKDOWN run $run: $propagated tree pins take the activity of the port or gate above them"
  sta::redirect_string_begin
  report_activity_annotation
  report_power -digits 6
  set report [sta::redirect_string_end]
  if {![regexp {\nClock\s+\S+\s+\S+\s+\S+\s+(\S+)} $report -> clock_group]
      || ![regexp {\nTotal\s+\S+\s+\S+\s+\S+\s+(\S+)} $report -> design_total]
      || ![regexp {\nMacro\s+\S+\s+\S+\s+\S+\s+(\S+)} $report -> macro_group]} {
    error "no power groups in the report of $run"
  }

  set sums {}
  set leak {}
  foreach name [array names part] {
    set values [lrange [sta::instance_power [sta::find_instance $name] $scene] 0 3]
    set key $part($name)
    if {![dict exists $sums $key]} {dict set sums $key {0 0 0 0}}
    dict set sums $key [add [dict get $sums $key] $values]
    if {$key ne "banks (estimate)"} {
      set vt [flavour [[[$block findInst $name] getMaster] getName]]
      set before [expr {[dict exists $leak $vt] ? [dict get $leak $vt] : 0.0}]
      dict set leak $vt [expr {$before + [lindex $values 2]}]
    }
  }
  set_power_activity -pins $register_pins -density 0 -duty 0.5
  set clock_pins 0.0
  foreach inst $registers {
    set clock_pins [expr {$clock_pins + [lindex [sta::instance_power $inst $scene] 0]}]
  }
  unset_power_activity -pins $register_pins
  lassign [dict get $sums registers] internal switching leakage total
  dict unset sums registers
  dict set sums "registers, clock pins" [list $clock_pins 0 0 $clock_pins]
  dict set sums "registers, data" [list [expr {$internal - $clock_pins}] $switching $leakage \
    [expr {$total - $clock_pins}]]

  # BREAKDOWN_DAMAGE drops one part, and the sum must then fail.
  if {[info exists ::env(BREAKDOWN_DAMAGE)]} {
    dict unset sums "hold buffers"
  }
  set cells 0.0
  set network 0.0
  dict for {key values} $sums {
    if {$key eq "banks (estimate)"} continue
    set cells [expr {$cells + [lindex $values 3]}]
    if {[regexp {^(tree|gates)} $key]} {set network [expr {$network + [lindex $values 3]}]}
  }
  set reported [expr {$design_total - $macro_group}]
  if {abs($cells - $reported) > 1e-4 * $reported} {
    error [format "%s: the parts sum to %.6f mW, report_power gives %.6f mW" $run [expr {$cells * 1e3}] [expr {$reported * 1e3}]]
  }

  puts $out ""
  puts $out [format "Run %s (%s)" $run [file tail $vcd]]
  puts $out [format "%-44s %6s %9s %9s %9s %9s %7s" Part Cells Internal Switching Leakage Total Share]
  foreach key [lsort [dict keys $sums]] {
    lassign [dict get $sums $key] internal switching leakage total
    set count [expr {[dict exists $counts $key] ? [dict get $counts $key] : ""}]
    if {$key eq "registers, clock pins" || $key eq "registers, data"} {set count [llength $registers]}
    set share [expr {$key eq "banks (estimate)" ? "-" : [format "%.1f%%" [expr {100.0 * $total / $cells}]]}]
    puts $out [format "%-44s %6s %9.4f %9.4f %9.4f %9.4f %7s" $key $count [expr {$internal * 1e3}] \
      [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}] $share]
  }
  puts $out [format "%-44s %6s %9s %9s %9s %9.4f %6.1f%%" "clk network (tree and gates)" "" "" "" "" \
    [expr {$network * 1e3}] [expr {100.0 * $network / $cells}]]
  puts $out [format "%-44s %6s %9s %9s %9s %9.4f %6.1f%%" "standard cells" "" "" "" "" [expr {$cells * 1e3}] 100.0]
  puts $out [format "report_power: Clock group %.4f mW, cells %.4f mW" [expr {$clock_group * 1e3}] [expr {$reported * 1e3}]]
  set total_leakage 0.0
  dict for {vt value} $leak {set total_leakage [expr {$total_leakage + $value}]}
  foreach vt [lsort [dict keys $leak]] {
    puts $out [format "leakage %-36s %6s %9s %9s %9.4f %9s %6.1f%%" $vt "" "" "" [expr {[dict get $leak $vt] * 1e3}] "" \
      [expr {100.0 * [dict get $leak $vt] / $total_leakage}]]
  }
  puts "BREAKDOWN run $run done"
}
close $out
puts "BREAKDOWN written to $::env(OUT)"
