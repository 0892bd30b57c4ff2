# ============================================================================
# macro_ties.tcl  One tie cell for the constant pins of each macro
# ============================================================================

# Repair gives every constant input its own tie cell. The head macros'
# upper write-data bits of each lane are constant, 24 pins a macro, and
# since their pin channels hold no rows, each tie stood outside the channel
# and its wire ran in beside the real nets: 192 wires in the bank that
# carry a constant, several of which overflowed global route on M5 and M6
# at the channels. Each macro's constant pins of one value are moved to a
# tie of their own, whose net repair may not split.

set block [ord::get_db_block]

proc output_mterm {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] == "OUTPUT"} {
      return [$mterm getName]
    }
  }
  return ""
}

set joined 0
set created 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }

  # Constant inputs of this macro, by tie master
  set groups [dict create]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$iterm isOutputSignal]} {
      continue
    }
    foreach driver [$net getITerms] {
      set master [[$driver getInst] getMaster]
      if {[$driver isOutputSignal] && [string match TIE* [$master getName]]} {
        dict lappend groups [$master getName] $iterm
      }
    }
  }

  dict for {master_name iterms} $groups {
    set master [[ord::get_db] findMaster $master_name]
    # Plain names, and another for the net than for the cell, since the
    # netlist is read back by tools that refuse either clash.
    set base [string trim [regsub -all {[^A-Za-z0-9]+} [$macro getName] _] _]
    set name "${base}_[string tolower [string range $master_name 0 4]]"
    set tie [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$tie findITerm [output_mterm $master]] connect $net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
      incr joined
    }
    $net setDoNotTouch 1
    incr created
  }
}
puts "ties: $joined macro pins moved to $created ties of their own, one a macro and value"
