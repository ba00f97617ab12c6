# ============================================================================
# eco_image.tcl : spare cells and rerouted nets of a metal change
# ============================================================================

source flow/open.tcl

set change    [setting ECO_CHANGE eco/commit_deferred.tcl]
set nets_file $build_dir/reports/7_eco_nets.txt
foreach input [list $build_dir/8_final.odb $change $nets_file] {
  if {![file exists $input]} {
    error "ECO picture: no $input"
  }
}

read_views
read_db $build_dir/8_final.odb
source $change
foreach name {spare_used eco_connections} {
  if {![info exists $name] || [llength [set $name]] == 0} {
    error "ECO picture: $change sets no $name"
  }
}

set out_dir $build_dir/images
file mkdir $out_dir
set block [ord::get_db_block]

# Written aside and renamed when whole, so that a failed run leaves no
# input for the picture behind.
set out_file $out_dir/8_final_eco.txt
file delete $out_file
set handle [open $out_file.part w]

# Kind, box in database units, names
proc write_box {handle kind box args} {
  puts $handle [string trimright [format "%s %d %d %d %d %s" $kind \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax] [join $args " "]]]
}

proc write_rect {handle kind rect args} {
  lassign $rect x0 y0 x1 y1
  puts $handle [string trimright [format "%s %d %d %d %d %s" $kind \
    [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}] \
    [join $args " "]]]
}

puts $handle "dbu [$block getDefUnits]"
write_box $handle die  [$block getDieArea]
write_box $handle core [$block getCoreArea]

# ----------------------------------------------------------------------------
# Macros and pads
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    write_box $handle macro [$inst getBBox] [plain_name $inst]
  } elseif {[$master isPad] || [$master getType] eq "COVER"} {
    write_box $handle pad [$inst getBBox] [plain_name $inst]
  }
}

# ----------------------------------------------------------------------------
# Spare groups
# ----------------------------------------------------------------------------

set groups {}
foreach name $spare_used {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO picture: no instance $name in spare_used"
  }
  if {![regexp {^(spare_g[0-9]+)_} $name -> group]} {
    error "ECO picture: $name in spare_used is no spare group cell"
  }
  write_box $handle used [$inst getBBox] $name
  if {$group ni $groups} {
    lappend groups $group
  }
}

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(spare_g[0-9]+)_} $name -> group] && $group in $groups && $name ni $spare_used} {
    write_box $handle spare [$inst getBBox] $name
  }
}

# ----------------------------------------------------------------------------
# Touched nets
# ----------------------------------------------------------------------------

set channel [open $nets_file]
set net_names {}
foreach line [split [read $channel] "\n"] {
  if {[string trim $line] ne ""} {
    lappend net_names [lindex [split [string trim $line]] 0]
  }
}
close $channel
if {[llength $net_names] == 0} {
  error "ECO picture: $nets_file lists no nets"
}

# Patch opcode in wire encoding
set opcode_mask 0x1f
set rect_opcode 14

# The path iterator gives segments and vias at their drawn size but skips
# the patches of the detailed router, so these come from the raw wire: the
# decoder places each patch and its opcode data holds the four offsets.
proc write_patches {handle wire net_name} {
  global opcode_mask rect_opcode
  set offsets {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & $opcode_mask) == $rect_opcode} {
      lappend offsets [lmap step {0 1 2 3} {$wire getData [expr {$index + $step}]}]
    }
  }

  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set point {0 0}
  set count 0
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
    } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
      lassign $point x y
      lassign [lindex $offsets $count] x0 y0 x1 y1
      write_rect $handle patch [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]] \
        [[$decoder getLayer] getName] $net_name
      incr count
    }
  }
  if {$count != [llength $offsets]} {
    error "ECO picture: $net_name has [llength $offsets] patches in its data, $count decoded"
  }
  return $count
}

# Cut layer of a via
proc cut_layer {via} {
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
      return [$layer getName]
    }
  }
  error "ECO picture: via [$via getName] has no cut"
}

# Nets the change creates
set new_nets {}
foreach {inst_name pin reference} $eco_connections {
  if {[string match new:* $reference]} {
    lappend new_nets [string range $reference 4 end]
  }
}

# Box around a net's segments
proc grow {extent shape} {
  if {$extent eq ""} {
    return [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
  lassign $extent x0 y0 x1 y1
  return [list [expr {min($x0, [$shape xMin])}] [expr {min($y0, [$shape yMin])}] \
    [expr {max($x1, [$shape xMax])}] [expr {max($y1, [$shape yMax])}]]
}

set paths      [odb::dbWirePathItr]
set path       [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set totals     [dict create segment 0 via 0 patch 0]
set cells      [dict create]

foreach net_name $net_names {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "ECO picture: no net $net_name"
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "ECO picture: net $net_name has no wire"
  }
  set plain [plain_name $net]

  # Other cells on the net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(spare_g[0-9]+)_} [$inst getName] -> group] || $group ni $groups} {
      dict set cells [$inst getName] $inst
    }
  }

  # Segments and vias
  $paths begin $wire
  set segments 0
  set extent {}
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        write_rect $handle via [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] \
          [cut_layer $via] $plain [$via getName]
        dict incr totals via
      } else {
        write_rect $handle wire [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] \
          [[$shape getTechLayer] getName] $plain
        set extent [grow $extent $shape]
        incr segments
      }
    }
  }
  if {$segments == 0} {
    error "ECO picture: net $net_name has no wire segment"
  }
  write_rect $handle net $extent $plain [expr {$plain in $new_nets ? "new" : "existing"}]
  dict incr totals segment $segments
  dict incr totals patch [write_patches $handle $wire $plain]
}
dict for {name inst} $cells {
  write_box $handle cell [$inst getBBox] [plain_name $inst]
}
close $handle
file rename -force $out_file.part $out_file

puts [format "ECO picture: %d spares used in %d groups, %d nets, %d segments, %d vias, %d patches" \
  [llength $spare_used] [llength $groups] [llength $net_names] \
  [dict get $totals segment] [dict get $totals via] [dict get $totals patch]]
