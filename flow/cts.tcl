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

# SRAM CLOCK PINS
# The tree builder would put the banks on a macro tree of their own, which clocks them well ahead of
# the flops. Their clock pins are freed here and tapped from the register tree once it is built.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend banks [list $inst $pin [$pin getNet]]
    $pin disconnect
  }
}

# CLOCK TREE
# M5 has about 19 ohm/um against the platform's 51 for clock wires, so the tree is sized for M5.
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -apply_ndr none
detailed_placement

# CONSTRAINTS ON THE TREE
# Port budgets count from the tree's mean arrival, so the SDC is read again with the tree built.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# SRAM CLOCK TAPS
# Each bank is clocked ahead of the register mean by SRAM_CLOCK_LEAD. Its read path gains that time
# and its inputs then meet the 50 ps hold of the SRAM view without buffers. The bank gets a buffer
# of its own, driven from the ungated tree buffer whose arrival suits best, with 0.2 ps for each um
# of distance added to the cost.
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
set buffer_delay 40.0
set clock_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
puts [format "CTS clk register mean %.1f ps at SS, bank target %.1f ps" $mean $target]
foreach bank $banks {
  lassign $bank inst pin former
  set name [$inst getName]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  foreach tap $taps {
    lassign [$tap getLocation] tx ty
    set distance [expr {(abs($tx - $x) + abs($ty - $y)) / double($dbu)}]
    set arrival [arrival_at [get_pins [$tap getName]/Y] slow]
    set cost [expr {abs($arrival + $buffer_delay - $target) + 0.2 * $distance}]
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

# PORT REGISTERS
# Port budgets count from the register mean, so a register on a port path must be clocked near it.
# The tree builder leaves the few ungated ones up to 60 ps late behind its delay buffers. Each such
# register moves to the ungated tree net, directly or through a buffer of its own, whose arrival
# puts it nearest the mean, at 0.2 ps per um, and only where that gains 10 ps or more.
set port_registers {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {clk reg_clk rst_n reg_rst_n scan_en} || [string match scan_* $name]} continue
  if {[get_property $port direction] eq "input"} {
    set ends [find_timing_paths -from $port -path_delay max -group_path_count 200 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set side endpoint
  } else {
    set ends [find_timing_paths -to $port -path_delay max -group_path_count 200 -endpoint_path_count 1]
    set side startpoint
  }
  foreach end $ends {
    set pin [get_property $end $side]
    if {[get_property $pin is_port]} continue
    set cell [get_cells -of_objects $pin]
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
    dict set port_registers [$inst getName] [list $inst [$cell find_pin CLK]]
  }
}
set moved 0
set port_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set port_buffer_delay 30.0
dict for {name entry} $port_registers {
  lassign $entry inst sta_clock_pin
  set clock_pin [$inst findITerm CLK]
  set leaf [$clock_pin getNet]
  set driver ""
  foreach tap $taps {
    if {[[$tap findITerm Y] getNet] eq $leaf} {set driver $tap}
  }
  if {$driver eq ""} continue
  set arrival [arrival_at $sta_clock_pin slow]
  set offset [expr {$arrival - $mean}]
  if {abs($offset) <= 25.0} continue
  set wire [expr {$arrival - [arrival_at [get_pins [$driver getName]/Y] slow]}]
  lassign [$inst getLocation] x y
  set candidates {}
  foreach tap $taps {
    lassign [$tap getLocation] tx ty
    set distance [expr {(abs($tx - $x) + abs($ty - $y)) / double($dbu)}]
    set direct [expr {[arrival_at [get_pins [$tap getName]/Y] slow] + $wire - $mean}]
    lappend candidates [list [expr {abs($direct) + 0.2 * $distance}] $tap 0 $distance]
    lappend candidates [list [expr {abs($direct + $port_buffer_delay) + 0.2 * $distance}] $tap 1 $distance]
  }

  # The estimate misses by up to 30 ps, so the four best candidates are tried and measured.
  set best [list [expr {abs($offset)}] $leaf "" ""]
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 3] {
    lassign $candidate estimate tap buffered distance
    $clock_pin disconnect
    set buffer ""
    set net [[$tap findITerm Y] getNet]
    if {$buffered} {
      set buffer [odb::dbInst_create $block $port_master port_register_clock_buffer_$moved]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block port_register_clock_$moved]
      $net setSigType CLOCK
      [$buffer findITerm Y] connect $net
    }
    $clock_pin connect $net
    set after [expr {[arrival_at $sta_clock_pin slow] - $mean}]
    set cost [expr {abs($after) + 0.2 * $distance}]
    if {$cost < [lindex $best 0] - 10.0} {
      lassign $best old_cost old_net old_buffer
      if {$old_buffer ne ""} {
        [$old_buffer findITerm A] disconnect
        odb::dbInst_destroy $old_buffer
        odb::dbNet_destroy $old_net
      }
      set best [list $cost $net $buffer $after]
      incr moved
      continue
    }
    $clock_pin disconnect
    if {$buffer ne ""} {
      [$buffer findITerm A] disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
    }
    $clock_pin connect [lindex $best 1]
  }
  $clock_pin disconnect
  $clock_pin connect [lindex $best 1]
  puts [format "CTS port register %s %.1f ps from the mean before, %.1f ps after" $name $offset \
    [expr {[arrival_at $sta_clock_pin slow] - $mean}]]
}
puts "CTS [dict size $port_registers] port registers, $moved moved"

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
  set driver [get_pins [string map {. _} $name]_clock_buffer/Y]
  puts [format "CTS %s clock buffer output at %.1f ps at SS, %.1f ps at FF" $name \
    [arrival_at $driver slow] [arrival_at $driver fast]]
}

# FLOW CHECKS
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
set setup_report [string trim [sta::redirect_string_end]]
if {$setup_report ne ""} {
  puts $setup_report
  error "timing setup is incomplete after the tree"
}

# REPAIR
repair_both_corners
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $out/4_cts.odb
