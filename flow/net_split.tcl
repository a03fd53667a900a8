# NET SPLITS
# A net's input loads split by position into groups, each behind a BUFx6f at the group's centre,
# for the ECO and slew stages. The buffers are named PREFIX_group_N and are placed but not legal.

set group_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]
set group_buffers 0

# Loads as {iterm x y}, halved across their longer side until each group holds $size or fewer.
proc load_groups {loads size} {
  if {[llength $loads] <= $size} {return [list $loads]}
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [load_groups [lrange $sorted 0 $half-1] $size] [load_groups [lrange $sorted $half end] $size]]
}

# The number of input loads of a net
proc input_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {incr count}
  }
  return $count
}

# Moves the input loads of net into groups of at most $size, each behind a new buffer, and returns
# the number of loads, the number of groups and the new buffers.
proc split_loads {net size prefix} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list $iterm $x $y]
  }
  set groups [load_groups $loads $size]
  set buffers {}
  foreach group $groups {
    set name "${prefix}_group_$::group_buffers"
    set buffer [odb::dbInst_create $::block $::group_master ${name}_buffer]
    set branch [odb::dbNet_create $::block $name]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load iterm x y
      $iterm disconnect
      $iterm connect $branch
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
    incr ::group_buffers
  }
  return [list [llength $loads] [llength $groups] $buffers]
}
