set clocks {clk reg_clk}
set failures {}
set sections {}

# CORNER AND INPUTS
# The SDC sets a variable of its own named corner, so this one is called library_corner.
set library_corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
switch $library_corner {
  SS { set ::sdc_corner slow }
  FF { set ::sdc_corner fast }
  default {
    puts "CLOCK TREE FAIL: CORNER must be SS or FF, not $library_corner"
    exit 1
  }
}
foreach name {ODB PLATFORM_DIR PLACE_VT SDC THREADS} {
  if {![info exists ::env($name)]} {
    puts "CLOCK TREE FAIL: $name is not set"
    exit 1
  }
}
foreach file [list $::env(ODB) $::env(SDC)] {
  if {![file readable $file]} {
    puts "CLOCK TREE FAIL: cannot read $file"
    exit 1
  }
}

# DATABASE AND LIBERTY
# One corner a session, because with both corners loaded the arrivals of the two mix in one figure.
read_db $::env(ODB)
set block [ord::get_db_block]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt $::env(PLACE_VT) {
  foreach lib [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*] {
    read_liberty [string map [list _SS_ _${library_corner}_] $lib]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
set_thread_count $::env(THREADS)

# PARASITICS
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "SPEF $::env(SPEF)"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate, clock wires on M5"
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(SDC)
puts "CLOCK TREE $::env(ODB) at $library_corner, $parasitics"

# PROPAGATION
foreach clock $clocks {
  set found [sta::find_clock $clock]
  if {$found eq "NULL"} {
    lappend failures "$clock is not defined"
  } elseif {![$found is_propagated]} {
    lappend failures "$clock is not propagated"
  } else {
    puts "$clock propagated, period [format %.1f [get_property $found period]] ps"
  }
}
lappend sections propagation

# ACTIVE EDGES
# A cell's active edge is the from-edge of its clock-to-output arc, so a falling-edge flop is
# measured on its own edge. Clock gates have no such arc and are no sinks here.
proc active_edge {lib_cell} {
  global edge_cache
  set name [get_name $lib_cell]
  if {![info exists edge_cache($name)]} {
    set edge_cache($name) ""
    foreach arc_set [$lib_cell timing_arc_sets] {
      if {[$arc_set role] eq "Reg Clk to Q"} {
        set edge_cache($name) [[lindex [$arc_set timing_arcs] 0] from_edge_name]
        break
      }
    }
  }
  return $edge_cache($name)
}

# REGISTER ARRIVALS
# Late and early arrivals carry the SDC's derates. The midpoint is what the port budgets count from.
set clocked {}
foreach clock $clocks {
  set flops($clock) {}
  set srams($clock) {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set name [get_full_name $pin]
    dict set clocked $name 1
    set cell [get_cells -of_objects $pin]
    set lib_cell [get_lib_cells -of_objects $cell]
    set edge [active_edge $lib_cell]
    if {$edge eq ""} {
      lappend failures "$name has no clock-to-output arc"
      continue
    }
    set late [get_property $pin arrival_max_$edge]
    set early [get_property $pin arrival_min_$edge]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
      lappend failures "$name has no $clock arrival"
      continue
    }
    set slew [get_property $pin slew_max]
    set entry [list $name $late $early [expr {($late + $early) / 2.0}] $slew]
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} {
      lappend srams($clock) $entry
    } else {
      lappend flops($clock) $entry
      set register($clock,[$inst getName]) [lindex $entry 3]
    }
  }
}
foreach pin [all_registers -clock_pins] {
  if {![dict exists $clocked [get_full_name $pin]]} {
    lappend failures "[get_full_name $pin] is reached by neither clock"
  }
}

proc statistics {entries index} {
  set values [lmap entry $entries {lindex $entry $index}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list $low $mean $high]
}

# INSERTION DELAY
puts "\nInsertion delay at $library_corner (ps)"
puts [format "%-8s %-10s %6s %-6s %8s %8s %8s %8s" Clock Sinks Count View Min Mean Max Spread]
foreach clock $clocks {
  foreach kind {flops srams} label {registers SRAMs} {
    set entries [set ${kind}($clock)]
    if {![llength $entries]} continue
    foreach view {late early} index {1 2} {
      lassign [statistics $entries $index] low mean high
      puts [format "%-8s %-10s %6d %-6s %8.1f %8.1f %8.1f %8.1f" $clock $label [llength $entries] $view $low $mean $high [expr {$high - $low}]]
      set insertion($clock,$kind,$view) [list $low $mean $high]
    }
  }
  if {![llength $flops($clock)]} {
    lappend failures "$clock reaches no register"
  }
}
set sram_count [llength [concat {*}[lmap clock $clocks {set srams($clock)}]]]
if {$sram_count != 6} {
  lappend failures "$sram_count SRAM clock pins found, 6 expected"
}
lappend sections insertion

