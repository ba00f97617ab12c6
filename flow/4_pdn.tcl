# ============================================================================
# 4_pdn.tcl : core ring, mesh, rails and SRAM grid
# ============================================================================

source flow/open.tcl
open_checkpoint 3_macro

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

# VDDARRAY! is joined to VDD: the arrays are otherwise unpowered
add_global_connection -net VDD -pin_pattern {^VDD$}        -power
add_global_connection -net VDD -pin_pattern {^VDD!$}       -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}  -power
add_global_connection -net VSS -pin_pattern {^VSS$}        -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}       -ground
connect_supplies

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core_grid -voltage_domains CORE -pins {TopMetal1 TopMetal2}

add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} \
  -widths $ring_width -spacings $ring_spacing -core_offsets $ring_offset \
  -connect_to_pads

# The rails end at the core edge and take their current from the mesh
# alone. Joined to the ring, the rails of the west and east bands carried
# the ring's current into the mesh beside it and passed Metal1's current
# limit once the memory self-test ran all ten macros.
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $mesh_width -pitch $mesh_pitch \
  -offset $mesh_offset -extend_to_core_ring

# TopMetal2 carries no signals and has no via stack below TopMetal1, so
# its stripes stand at half TopMetal1's pitch at no cost in routing tracks.
# They stay under 2.5 um wide: wider ones need 5 um from every other
# TopMetal2 shape along a 50 um run (TM2.bR), which the weight macros' grid
# in the gap between them did not leave (4.04 um, full run 29).
set top_mesh_width $mesh_width
set top_mesh_pitch [expr {$mesh_pitch / 2}]
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $top_mesh_width -pitch $top_mesh_pitch \
  -offset $mesh_offset -extend_to_core_ring

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The macro supply pins stand upright on Metal4: VDD! in the 38.8 um next to
# the pin edge, VDDARRAY! from 45.5 um on, VSS! over the full height. Metal5
# stripes at this pitch put a VDD stripe over both VDD pin ranges in either
# orientation and leave most Metal5 tracks over the macro to signals.
define_pdn_grid -name sram_grid -macro -cells [lindex $sram_masters 0] -halo 2.0 \
  -voltage_domains CORE
add_pdn_stripe -grid sram_grid -layer Metal5 -width $macro_m5_width \
  -pitch $macro_m5_pitch -spacing [expr {$macro_m5_pitch / 2 - $macro_m5_width}] \
  -offset $macro_m5_offset
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

# The weight macros are turned, so their Metal4 supply strips lie
# horizontal. Upright TopMetal1 stripes cross them with stacked vias, at the
# same pitch, which again puts VDD over both VDD pin ranges.
define_pdn_grid -name sram_turned_grid -macro -cells [lindex $sram_masters 1] -halo 2.0 \
  -voltage_domains CORE
add_pdn_stripe -grid sram_turned_grid -layer TopMetal1 -width $mesh_width \
  -pitch $macro_m5_pitch -spacing [expr {$macro_m5_pitch / 2 - $mesh_width}] \
  -offset $macro_m5_offset
add_pdn_connect -grid sram_turned_grid -layers {Metal4 TopMetal1}
add_pdn_connect -grid sram_turned_grid -layers {TopMetal1 TopMetal2}

pdngen

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_checkpoint 4_pdn
