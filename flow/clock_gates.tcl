# ============================================================================
# clock_gates.tcl : clock gates split by location before the tree
# ============================================================================

# A gate whose registers spread over the die grows a deep subtree of its own,
# which the tree builder does not balance against the other gates. Each gate
# is therefore split into copies that clock at most gate_group_size registers
# each, and every copy stands at the centre of its own registers.

proc sink_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Splits a list of {iterm x y} in halves along its longer side until every
# group holds at most size sinks
proc split_groups {sinks size} {
  if {[llength $sinks] <= $size} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_groups [lrange $sorted $half end] $size]]
}

proc place_at_centre {inst group} {
  set xs [lmap sink $group {lindex $sink 1}]
  set ys [lmap sink $group {lindex $sink 2}]
  set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$xs]] / [llength $xs])}]
  set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$ys]] / [llength $ys])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $clock_gate_cell} {
    lappend gates $inst
  }
}

set copies 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list $iterm {*}[sink_location $iterm]]
    }
  }
  set groups [split_groups $sinks $gate_group_size]
  place_at_centre $gate [lindex $groups 0]

  set number 0
  foreach group [lrange $groups 1 end] {
    incr number
    set name "[$gate getName]_split_$number"
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gated getName]_split_$number"]
    [$copy findITerm GCLK] connect $net
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    place_at_centre $copy $group
    incr copies
  }
}
# The gate's own output is weak, so each gate drives its registers through
# a buffer beside it, which keeps the clock slew at the registers low.
set buffer_master [[ord::get_db] findMaster $gate_buffer]
set buffered 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_cell} {
    continue
  }
  set output [$inst findITerm GCLK]
  set gated [$output getNet]
  set name [$inst getName]
  set buffer [odb::dbInst_create $block $buffer_master "${name}_drive"]
  set net [odb::dbNet_create $block "${name}_gclk"]
  $net setSigType CLOCK
  $output disconnect
  $output connect $net
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $gated
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  incr buffered
}
puts "Clock gates: [llength $gates], copies added: $copies, gate buffers: $buffered"