# SKEW
# The spread is the late arrival's range over the registers of one clock. report_clock_skew gives the
# worst pair that a timed path joins, with uncertainty and CRPR.
puts "\nSkew at $library_corner (ps)"
foreach clock $clocks {
  if {[info exists insertion($clock,flops,late)]} {
    lassign $insertion($clock,flops,late) low mean high
    puts [format "%-8s register arrival spread %.1f (late %.1f to %.1f)" $clock [expr {$high - $low}] $low $high]
  }
}
foreach check {setup hold} {
  sta::redirect_string_begin
  report_clock_skew -$check -digits 1
  set text [sta::redirect_string_end]
  puts $text
  foreach clock $clocks {
    if {![regexp "Clock $clock\n" $text]} {
      lappend failures "report_clock_skew -$check has no entry for $clock"
    }
  }
}
lappend sections skew

# CLOCK PIN SLEW
puts "\nWorst clock pin slew at $library_corner (ps)"
foreach clock $clocks {
  foreach kind {flops srams} label {registers SRAMs} {
    set entries [set ${kind}($clock)]
    if {![llength $entries]} continue
    set worst [lindex [lsort -real -decreasing -index 4 $entries] 0]
    puts [format "%-8s %-10s %6.1f  %s" $clock $label [lindex $worst 4] [lindex $worst 0]]
  }
}
lappend sections slew

# TREE CELLS
# The tree is walked from each clock port through buffers, inverters and clock gates. Every other
# cell ends a branch. A cell other than a register or an SRAM at a branch end is listed. Loads are
# the buffers and inverters that drive nothing, which the tree builder adds to balance its leaves.
# Delay buffers are the tree builder's delaybuf cells, and a chain is a run of them in series. With
# MAX_DELAY_CHAIN set, a longer chain fails.
puts "\nClock tree cells"
puts [format "%-8s %-9s %6s %6s %6s %6s  %s" Clock Kind Cells RVT LVT SLVT Masters]
foreach clock $clocks {
  set port [$block findBTerm $clock]
  if {$port eq "NULL"} {
    lappend failures "no port $clock"
    continue
  }
  set nets [list [list [$port getNet] 0 0]]
  set longest {0 {}}
  set delay_buffers 0
  set seen {}
  set counts {}
  set masters {}
  set depths {}
  set others {}
  while {[llength $nets]} {
    set nets [lassign $nets head]
    lassign $head net depth run
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        set kind loads
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [llength [[$out getNet] getITerms]] > 1} {
            set kind buffers
          }
        }
      } elseif {[string match ICG* $master]} {
        set kind gates
      } else {
        if {[[$inst getMaster] isBlock] || [string match SDF* $master] || [string match DFF* $master]} {
          dict incr depths $depth
        } else {
          lappend others "[$inst getName] ($master)"
        }
        continue
      }
      if {[dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      if {![regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} {
        set vt other
      }
      dict incr counts $kind,$vt
      dict incr counts $kind
      dict incr masters $kind,$master
      set chain 0
      if {[string match delaybuf* [$inst getName]]} {
        set chain [expr {$run + 1}]
        incr delay_buffers
        if {$chain > [lindex $longest 0]} {set longest [list $chain [$inst getName]]}
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [list [$out getNet] [expr {$depth + 1}] $chain]
        }
      }
    }
  }
  foreach kind {buffers loads gates} {
    set names [lsort [lmap {key count} $masters {expr {[string match $kind,* $key] ? "[lindex [split $key ,] 1] $count" : [continue]}}]]
    puts [format "%-8s %-9s %6d %6d %6d %6d  %s" $clock $kind \
      [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}] \
      {*}[lmap vt {R L SL} {expr {[dict exists $counts $kind,$vt] ? [dict get $counts $kind,$vt] : 0}}] \
      [join $names ", "]]
  }
  set levels [lsort -integer [dict keys $depths]]
  puts "$clock cells from port to a register or SRAM: [lindex $levels 0] to [lindex $levels end] \
    ([join [lmap level $levels {expr {"$level: [dict get $depths $level]"}}] ", "])"
  puts "$clock delay buffers: $delay_buffers, longest chain [lindex $longest 0][expr {[lindex $longest 0] ? " (ending at [lindex $longest 1])" : ""}]"
  if {[info exists ::env(MAX_DELAY_CHAIN)] && [lindex $longest 0] > $::env(MAX_DELAY_CHAIN)} {
    lappend failures "$clock has a chain of [lindex $longest 0] delay buffers, more than $::env(MAX_DELAY_CHAIN)"
  }
  if {[llength $others]} {
    puts "$clock reaches [llength $others] other cells: [join [lrange $others 0 9] ", "]"
  }
  if {![dict exists $counts buffers]} {
    lappend failures "$clock has no tree buffer, so no tree is built"
  }
}
lappend sections tree

