# ============================================================================
# grid_swap.tcl : supply wiring of a grid dump into this database
# ============================================================================

# Sourced as a case on a routed database: the special wiring and pins of VDD
# and VSS are replaced by those in GRID_DUMP, written by grid_dump.tcl from
# a grid checkpoint, so that a grid change is judged with the final
# placement and the workload's power. Signal wires are left as they are.
# The grid generator is not run here, because on a placed and routed
# database it keeps its vias off the cells and wires and leaves rails
# unconnected.

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# The grid's stripes are also the nets' pins
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    odb::dbSWire_destroy $swire
  }
  foreach port [[$block findNet $name] getBTerms] {
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}

set vias [dict create]
set handle [open $::env(GRID_DUMP)]
while {[gets $handle line] >= 0} {
  set words [split $line]
  switch [lindex $words 0] {
    block_via {
      set name [lindex $words 1]
      set via [$block findVia $name]
      if {$via eq "NULL"} {
        set via [odb::dbVia_create $block $name]
      } else {
        set name swap_$name
        set via [odb::dbVia_create $block $name]
      }
      dict set vias [lindex $words 1] $via
    }
    via_box {
      lassign $words - name layer x0 y0 x1 y1
      odb::dbBox_create [dict get $vias $name] [$tech findLayer $layer] $x0 $y0 $x1 $y1
    }
    pin {
      set port [$block findBTerm [lindex $words 2]]
      if {$port eq "NULL"} {
        set port [odb::dbBTerm_create [$block findNet [lindex $words 1]] [lindex $words 2]]
      }
      set pin [odb::dbBPin_create $port]
      $pin setPlacementStatus FIRM
    }
    pin_box {
      lassign $words - layer x0 y0 x1 y1
      odb::dbBox_create $pin [$tech findLayer $layer] $x0 $y0 $x1 $y1
    }
    swire {
      set swire [odb::dbSWire_create [$block findNet [lindex $words 1]] [lindex $words 2]]
    }
    wire {
      lassign $words - layer x0 y0 x1 y1 shape
      odb::dbSBox_create $swire [$tech findLayer $layer] $x0 $y0 $x1 $y1 $shape
    }
    tech_via {
      lassign $words - name x y shape
      odb::dbSBox_create $swire [$tech findVia $name] $x $y $shape
    }
    via {
      lassign $words - name x y shape
      odb::dbSBox_create $swire [dict get $vias $name] $x $y $shape
    }
    default {
      error "grid_swap: line not read: $line"
    }
  }
}
close $handle
puts "grid_swap: wiring and pins of $::env(GRID_DUMP) in place of the database's own"
