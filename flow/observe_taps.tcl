# ============================================================================
# observe_taps.tcl : observe taps buffered at the SRAM input pins
# ============================================================================

# Each A_ADDR or A_DIN net that also feeds an observer of the same wrapper
# gets a buffer at the macro pin, which drives only that pin and the
# observer's inputs. Its output net is dont_touch, so that no later repair
# puts a cell between the tap and the pin, and hold or setup repair works on
# the buffer's input instead. This runs ahead of global placement, because
# timing-driven placement buffers the broadcast nets, and after it most pins
# no longer share a net with their observer. The cells stand FIRM through
# global placement and are released for legalization after it.

set observe_tap_master [[ord::get_db] findMaster sg13g2_buf_2]

proc is_tree_cell {inst} {
  return [string match sg13g2_x*or* [[$inst getMaster] getName]]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Tree cells and leaf inputs behind an observe register's D pin. A cell
# belongs to the tree while its output feeds nothing but the tree.
proc observe_tree {register} {
  set cells {}
  set leaves {}
  set front [list [$register findITerm D]]
  while {[llength $front]} {
    set next {}
    foreach input $front {
      set driver [driver_of $input]
      if {$driver ne "NULL" && [is_tree_cell $driver]
          && [llength [loads_of [output_of $driver]]] == 1} {
        lappend cells $driver
        foreach iterm [$driver getITerms] {
          if {[$iterm isInputSignal]} {
            lappend next $iterm
          }
        }
      } elseif {[$input getNet] ne "NULL"} {
        lappend leaves $input
      }
    }
    set front $next
  }
  return [list $cells $leaves]
}

proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $held
}

# A point one row beyond the pin-side halo, straight out from the pin
proc beside_pin {macro x y} {
  global halo_pin_side row_height
  set box [$macro getBBox]
  set edges [list \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - [um [expr {$halo_pin_side + $row_height}]]}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + [um $halo_pin_side]}]] \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - [um [expr {$halo_pin_side + 2.0}]]}] $y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + [um $halo_pin_side]}] $y]]
  return [lrange [lindex [lsort -real -index 0 $edges] 0] 1 2]
}

set observe_tap_cells {}
proc place_at {inst x y} {
  global observe_tap_cells
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus FIRM
  lappend observe_tap_cells $inst
}

proc centre_of {insts} {
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[::tcl::mathop::+ {*}$xs] / double([llength $xs])}] \
    [expr {[::tcl::mathop::+ {*}$ys] / double([llength $ys])}]]
}

# ----------------------------------------------------------------------------
# Observers by wrapper
# ----------------------------------------------------------------------------

set observe_registers 0
foreach register [concat [find_insts */u_observe_address/observe_q*] [find_insts */u_observe_data/observe_q*]] {
  if {![is_register $register]} {
    continue
  }
  set wrapper [string range [$register getName] 0 [expr {[string first /u_observe_ [$register getName]] - 1}]]
  set macro [$block findInst $wrapper/u_mem]
  if {$macro eq "NULL"} {
    error "observe taps: no macro beside [$register getName]"
  }
  lassign [observe_tree $register] cells leaves
  dict lappend trees $macro [list $register $cells $leaves]
  foreach leaf $leaves {
    lappend leaves_on([list $macro [[$leaf getNet] getName]]) $leaf
  }
  incr observe_registers
}
if {!$observe_registers} {
  error "observe taps: no observe registers found"
}

# ----------------------------------------------------------------------------
# Pin buffers
# ----------------------------------------------------------------------------

set tapped_pins 0
set number 0
foreach macro [dict keys $trees] {
  set pins_by_net [dict create]
  foreach iterm [$macro getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match A_ADDR* $pin] && ![string match A_DIN* $pin]} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [info exists leaves_on([list $macro [$net getName]])]} {
      dict lappend pins_by_net [$net getName] $iterm
    }
  }

  dict for {net_name pins} $pins_by_net {
    set net [$block findNet $net_name]
    set name observe_tap_$number
    set buffer [odb::dbInst_create $block $observe_tap_master $name]
    set tap_net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $tap_net
    foreach iterm [concat $pins $leaves_on([list $macro $net_name])] {
      reconnect $iterm $tap_net
    }
    $tap_net setDoNotTouch 1

    lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
    place_at $buffer {*}[beside_pin $macro $pin_x $pin_y]
    incr tapped_pins [llength $pins]
    incr number
  }
}

# ----------------------------------------------------------------------------
# Trees beside their taps
# ----------------------------------------------------------------------------

# Leaf cells stand at the centre of their taps, the rest of the tree and the
# register at the centre of the leaf cells.
set moved 0
dict for {macro macro_trees} $trees {
  foreach tree $macro_trees {
    lassign $tree register cells leaves
    set leaf_cells {}
    set taps_of_cell [dict create]
    foreach leaf $leaves {
      set tap_net [$leaf getNet]
      set buffer [driver_of $leaf]
      if {$buffer eq "NULL" || [[$buffer getMaster] getName] ne [$observe_tap_master getName]
          || ![$tap_net isDoNotTouch]} {
        continue
      }
      dict lappend taps_of_cell [$leaf getInst] $buffer
    }
    dict for {cell taps} $taps_of_cell {
      place_at $cell {*}[centre_of $taps]
      lappend leaf_cells $cell
      incr moved
    }
    if {![llength $leaf_cells]} {
      continue
    }
    lassign [centre_of $leaf_cells] x y
    foreach cell [concat $cells $register] {
      if {$cell ni $leaf_cells} {
        place_at $cell $x $y
        incr moved
      }
    }
  }
}
puts "Observe taps: $number pin buffers on $tapped_pins macro pins, $moved observer cells moved beside them"
