# ============================================================================
# 3_macro.tcl : SRAM rows, keep-outs and channel blockages
# ============================================================================

source flow/open.tcl
open_checkpoint 2_floorplan

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_x0 [dbu [$core xMin]]
set core_y0 [dbu [$core yMin]]
set core_x1 [dbu [$core xMax]]
set core_y1 [dbu [$core yMax]]

# ----------------------------------------------------------------------------
# Macros by query
# ----------------------------------------------------------------------------

proc macro_of {unit} {
  global sram_masters
  set inst [find_inst "*/$unit/u_mem"]
  if {[[$inst getMaster] getName] ni $sram_masters} {
    error "[$inst getName] is not an SRAM macro"
  }
  return $inst
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [dbu [$master getWidth]] [dbu [$master getHeight]]]
}

set large_height [lindex [macro_size [macro_of u_raw0]] 1]
set large_width  [lindex [macro_size [macro_of u_raw0]] 0]

# ----------------------------------------------------------------------------
# Row plan
# ----------------------------------------------------------------------------

# The SRAM pins are all on the bottom edge: R0 faces them south, MX north.
# Four rows of large macros and one back-to-back gap leave two equal channels.
set channel [expr {($core_y1 - $core_y0 - 4 * $large_height - $back_gap) / 2}]

set row_n_top   $core_y1
set row_a2_top  [expr {$row_n_top - $large_height - $channel}]
set row_b1_top  [expr {$row_a2_top - $large_height - $back_gap}]
set row_s_top   [expr {$core_y0 + $large_height}]

set column_0 [expr {$core_x0 + $west_band}]
set column_1 [expr {$column_0 + $large_width + $clock_corridor}]
set column_2 [expr {$column_1 + $large_width + $weight_gap}]

# unit        column    top of row    orientation  pin edge
set plan {
  u_raw0      column_0  row_n_top     R0           south
  u_raw1      column_1  row_n_top     R0           south
  u_weight0   column_2  row_n_top     R0           south
  u_raw2      column_0  row_a2_top    MX           north
  u_raw3      column_1  row_a2_top    MX           north
  u_weight1   column_2  row_a2_top    MX           north
  u_fused0    column_0  row_b1_top    R0           south
  u_fused1    column_1  row_b1_top    R0           south
  u_fused2    column_0  row_s_top     MX           north
  u_fused3    column_1  row_s_top     MX           north
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

proc snap {value} {
  return [expr {round($value / 0.005) * 0.005}]
}

foreach {unit column top orientation edge} $plan {
  set inst [macro_of $unit]
  lassign [macro_size $inst] width height
  set x [snap [set $column]]
  set y [snap [expr {[set $top] - $height}]]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "%-10s %-30s %9.3f %9.3f  %s  pins %s" $unit [plain_name $inst] $x $y $orientation $edge]
}

if {[expr {$column_2 + [lindex [macro_size [macro_of u_weight0]] 0]}] > $core_x1} {
  error "u_weight0 ends beyond the core's east edge: widen the die"
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# The pin edge keeps only a narrow halo, so that the read registers can stand
# within 30 um of A_DOUT.
foreach {unit column top orientation edge} $plan {
  set box [[macro_of $unit] getBBox]
  set south [expr {$edge eq "south" ? $halo_pin_side : $halo_other}]
  set north [expr {$edge eq "north" ? $halo_pin_side : $halo_other}]
  set x0 [expr {max([$box xMin] - [um $halo_other], [$core xMin])}]
  set y0 [expr {max([$box yMin] - [um $south], [$core yMin])}]
  set x1 [expr {min([$box xMax] + [um $halo_other], [$core xMax])}]
  set y1 [expr {min([$box yMax] + [um $north], [$core yMax])}]
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}

cut_rows -halo_width_x $halo_pin_side -halo_width_y $halo_pin_side

# ----------------------------------------------------------------------------
# Corridors
# ----------------------------------------------------------------------------

# The corridors carry the CORE_CLK trunk, the resets and the fusion output
# between the channels. Soft blockages keep global placement out of them but
# let clock and repair buffers in.
set corridor_x0 [um [expr {$column_0 + $large_width}]]
set corridor_x1 [um $column_1]
foreach {bottom top} [list \
    [expr {$row_n_top - $large_height}] $row_n_top \
    [expr {$row_b1_top - $large_height}] $row_a2_top] {
  set blockage [odb::dbBlockage_create $block $corridor_x0 [um $bottom] $corridor_x1 [um $top]]
  $blockage setSoft
}

write_checkpoint 3_macro
