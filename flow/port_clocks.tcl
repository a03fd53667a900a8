# PORT REGISTER CLOCKS
# The measures of the port registers' clock arrival, and the threshold speed-up of a late branch.
# Sign-off holds every port register's clock within 50 ps of the register mean at SS.

# Registers behind the data ports with no logic but buffers between, on inputs from the port to a
# D pin and on outputs from the register to the port
proc port_registers {} {
  set registers {}
  set skip [get_ports {clk reg_clk rst_n reg_rst_n scan_en}]
  foreach port [all_inputs] {
    if {$port in $skip} continue
    set nets [list [$::block findNet [get_full_name $port]]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential]} {
          if {[[$iterm getMTerm] getName] eq "D"} {dict set registers [$inst getName] 1}
        } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
          lappend nets [[$inst findITerm Y] getNet]
        }
      }
    }
  }
  foreach port [all_outputs] {
    set net [$::block findNet [get_full_name $port]]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[$master isSequential]} {
        dict set registers [$inst getName] 1
        break
      }
      if {![regexp {^(BUF|HB)} [$master getName]]} break
      set net [[$inst findITerm A] getNet]
    }
  }
  return [dict keys $registers]
}

proc clock_gate_of {clock_pin} {
  set pin $clock_pin
  while 1 {
    set net [$pin getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {return ""}
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {return $inst}
    if {![string match BUF* $master]} {return ""}
    set pin [$inst findITerm A]
  }
}

proc port_clock_offsets {registers mean} {
  sta::worst_slack_cmd max
  set offsets {}
  foreach name $registers {
    set pin [sta::find_pin "$name/CLK"]
    if {$pin eq "NULL"} continue
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times clk slow]} continue
    lappend offsets [list [expr {[sta::time_sta_ui [dict get $times clk slow]] - $mean}] $name]
  }
  return [lsort -real -index 0 $offsets]
}

# The port registers, the clk register mean at SS and each register's offset from it, printed
proc measure_port_clocks {prefix} {
  set registers [port_registers]
  lassign [::clock_arrival::measure clk] clock_name clock_pins clock_means
  set mean [sta::time_sta_ui [dict get $clock_means slow]]
  set offsets [port_clock_offsets $registers $mean]
  puts [format "%s %d port registers, clk mean %.1f ps at SS, from %+.1f to %+.1f ps" $prefix [llength $offsets] \
    $mean [lindex $offsets 0 0] [lindex $offsets end 0]]
  return [list $registers $mean $offsets]
}

# Clock gates above the port registers that are more than $limit ps late
proc late_gates {offsets limit} {
  set late [dict create]
  foreach entry $offsets {
    lassign $entry offset name
    if {$offset <= $limit} continue
    set gate [clock_gate_of [$::block findITerm "$name/CLK"]]
    if {$gate ne ""} {dict set late [$gate getName] $gate}
  }
  return $late
}

# The buffers that the cells of one level of a clock branch drive
proc clock_level {cells} {
  set next {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set load_inst [$load getInst]
        if {[string match BUF* [[$load_inst getMaster] getName]]} {lappend next $load_inst}
      }
    }
  }
  return $next
}

# A gate whose port registers are more than $limit ps late has its branch made faster by
# threshold: the gate and then the clock buffers below it, one level at a time, go to SLVT with the
# same footprint and pins, until no port register behind it is more than $limit ps late or
# $max_level levels below the gate are SLVT. Returns the offsets after the swaps.
proc speed_late_branches {registers mean offsets limit max_level prefix} {
  set levels [dict create]
  set late [late_gates $offsets $limit]
  while {[dict size $late]} {
    set swapped 0
    dict for {name gate} $late {
      if {![dict exists $levels $name]} {
        set level 0
        set cells [list $gate]
      } else {
        lassign [dict get $levels $name] level cells
        if {$level >= $max_level} continue
        incr level
        set cells [clock_level $cells]
      }
      dict set levels $name [list $level $cells]
      set count 0
      foreach inst $cells {
        set master [[$inst getMaster] getName]
        regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL} faster
        if {$faster eq $master} continue
        replace_cell [sta::find_instance [$inst getName]] $faster
        incr count
      }
      puts "$prefix clock branch of $name: level $level, $count of [llength $cells] cells to SLVT"
      incr swapped $count
    }
    if {$swapped == 0} break
    set offsets [port_clock_offsets $registers $mean]
    puts [format "%s port registers after the branch swaps, from %+.1f to %+.1f ps" $prefix \
      [lindex $offsets 0 0] [lindex $offsets end 0]]
    set late [late_gates $offsets $limit]
  }
  return $offsets
}
