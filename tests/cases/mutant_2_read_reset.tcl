# ============================================================================
# mutant_2_read_reset.tcl : FIFO read side's test-mode reset held low
# ============================================================================

# The gate-level form of sign-off mutant 2 of the current draw
# (rtl/rmsc_reset_sync_edge.sv, test_rst_n stuck at 0), sourced on the
# linked design before the netlist is written. The test-mode input of the
# read-side reset mux, the net both_rst_n at the gate whose output reaches
# the input FIFO's read pointer, is tied low, so in test mode the read side
# stays in reset. The scan shift simulation must fail on it:
#   make scan-sim SIM_ODB=build/flow/8_final.odb SIM_DIR=build/sim_mutant_2 \
#     SIM_EDIT=tests/cases/mutant_2_read_reset.tcl

set block [ord::get_db_block]
set both  [$block findNet u_core/both_rst_n]

# Registers reached from a gate through at most six combinational cells
proc reaches_read_side {inst} {
  set frontier [list $inst]
  for {set depth 0} {$depth < 6} {incr depth} {
    set next {}
    foreach cell $frontier {
      foreach iterm [$cell getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          continue
        }
        foreach load [$net getITerms] {
          set load_inst [$load getInst]
          if {[string match "*u_capture/read_binary*" [$load_inst getName]]} {
            return 1
          }
          if {![[$load_inst getMaster] isSequential]} {
            lappend next $load_inst
          }
        }
      }
    }
    set frontier $next
  }
  return 0
}

set found {}
foreach iterm [$both getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isSequential]} {
    continue
  }
  if {[reaches_read_side $inst]} {
    lappend found $iterm
  }
}
if {[llength $found] != 1} {
  error "mutant_2_read_reset: [llength $found] gates of both_rst_n reach the read side, 1 expected"
}

set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] case_read_reset_tie]
set low [odb::dbNet_create $block case_read_reset_low]
[$tie findITerm L_LO] connect $low
set pin [lindex $found 0]
puts "mutant_2_read_reset: [[$pin getInst] getName]/[[$pin getMTerm] getName] tied low"
$pin disconnect
$pin connect $low
