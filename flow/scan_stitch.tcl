# ============================================================================
# scan_stitch.tcl : scan chains stitched by placed location
# ============================================================================

set scan_chains 5
set pclk_chain  4

# ----------------------------------------------------------------------------
# Scan registers by clock port
# ----------------------------------------------------------------------------

# The clock is traced through buffers, gates and the test clock muxes. A1 of
# the muxes is the test-mode input, so the OCLK_Q banks land on core_clk.
proc clock_port {net} {
  global clock_port_of
  if {[info exists clock_port_of($net)]} {
    return $clock_port_of($net)
  }
  set port ""
  set start $net
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set port [plain_name [lindex $bterms 0]]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set next NULL
    foreach pin {pad CLK A1 A} {
      set iterm [$driver findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    set net $next
  }
  set clock_port_of($start) $port
  return $port
}

set core_flops {}
set pclk_flops {}
set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master getName] in $sram_masters} {
    continue
  }
  if {[$inst findITerm Q] eq "NULL"} {
    continue
  }
  # Spare registers stay off the chains with their scan pins tied
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  if {[$inst findITerm SCD] eq "NULL"} {
    incr plain_flops
    continue
  }
  lassign [$inst getLocation] x y
  set entry [list $inst [dbu $x] [dbu $y]]
  switch [clock_port [[$inst findITerm CLK] getNet]] {
    core_clk { lappend core_flops $entry }
    pclk_in  { lappend pclk_flops $entry }
    default  { error "scan register [plain_name $inst] has no clock port" }
  }
}

# Falling-edge registers have no scan master and stay off the chains
puts "Scan registers: [llength $core_flops] on core_clk, [llength $pclk_flops] on pclk_in,\
 registers without scan: $plain_flops"

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# Serpentine over an even number of columns, up the first and down the last,
# so that a chain starts and ends at the south edge, next to its pads. The
# column width is about the spacing of the registers.
proc serpentine {entries} {
  set xs [lsort -real [lmap entry $entries {lindex $entry 1}]]
  set ys [lsort -real [lmap entry $entries {lindex $entry 2}]]
  set x0 [lindex $xs 0]
  set width  [expr {max([lindex $xs end] - $x0, 1.0)}]
  set height [expr {max([lindex $ys end] - [lindex $ys 0], 1.0)}]
  set pitch  [expr {sqrt(2.0 * $width * $height / [llength $entries])}]
  set columns [expr {2 * max(1, int(round($width / $pitch / 2)))}]

  set keyed {}
  foreach entry $entries {
    lassign $entry inst x y
    set column [expr {min($columns - 1, int(($x - $x0) / $width * $columns))}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $key $inst]
  }
  set order {}
  foreach item [lsort -real -index 1 $keyed] {
    lappend ordered([lindex $item 0]) [lindex $item 2]
  }
  for {set column 0} {$column < $columns} {incr column} {
    if {[info exists ordered($column)]} {
      lappend order {*}$ordered($column)
    }
  }
  return $order
}

# A chain that ends on a synchronizer's first stage fails the crossing check,
# so the last register that is not one moves to the end.
proc end_off_sync {order} {
  if {![string match *sync_stage1* [plain_name [lindex $order end]]]} {
    return $order
  }
  for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
    set inst [lindex $order $index]
    if {![string match *sync_stage1* [plain_name $inst]]} {
      return [concat [lreplace $order $index $index] [list $inst]]
    }
  }
  error "chain holds only synchronizer first stages"
}

# Chains 0 to 3 share the core_clk registers in equal strips from west to east
set core_flops [lsort -real -index 1 $core_flops]
set core_count [llength $core_flops]
set core_chains [expr {$scan_chains - 1}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $core_count / $core_chains}]
  set last  [expr {($chain + 1) * $core_count / $core_chains - 1}]
  set chain_order($chain) [end_off_sync [serpentine [lrange $core_flops $first $last]]]
}
set chain_order($pclk_chain) [end_off_sync [serpentine $pclk_flops]]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# The per-register tie cells of SCD and the scan_out ties are removed once
# nothing loads them. Nets are keyed and removed by name: keyed by handle,
# the removal order followed the heap addresses of the session, and with it
# the database ids that the clock tree's new cells and nets were given.
proc release {iterm} {
  global released_nets
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    $iterm disconnect
    set released_nets([$net getName]) $net
  }
}

