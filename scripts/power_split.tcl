# ============================================================================
# power_split.tcl : instances and signal nets of a final database
# ============================================================================

source flow/open.tcl

set odb_file     [setting POWER_SPLIT_ODB $build_dir/8_final.odb]
set netlist_file [setting POWER_SPLIT_NETLIST build/power_split/netlist.tsv]

read_db $odb_file
set block [ord::get_db_block]
set handle [open $netlist_file w]

proc record {args} {
  global handle
  puts $handle [join $args "\t"]
}

# Masters
set masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set masters [$master getName] $master
}
dict for {name master} $masters {
  record master $name [$master getType] [expr {[$master isSequential] ? 1 : 0}] \
    [expr {$name eq $clock_gate_cell ? 1 : 0}]
}

# Instances by number
set number 0
foreach inst [$block getInsts] {
  record inst $number [plain_name $inst] [[$inst getMaster] getName]
  set index([$inst getId]) $number
  incr number
}

# Ports
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  record port [plain_name $port] [$port getIoType]
}

# Signal nets
# Each net gives its drivers, then its loads, as instance number and pin or as
# port and name. A pad's pad pin is inout and counts as both.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set drivers {}
  set loads {}
  foreach iterm [$net getITerms] {
    set end "$index([[$iterm getInst] getId]):[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} {
      lappend drivers $end
    }
    if {[$iterm isInputSignal]} {
      lappend loads $end
    }
  }
  foreach port [$net getBTerms] {
    set direction [$port getIoType]
    if {$direction in {INPUT INOUT}} {
      lappend drivers "port:[plain_name $port]"
    }
    if {$direction in {OUTPUT INOUT}} {
      lappend loads "port:[plain_name $port]"
    }
  }
  record net [plain_name $net] [join $drivers " "] [join $loads " "]
}

record end
close $handle
