# ============================================================================
# 1_synth.tcl : Yosys synthesis of the flat chip
# ============================================================================

yosys -import
source flow/config.tcl

set out_dir $build_dir
file mkdir $out_dir/reports

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

set slow_libs [dict get $corner_libs slow]
foreach lib $slow_libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

read_slang -D SYNTHESIS --keep-hierarchy --top $design_top {*}$::env(RTL_FILES)
hierarchy -check -top $design_top

# Bench assertions in the RTL are not logic
chformal -remove

# Pads with no load (supplies, unused scan inputs) must survive opt_clean
setattr -set keep 1 t:sg13g2_IOPad*

# ----------------------------------------------------------------------------
# Coarse synthesis and flatten
# ----------------------------------------------------------------------------

scratchpad -set flatten.separator /

# Every collar keeps its own registers at its macro. Their inputs are the
# same broadcast, and merged they would leave one register driving the test
# port of all ten macros across the die.
yosys proc
flatten
setattr -set keep 1 c:*u_collar* t:\$aldff %i

# Wrappers on one broadcast have observers of the same parity, which the
# fine pass and abc would merge into one tree for up to four macros. The
# observers are kept through the coarse pass, which brings their constants
# in, and each is then mapped as a module of its own.
setattr -set keep 1 c:*u_observe_* t:\$scopeinfo %d

synth -top $design_top -flatten -run :fine

# The observers' registers load only in test mode, and that enable leaves
# them sliced under new names, so each observer is found by the wire that its
# registers drive. Only its trees become a module. The registers stay in the
# chip and get their clock gate there with the others.
yosys cd $design_top
set observers {}
foreach wire [tee -q -s result.string select -list w:*u_observe_*observe_q] {
  if {[regexp {u_([a-z]+[0-9]+)\W+u_observe_([a-z]+)} $wire -> wrapper group]} {
    dict set observers observe_${wrapper}_$group "*u_${wrapper}*u_observe_${group}*"
  }
}
dict for {name pattern} $observers {
  setattr -set submod "\"$name\"" c:$pattern t:\$scopeinfo %d
}
yosys cd ..
if {[dict size $observers] == 0} {
  error "no observer registers found under u_observe_*"
}
submod

synth -top $design_top -run fine:check

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# clockgate can only tie the test enable, so every gate is then moved onto
# the scan enable from its pad.
clockgate -pos $clock_gate_cell GATE:CLK:GCLK -tie_lo SCE -min_net_size $clock_gate_min_flops

yosys cd $design_top
foreach gate [tee -q -s result.string select -list t:$clock_gate_cell] {
  set cell [string range $gate [expr {[string first / $gate] + 1}] end]
  connect -port $cell SCE $scan_enable_net
}
yosys cd ..
opt_clean

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

set stdcell_lib [lindex $slow_libs 0]
set dont_use {}
foreach cell $synth_dont_use {
  lappend dont_use -dont_use $cell
}

dfflibmap -liberty $stdcell_lib {*}$dont_use
opt

# Name every register after the wire that it drives
yosys rename -wire -suffix _reg t:sg13g2_df* t:sg13g2_sdf*

# ----------------------------------------------------------------------------
# Logic mapping
# ----------------------------------------------------------------------------

setundef -zero

# The delay-oriented default script gives slower logic on this kit than this
# area script, which still sizes for delay after mapping.
set abc_script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"
set constraint_file $out_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell $abc_driver"
puts $handle "set_load $abc_load_ff"
close $handle

set lib_args {}
foreach lib $slow_libs {
  lappend lib_args -liberty $lib
}
abc -script $abc_script -liberty $stdcell_lib {*}$dont_use -constr $constraint_file $design_top

# Observers by area, since their registers load nothing. Afterwards they go
# back into the chip under their own names.
abc -script "+strash;map -a" -liberty $stdcell_lib {*}$dont_use ${design_top}_observe_*
flatten -noscopeinfo
yosys cd $design_top
foreach name [dict keys $observers] {
  set prefix ${design_top}_$name/
  foreach object [tee -q -s result.string select -list c:$prefix*] {
    set object [string range $object [expr {[string first / $object] + 1}] end]
    yosys rename $object [string range $object [string length $prefix] end]
  }
}
yosys cd ..

# ----------------------------------------------------------------------------
# Clean up and write
# ----------------------------------------------------------------------------

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge

tee -o $out_dir/reports/1_synth_check.txt check
check -assert -mapped

tee -o $out_dir/reports/1_synth_stat.txt stat {*}$lib_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v

# ----------------------------------------------------------------------------
# Cell count
# ----------------------------------------------------------------------------

proc count_cells {args} {
  set listed [string trim [tee -q -s result.string select -list {*}$args]]
  if {$listed eq ""} {
    return 0
  }
  return [llength [split $listed "\n"]]
}

yosys cd $design_top
set all_cells   [count_cells t:*]
set pads        [count_cells t:sg13g2_IOPad*]
set macros      [count_cells t:RM_IHPSG13_*]
set buffers     [count_cells t:sg13g2_buf_*]
set ties        [count_cells t:sg13g2_tiehi t:sg13g2_tielo]
set registers   [count_cells t:sg13g2_df* t:sg13g2_sdf*]
set gates       [count_cells t:$clock_gate_cell]
set logic_cells [expr {$all_cells - $pads - $macros - $buffers - $ties}]
yosys cd ..

set handle [open $out_dir/reports/1_synth_cells.txt w]
puts $handle [format "%-40s %8d" "All cells" $all_cells]
puts $handle [format "%-40s %8d" "Pads" $pads]
puts $handle [format "%-40s %8d" "Macros" $macros]
puts $handle [format "%-40s %8d" "Buffers" $buffers]
puts $handle [format "%-40s %8d" "Ties" $ties]
puts $handle [format "%-40s %8d" "Logic cells without buffers and ties" $logic_cells]
puts $handle [format "%-40s %8d" "  of which registers" $registers]
puts $handle [format "%-40s %8d" "  of which clock gates" $gates]
close $handle