# The pads are dont_touch, so repair_design can buffer neither pad net. Each
# pad gets its own buffer in the first row below it, moved out of a macro halo
# where the south macros cover the pad.
set pad_buffer_master [[ord::get_db] findMaster sg13g2_buf_4]

proc pad_buffer {pad name} {
  global block core pad_buffer_master halo_other
  set box [$pad getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  foreach macro [$block getInsts] {
    set macro_box [$macro getBBox]
    if {![[$macro getMaster] isBlock] || [$macro_box yMin] > [$core yMin]} {
      continue
    }
    set west [expr {[$macro_box xMin] - [um [expr {$halo_other + 4.0}]]}]
    set east [expr {[$macro_box xMax] + [um [expr {$halo_other + 4.0}]]}]
    if {$x > $west && $x < $east} {
      set x [expr {$x - $west < $east - $x ? $west : $east}]
    }
  }
  set inst [odb::dbInst_create $block $pad_buffer_master $name]
  $inst setLocation $x [$core yMin]
  $inst setPlacementStatus PLACED
  return $inst
}

# The RTL's test-mode gate that drives a scan output pad
proc scan_gate {pad} {
  set net [[$pad findITerm c2p] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_and2_* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  error "no test-mode gate drives [$pad getName]"
}

file mkdir $build_dir/reports
set chain_report [open $build_dir/reports/5_scan_chains.txt w]
puts $chain_report [format "%-6s %9s %11s  %-44s %s" Chain Registers "Wire (um)" "First" "Last"]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set in_pad  [pad_for "scan_in\[$chain\]"]
  set out_pad [pad_for "scan_out\[$chain\]"]
  $in_pad  setDoNotTouch 0
  $out_pad setDoNotTouch 0

  set in_buffer [pad_buffer $in_pad scan_in_buffer_$chain]
  [$in_buffer findITerm A] connect [output_net [$in_pad findITerm p2c] scan_in_p2c_$chain]
  set source [$in_buffer findITerm X]
  set net    [output_net $source scan_in_buffered_$chain]
  lassign [$source getAvgXY] found x y
  set wire 0.0
  foreach inst $chain_order($chain) {
    set scan_data [$inst findITerm SCD]
    release $scan_data
    $scan_data connect $net
    lassign [$inst getLocation] found_x found_y
    set wire [expr {$wire + [dbu [expr {abs($found_x - $x) + abs($found_y - $y)}]]}]
    lassign [list $found_x $found_y] x y
    set net [output_net [$inst findITerm Q] [plain_name $inst]_q]
  }

  # The chain ends on its test-mode gate, which stands beside the pad buffer
  set gate [scan_gate $out_pad]
  set out_buffer [pad_buffer $out_pad scan_out_buffer_$chain]
  set sink [$gate findITerm A]
  release $sink
  $sink connect $net
  set gated [[$gate findITerm X] getNet]
  [$out_pad findITerm c2p] disconnect
  [$out_buffer findITerm A] connect $gated
  [$out_pad findITerm c2p] connect [output_net [$out_buffer findITerm X] scan_out_c2p_$chain]
  $gate setLocation {*}[$out_buffer getLocation]
  $gate setPlacementStatus PLACED
  lassign [$sink getAvgXY] found sink_x sink_y
  set wire [expr {$wire + [dbu [expr {abs($sink_x - $x) + abs($sink_y - $y)}]]}]

  $in_pad  setDoNotTouch 1
  $out_pad setDoNotTouch 1

  set length [llength $chain_order($chain)]
  set first_name [plain_name [lindex $chain_order($chain) 0]]
  set last_name  [plain_name [lindex $chain_order($chain) end]]
  puts [format "Scan chain %d: %d registers, %.0f um" $chain $length $wire]
  puts $chain_report [format "%-6d %9d %11.0f  %-44s %s" $chain $length $wire $first_name $last_name]
}
close $chain_report

# ----------------------------------------------------------------------------
# Released tie cells
# ----------------------------------------------------------------------------

# Called after repair_design: destroying the ties right after timing-driven
# global placement made repair_design crash (signal 11 in findFlatDbNet).
proc remove_released_ties {} {
  global released_nets
  set removed_ties 0
  foreach name [lsort [array names released_nets]] {
    set net $released_nets($name)
    set loads 0
    set ties {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
        lappend ties [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
        incr removed_ties
      }
      odb::dbNet_destroy $net
    }
  }
  puts "Tie cells removed: $removed_ties"
}