# PORT REGISTERS
# A port register is a flop whose D is reached from an input port, or whose output reaches an output
# port, through logic alone. Clock, scan and reset ports are left out, because scan is timed in its
# own mode and the reset paths are bounded without clock latency.
proc is_flop {master} {
  return [expr {![$master isBlock] && [active_edge [get_lib_cells */[$master getName]]] ne ""}]
}
set excluded {clk reg_clk scan_en scan_in* scan_out* rst_n reg_rst_n}
set port_flops {}
set front {}
foreach port [$block getBTerms] {
  set name [$port getName]
  set skip 0
  foreach pattern $excluded {
    if {[string match $pattern $name]} { set skip 1 }
  }
  if {$skip || [$port getNet] eq "NULL"} continue
  lappend front [list [$port getIoType] [$port getNet]]
}
set visited {}
while {[llength $front]} {
  set front [lassign $front head]
  lassign $head direction net
  if {[dict exists $visited $direction,[$net getName]]} continue
  dict set visited $direction,[$net getName] 1
  foreach term [$net getITerms] {
    set inst [$term getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    if {$direction eq "INPUT" && [$term isInputSignal]} {
      if {[is_flop $master]} {
        if {[[$term getMTerm] getName] eq "D"} { dict set port_flops [$inst getName] input }
      } else {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend front [list INPUT [$out getNet]] }
        }
      }
    } elseif {$direction eq "OUTPUT" && [$term isOutputSignal]} {
      if {[is_flop $master]} {
        dict set port_flops [$inst getName] [expr {[dict exists $port_flops [$inst getName]] ? "both" : "output"}]
      } else {
        foreach in [$inst getITerms] {
          if {[$in isInputSignal] && [$in getNet] ne "NULL"} { lappend front [list OUTPUT [$in getNet]] }
        }
      }
    }
  }
}

puts "\nPort registers against the mean register arrival at $library_corner (midpoint of early and late, ps)"
puts [format "%-8s %6s %8s %8s %8s" Clock Count Mean Lowest Highest]
set measured 0
foreach clock $clocks {
  if {![llength $flops($clock)]} continue
  lassign [statistics $flops($clock) 3] low mean high
  set offsets {}
  dict for {inst side} $port_flops {
    if {[info exists register($clock,$inst)]} {
      lappend offsets [list [string map {\\ ""} $inst] [expr {$register($clock,$inst) - $mean}] $side]
    }
  }
  if {![llength $offsets]} {
    puts [format "%-8s %6d" $clock 0]
    continue
  }
  incr measured [llength $offsets]
  set sorted [lsort -real -index 1 $offsets]
  puts [format "%-8s %6d %8.1f %+8.1f %+8.1f" $clock [llength $offsets] $mean [lindex $sorted 0 1] [lindex $sorted end 1]]
  foreach entry [lrange [lsort -real -decreasing -index 3 [lmap entry $offsets {lappend entry [expr {abs([lindex $entry 1])}]}]] 0 4] {
    lassign $entry name offset side
    puts [format "         %+8.1f  %s (%s)" $offset $name $side]
  }
}
if {!$measured} {
  lappend failures "no port register found"
}
lappend sections ports

# VERDICT
foreach section {propagation insertion skew slew tree ports} {
  if {$section ni $sections} {
    lappend failures "section $section is missing"
  }
}
if {[llength $failures]} {
  puts ""
  foreach failure [lsort -unique $failures] {
    puts "FAIL $failure"
  }
  puts "CLOCK TREE FAIL at $library_corner ([llength [lsort -unique $failures]] problems)"
  exit 1
}
puts "\nCLOCK TREE PASS at $library_corner"
