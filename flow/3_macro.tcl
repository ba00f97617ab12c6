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

set large_width  [lindex [macro_size [macro_of u_raw0]] 0]
set large_height [lindex [macro_size [macro_of u_raw0]] 1]
set small_width  [lindex [macro_size [macro_of u_weight0]] 0]
set small_height [lindex [macro_size [macro_of u_weight0]] 1]

# ----------------------------------------------------------------------------
# Row plan
# ----------------------------------------------------------------------------

# The SRAM pins are all on the bottom edge: R0 faces them south, MX north,
# R90 east and R270 west. Four rows of large macros and one back-to-back gap
# leave two equal channels.
set channel [expr {($core_y1 - $core_y0 - 4 * $large_height - $back_gap) / 2}]

set row_n_top   $core_y1
set row_a2_top  [expr {$row_n_top - $large_height - $channel}]
set row_b1_top  [expr {$row_a2_top - $large_height - $back_gap}]
set row_s_top   [expr {$core_y0 + $large_height}]

set column_0 [expr {$core_x0 + $west_band}]
set column_1 [expr {$column_0 + $large_width + $clock_corridor}]

# Turned weight macros stand one above the other east of the macro columns,
# pin edges facing west across the register gap into channel A's east end.
set stack_end     [expr {$column_1 + $large_width}]
set weight_column [expr {$stack_end + $weight_gap}]
set weight_0_top  $row_n_top
set weight_1_top  [expr {$weight_0_top - $small_width - $weight_stack_gap}]

# unit        column         top of row    orientation  pin edge
set plan {
  u_raw0      column_0       row_n_top     R0           south
  u_raw1      column_1       row_n_top     R0           south
  u_weight0   weight_column  weight_0_top  R270         west
  u_weight1   weight_column  weight_1_top  R270         west
  u_raw2      column_0  row_a2_top    MX           north
  u_raw3      column_1  row_a2_top    MX           north
  u_fused0    column_0  row_b1_top    R0           south
  u_fused1    column_1  row_b1_top    R0           south
  u_fused2    column_0  row_s_top     MX           north
  u_fused3    column_1  row_s_top     MX           north
}

# ----------------------------------------------------------------------------
# Region widths
# ----------------------------------------------------------------------------

set weight_end   [expr {$weight_column + $small_height}]
set weight_floor [expr {$weight_1_top - $small_width}]
set regions [list \
  west_band    [expr {$column_0 - $core_x0}]                       $west_band \
  corridor     [expr {$column_1 - $column_0 - $large_width}]       $clock_corridor \
  register_gap [expr {$weight_column - $stack_end}]                $weight_gap_min \
  weight_stack [expr {$weight_0_top - $small_width - $weight_1_top}]  $weight_stack_gap \
  east_strip   [expr {$core_x1 - $weight_end - $halo_other}]       $east_strip_min \
  east_region  [expr {$core_x1 - $stack_end - $halo_other}]        $east_region_min]
foreach {name width minimum} $regions {
  puts [format "Region %-13s %8.2f um (at least %.2f)" $name $width $minimum]
  if {$width < $minimum - 0.005} {
    error "region $name is [format %.2f $width] um, narrower than $minimum um"
  }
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
  if {$orientation in {R90 R270}} {
    lassign [list $height $width] width height
  }
  set x [snap [set $column]]
  set y [snap [expr {[set $top] - $height}]]
  # place_macro sizes R270 unturned, so the database places every macro
  $inst setOrient $orientation
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus FIRM
  puts [format "%-10s %-30s %9.3f %9.3f  %-4s  pins %s" $unit [plain_name $inst] $x $y $orientation $edge]
}

# Pin edges by the placed A_DOUT pins, since turned masters are easy to get
# backwards.
foreach {unit column top orientation edge} $plan {
  set inst [macro_of $unit]
  set box [$inst getBBox]
  set iterm [$inst findITerm A_DOUT[0]]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set distances [dict create \
    south [expr {$pin_y - [$box yMin]}] north [expr {[$box yMax] - $pin_y}] \
    west  [expr {$pin_x - [$box xMin]}] east  [expr {[$box xMax] - $pin_x}]]
  set nearest [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  if {$nearest ne $edge} {
    error "$unit has its pins on the $nearest edge, planned $edge"
  }
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# The pin edge keeps only a narrow halo, so that the read registers can stand
# within 30 um of A_DOUT.
foreach {unit column top orientation edge} $plan {
  set box [[macro_of $unit] getBBox]
  foreach side {west south east north} {
    set halo($side) [expr {$edge eq $side ? $halo_pin_side : $halo_other}]
  }
  set x0 [expr {max([$box xMin] - [um $halo(west)], [$core xMin])}]
  set y0 [expr {max([$box yMin] - [um $halo(south)], [$core yMin])}]
  set x1 [expr {min([$box xMax] + [um $halo(east)], [$core xMax])}]
  set y1 [expr {min([$box yMax] + [um $halo(north)], [$core yMax])}]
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

# The strip along the east pads beside the weight macros is kept for the
# output banks, which are placed before global placement.
set strip [odb::dbBlockage_create $block [um [expr {$weight_end + $halo_other}]] [um $weight_floor] \
  [um $core_x1] [um $core_y1]]
$strip setSoft

write_checkpoint 3_macro
