# ============================================================================
# images.tcl : instance boxes and DEF of a checkpoint for pictures
# ============================================================================

source flow/open.tcl

set stage [setting IMAGE_STAGE 5_place]
read_views
read_db $build_dir/$stage.odb

set out_dir $build_dir/images
file mkdir $out_dir

set block [ord::get_db_block]
set handle [open $out_dir/$stage.boxes w]

proc write_box {handle kind box} {
  puts $handle [format "%s %d %d %d %d" $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

write_box $handle die  [$block getDieArea]
write_box $handle core [$block getCoreArea]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [plain_name $inst]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master isPad] || [$master getType] eq "COVER"} {
    set kind pad
  } elseif {[regexp {^u_core/(u_[a-z]+)/} $name -> unit]} {
    set kind $unit
  } else {
    set kind other
  }
  write_box $handle $kind [$inst getBBox]
}

foreach blockage [$block getBlockages] {
  write_box $handle [expr {[$blockage isSoft] ? "soft" : "blockage"}] [$blockage getBBox]
}
close $handle

write_def $out_dir/$stage.def
