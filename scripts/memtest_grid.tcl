# ============================================================================
# memtest_grid.tcl : static IR solve of one supply net
# ============================================================================

source flow/config.tcl

set odb_file     $::env(MEMTEST_ODB)
set net_name     $::env(MEMTEST_NET)
set power_file   $::env(MEMTEST_POWER)
set sources_file $::env(MEMTEST_SOURCES)
set out_dir      $::env(MEMTEST_OUT)
set case_file    [setting MEMTEST_CASE ""]

read_db $odb_file
if {$case_file ne ""} {
  source $case_file
}

set block [ord::get_db_block]
set net [$block findNet $net_name]
if {$net eq "NULL"} {
  error "no net $net_name in $odb_file"
}

# ----------------------------------------------------------------------------
# Kit sheet and cut resistance
# ----------------------------------------------------------------------------

# The flow's set_layer_rc stores its fitted signal wire values in the
# database's layers (Metal1 at ten times the kit's sheet resistance), so the
# kit's values are set again from the technology LEF before the solve.
set layer ""
set handle [open $tech_lef]
while {[gets $handle line] >= 0} {
  set words [regexp -inline -all {\S+} [lindex [split $line #] 0]]
  if {[lindex $words 0] eq "LAYER" && [llength $words] == 2} {
    set layer [lindex $words 1]
  } elseif {[lindex $words 0] eq "RESISTANCE" && $layer ne ""} {
    set ohms [lindex $words end-1]
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if {$tech_layer ne "NULL"} {
      $tech_layer setResistance $ohms
    }
    set layer ""
  }
}
close $handle
foreach name {Metal1 Via4 TopMetal2} {
  puts "memtest_grid: $name [[[ord::get_db_tech] findLayer $name] getResistance] ohm"
}

# ----------------------------------------------------------------------------
# Supply voltages
# ----------------------------------------------------------------------------

foreach other [$block getNets] {
  switch [$other getSigType] {
    POWER   { set_pdnsim_net_voltage -net [$other getName] -voltage 1.2 }
    GROUND  { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
  }
}

# ----------------------------------------------------------------------------
# Instance power
# ----------------------------------------------------------------------------

set watts [dict create]
set handle [open $power_file]
while {[gets $handle line] >= 0} {
  lassign [split $line \t] name value
  dict set watts $name $value
}
close $handle

set matched 0
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[dict exists $watts $name]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $name]
    dict unset watts $name
    incr matched
  }
}
if {[dict size $watts]} {
  error "[dict size $watts] instances of $power_file not in the database, first [lindex [dict keys $watts] 0]"
}
puts "memtest_grid: power set on $matched instances"

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The solver feeds a net at its pins, so the pad pins of the net are kept as
# plain metal and the supply sources become its only pin. Each source is a
# square as wide as the TopMetal2 stub under its point.
proc stub_width {x y} {
  global net net_name
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} {
        continue
      }
      if {[$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
        return [expr {min([$box getDX], [$box getDY])}]
      }
    }
  }
  error "no TopMetal2 shape of $net_name under the source at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
}

set pad_metal [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $pad_metal [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} {
  set port [odb::dbBTerm_create $net memtest_source]
}
set source_pin [odb::dbBPin_create $port]
set top_layer [[ord::get_db_tech] findLayer TopMetal2]

set handle [open $sources_file]
set count 0
while {[gets $handle line] >= 0} {
  lassign $line source_net layer x y
  if {$source_net ne $net_name} {
    continue
  }
  if {$layer ne "TopMetal2"} {
    error "source on $layer: only TopMetal2 sources are read"
  }
  set x [ord::microns_to_dbu $x]
  set y [ord::microns_to_dbu $y]
  set half [expr {[stub_width $x $y] / 2}]
  odb::dbBox_create $source_pin $top_layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
  incr count
}
close $handle
if {!$count} {
  error "no source for $net_name in $sources_file"
}
$source_pin setPlacementStatus FIRM
puts "memtest_grid: $count sources for $net_name"

# ----------------------------------------------------------------------------
# Solve
# ----------------------------------------------------------------------------

analyze_power_grid -net $net_name -enable_em \
  -voltage_file $out_dir/$net_name.voltage.csv -em_outfile $out_dir/$net_name.current.csv

# ----------------------------------------------------------------------------
# Outlines for the map
# ----------------------------------------------------------------------------

set handle [open $out_dir/outlines.txt w]
foreach {kind rect} [list die [$block getDieArea] core [$block getCoreArea]] {
  puts $handle [format "%s %.3f %.3f %.3f %.3f" $kind [ord::dbu_to_microns [$rect xMin]] \
    [ord::dbu_to_microns [$rect yMin]] [ord::dbu_to_microns [$rect xMax]] [ord::dbu_to_microns [$rect yMax]]]
}
foreach inst [$block getInsts] {
  if {[lsearch -exact $sram_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  set rect [$inst getBBox]
  puts $handle [format "macro %.3f %.3f %.3f %.3f %s" [ord::dbu_to_microns [$rect xMin]] \
    [ord::dbu_to_microns [$rect yMin]] [ord::dbu_to_microns [$rect xMax]] [ord::dbu_to_microns [$rect yMax]] \
    [string map {\\ ""} [$inst getName]]]
}
close $handle
