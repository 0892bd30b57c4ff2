# ============================================================================
# port_registers.tcl  Output port registers moved beside their pins
# ============================================================================

# The placer puts a register that drives only an output port beside its
# fan-in, up to 125 um from the pin, and the wire then takes most of the
# port's 166.6 ps share. Every such register, with the buffers and
# inverters between it and the port, is moved onto its pin after global
# placement, ahead of the scan stitch and the legalizer. A register that
# also feeds other logic is left where it is: its port needs a copy of its
# own in the RTL.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc port_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc port_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Sinks of a net through buffers and inverters: ports by name, other pins
# as instance and pin, and the buffers passed on the way
proc sinks_of {net} {
  set ports {}
  set pins {}
  set buffers {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[port_buffer $inst]} {
        lappend buffers $inst
        lappend pending {*}[output_nets $inst]
      } else {
        lappend pins [list $inst [[$iterm getMTerm] getName]]
      }
    }
  }
  return [list $ports $pins $buffers]
}

# A load that only holds the register's own value, such as the multiplexer
# of a load enable, feeds nothing but that register
proc feeds_only {inst register} {
  foreach net [output_nets $inst] {
    lassign [sinks_of $net] ports pins buffers
    if {[llength $ports] > 0} {
      return 0
    }
    foreach pin $pins {
      if {[lindex $pin 0] != $register} {
        return 0
      }
    }
  }
  return 1
}

# ----------------------------------------------------------------------------
# Registers of the output ports
# ----------------------------------------------------------------------------

set moved 0
set shared {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] != "OUTPUT" || [$bterm getNet] == "NULL"} {
    continue
  }
  set port [$bterm getName]

  # Back from the port through buffers to the register
  set register ""
  set net [$bterm getNet]
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver [driver_of $net]
    if {$driver == ""} {
      break
    }
    set inst [$driver getInst]
    if {[port_register $inst]} {
      set register $inst
      break
    }
    if {![port_buffer $inst]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  if {$register == ""} {
    continue
  }

  # Every load of the register must be the port or hold the register
  set alone 1
  set path {}
  foreach net [output_nets $register] {
    lassign [sinks_of $net] ports pins buffers
    if {$ports != [list $port]} {
      set alone 0
    }
    foreach pin $pins {
      if {![feeds_only [lindex $pin 0] $register]} {
        set alone 0
      }
    }
    lappend path {*}$buffers
  }
  if {!$alone} {
    lappend shared $port
    continue
  }

  # Onto the pin, just inside the core
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  foreach inst [concat [list $register] $path] {
    set master [$inst getMaster]
    set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  incr moved
}

puts "ports: $moved output registers moved to their pins, [llength $shared] shared with other logic"
if {[llength $shared] > 0} {
  puts "ports: shared registers drive [lsort -dictionary $shared]"
}
