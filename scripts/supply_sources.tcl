# ============================================================================
# supply_sources.tcl : power sources for the sign-off configuration
# ============================================================================

source flow/open.tcl

set odb_file [setting CHECK_ODB $build_dir/4_pdn.odb]
read_db $odb_file

set block [ord::get_db_block]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Ring stubs
# ----------------------------------------------------------------------------

# A stub is a TopMetal2 wire of the supply net that leaves the core ring
# towards the pad row.
proc stubs {net_name} {
  global block core
  set found {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal2"} {
        continue
      }
      set outside [expr {[$wire yMax] > [$core yMax] + [um 20.0] || [$wire yMin] < [$core yMin] - [um 20.0] ||
                         [$wire xMin] < [$core xMin] - [um 20.0] || [$wire xMax] > [$core xMax] + [um 20.0]}]
      if {$outside} {
        lappend found [list [dbu [expr {([$wire xMin] + [$wire xMax]) / 2}]] [dbu [expr {([$wire yMin] + [$wire yMax]) / 2}]]]
      }
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Sources at the stub nearest to each core supply pad
# ----------------------------------------------------------------------------

foreach {net_name pad_master} {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss} {
  set candidates [stubs $net_name]
  set sources {}
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[[$inst getMaster] getName] ne $pad_master} {
      continue
    }
    set box [$inst getBBox]
    set pad_x [dbu [expr {([$box xMin] + [$box xMax]) / 2}]]
    set pad_y [dbu [expr {([$box yMin] + [$box yMax]) / 2}]]
    set best {}
    set best_distance 1e9
    foreach stub $candidates {
      lassign $stub x y
      set distance [expr {abs($x - $pad_x) + abs($y - $pad_y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $stub
      }
    }
    if {$best eq ""} {
      error "no $net_name ring stub found for [$inst getName]"
    }
    lappend sources [format {["TopMetal2", %.2f, %.2f]} {*}$best]
  }
  if {![llength $sources]} {
    error "no $pad_master pad found"
  }
  puts "sources.$net_name = \[[join $sources {, }]\]"
}
