# ============================================================================
# scan_replace.tcl : scan flops in place of the core's registers
# ============================================================================

# ----------------------------------------------------------------------------
# Scan enable and scan data
# ----------------------------------------------------------------------------

# SCD is tied low until the chains are stitched after placement
set block       [ord::get_db_block]
set scan_enable [$block findNet $scan_enable_net]
set scan_data   ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq [lindex $tie_low 0]} {
    set scan_data [[$inst findITerm [lindex $tie_low 1]] getNet]
  }
}
if {$scan_enable eq "NULL" || $scan_data eq ""} {
  error "scan replacement needs the net $scan_enable_net and a tie-low cell"
}

# ----------------------------------------------------------------------------
# Register swap
# ----------------------------------------------------------------------------

# Each register is rebuilt under its own name, because odb swaps only masters
# with the same pins. The kit has no falling-edge flop, so registers clocked
# through an inverter keep their plain master.
set scan_count    0
set falling_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_equivalents $master]} {
    continue
  }

  set clock_driver ""
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set clock_driver [[[$iterm getInst] getMaster] getName]
    }
  }
  if {[string match sg13g2_inv* $clock_driver]} {
    incr falling_count
    continue
  }

  set name        [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set scan_master [[ord::get_db] findMaster [dict get $scan_equivalents $master]]
  set scan_inst   [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  [$scan_inst findITerm SCD] connect $scan_data
  incr scan_count
}
puts "Scan registers: $scan_count, falling-edge registers kept: $falling_count"
