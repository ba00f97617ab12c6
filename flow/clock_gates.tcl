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
# group holds at most size sinks within span (database units, half perimeter)
proc halve_groups {sinks size span} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] == 1 || ([llength $sinks] <= $size && $width + $height <= $span)} {
    return [list $sinks]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [halve_groups [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [halve_groups [lrange $sorted $half end] $size $span]]
}

# Packs the same list greedily: each group starts from the westmost sink
# left, then the southmost, and takes the nearest sinks left that keep it
# within span
proc nearest_groups {sinks size span} {
  set left [lsort -integer -index 2 $sinks]
  set left [lsort -integer -index 1 $left]
  set groups {}
  while {[llength $left]} {
    set left [lassign $left seed]
    lassign $seed iterm seed_x seed_y
    set near {}
    set index 0
    foreach sink $left {
      lassign $sink iterm x y
      set distance [expr {abs($x - $seed_x) + abs($y - $seed_y)}]
      if {$distance <= $span} {
        lappend near [list $distance $index]
      }
      incr index
    }
    set group [list $seed]
    set x0 $seed_x
    set x1 $seed_x
    set y0 $seed_y
    set y1 $seed_y
    set taken {}
    foreach candidate [lsort -integer -index 0 [lsort -integer -index 1 $near]] {
      if {[llength $group] >= $size} {
        break
      }
      set index [lindex $candidate 1]
      lassign [lindex $left $index] iterm x y
      set nx0 [expr {min($x0, $x)}]
      set nx1 [expr {max($x1, $x)}]
      set ny0 [expr {min($y0, $y)}]
      set ny1 [expr {max($y1, $y)}]
      if {$nx1 - $nx0 + $ny1 - $ny0 > $span} {
        continue
      }
      lassign [list $nx0 $nx1 $ny0 $ny1] x0 x1 y0 y1
      lappend group [lindex $left $index]
      lappend taken $index
    }
    foreach index [lsort -integer -decreasing $taken] {
      set left [lreplace $left $index $index]
    }
    lappend groups $group
  }
  return $groups
}

# The fewer groups of the two. Halving alone left groups of three or four on
# average, each with its own gate copy and buffer, and the greedy packing
# alone can strand single sinks that halving would have paired.
proc pack_groups {sinks size span} {
  set packed [nearest_groups $sinks $size $span]
  set halved [halve_groups $sinks $size $span]
  return [expr {[llength $halved] < [llength $packed] ? $halved : $packed}]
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
  set groups [pack_groups $sinks $gate_group_size [um $gate_group_span]]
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
puts "Clock gates: [llength $gates], copies added: $copies"

# The copies of a gate share its enable net, which now spans their
# registers. Driven by the enable logic's own small gate, such a net took
# 1.95 ns at 7.5 ns (a sg13g2_nor2_1 into five copies over 400 um, trial G4),
# and timing repair leaves clock gate enables alone. The copies' enable pins
# therefore move behind a buffer beside the driver.
set enable_master [[ord::get_db] findMaster $clock_enable_buffer]
set enable_buffers 0
foreach gate $gates {
  set enable [[$gate findITerm GATE] getNet]
  set pins {}
  set driver ""
  foreach iterm [$enable getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[[$iterm getInst] getMaster] getName] eq $clock_gate_cell && [[$iterm getMTerm] getName] eq "GATE"} {
      lappend pins $iterm
    }
  }
  if {[llength $pins] < 2 || $driver eq ""} {
    continue
  }
  set name "clock_enable_$enable_buffers"
  set buffer [odb::dbInst_create $block $enable_master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  [$buffer findITerm A] connect $enable
  [$buffer findITerm X] connect $net
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation {*}[[$driver getInst] getLocation]
  $buffer setPlacementStatus PLACED
  incr enable_buffers
}
puts "Clock gate enable buffers: $enable_buffers"

# The gate's own output is weak: 0.17 ns of slew at the typical corner into
# 39 fF, against the 0.15 ns that the clock pins may see. Each copy drives its
# registers through a leaf buffer beside it.
set leaf_master [[ord::get_db] findMaster $clock_leaf_buffer]
set buffered 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_cell} {
    continue
  }
  set output [$inst findITerm GCLK]
  set gated [$output getNet]
  set name "[$inst getName]_drive"
  set buffer [odb::dbInst_create $block $leaf_master $name]
  set net [odb::dbNet_create $block "${name}_in"]
  $net setSigType CLOCK
  $output disconnect
  $output connect $net
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $gated
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  incr buffered
}
puts "Clock gate leaf buffers: $buffered"

# ----------------------------------------------------------------------------
# Leaf cells of the ungated registers and SRAMs
# ----------------------------------------------------------------------------

# Every CORE_CLK register then sits below one leaf buffer, and gated ones
# behind their gate as well. An SRAM gets a buffer of its own at its pins,
# which keeps it level with its read registers. A_CLK and A_BIST_CLK share
# that leaf, so the macro's clock select always sees one clock.
set core_clock_net [[[pad_for core_clk] findITerm p2c] getNet]

proc add_leaf {block master name root group} {
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $root
  [$buffer findITerm X] connect $net
  foreach sink $group {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $net
  }
  place_at_centre $buffer $group
}

set ungated {}
set macros [dict create]
foreach iterm [$core_clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    dict lappend macros [[$iterm getInst] getName] [list $iterm {*}[sink_location $iterm]]
  } elseif {[$master isSequential] && [$master getName] ne $clock_gate_cell} {
    lappend ungated [list $iterm {*}[sink_location $iterm]]
  }
}

set leaves 0
foreach group [pack_groups $ungated $gate_group_size [um $gate_group_span]] {
  add_leaf $block $leaf_master "clock_leaf_$leaves" $core_clock_net $group
  incr leaves
}
dict for {name pins} $macros {
  add_leaf $block $leaf_master "clock_leaf_$leaves" $core_clock_net $pins
  incr leaves
}
puts "Clock leaf buffers: $leaves for [llength $ungated] registers and [dict size $macros] SRAMs"
