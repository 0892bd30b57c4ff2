# ============================================================================
# port_clocks.tcl  Clock arrival at the port registers, one corner
# ============================================================================

# Inputs come from the environment: TARGETS_LEVEL, TARGETS_CORNER,
# TARGETS_LEFS, TARGETS_LIBS, TARGETS_DEF, TARGETS_SPEF, TARGETS_SDC,
# TARGETS_BLOCKS (patterns of masters that are not registers),
# TARGETS_PARTITIONS and TARGETS_OUT.

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------

foreach lef $::env(TARGETS_LEFS) {
  read_lef $lef
}
foreach lib $::env(TARGETS_LIBS) {
  read_liberty $lib
}
# A layout without its SPEF would be timed with no wires, and its arrivals
# would look balanced, so a missing file stops the run.
foreach input [list $::env(TARGETS_DEF) $::env(TARGETS_SPEF)] {
  if {![file exists $input]} {
    puts "port_clocks: cannot read $input"
    exit 2
  }
}
read_def $::env(TARGETS_DEF)
if {[llength [get_cells -quiet *]] == 0} {
  puts "port_clocks: no instances in $::env(TARGETS_DEF)"
  exit 2
}

read_spef $::env(TARGETS_SPEF)

foreach sdc $::env(TARGETS_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Clock and test ports reach every register, so they start no port path.
set quiet_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend quiet_ports [get_full_name $source]
  }
}
set inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {[lsearch -exact $quiet_ports $name] < 0 && ![string match scan_* $name]} {
    lappend inputs $port
  }
}
set outputs {}
foreach port [all_outputs] {
  if {![string match scan_* [get_full_name $port]]} {
    lappend outputs $port
  }
}

proc excluded {master patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

proc registers {cells blocks} {
  set found {}
  foreach inst $cells {
    if {[excluded [get_property $inst ref_name] $blocks]} {
      continue
    }
    if {[llength [get_pins -quiet -of_objects $inst -filter "is_clock"]] > 0} {
      lappend found $inst
    }
  }
  return $found
}

# Registers that a set of pins reaches, or is reached from, through logic
proc port_registers {inputs outputs blocks} {
  set found {}
  if {[llength $inputs] > 0} {
    set found [registers [get_fanout -from $inputs -endpoints_only -only_cells -flat -trace_arcs enabled] $blocks]
  }
  if {[llength $outputs] > 0} {
    set found [concat $found \
                 [registers [get_fanin -to $outputs -startpoints_only -only_cells -flat -trace_arcs enabled] $blocks]]
  }
  return $found
}

set groups [list port [port_registers $inputs $outputs $::env(TARGETS_BLOCKS)]]

# At the top every partition instance adds the registers that face it, and
# the arrival at its own clock pin.
set block_clocks {}
foreach inst [get_cells *] {
  if {[lsearch -exact $::env(TARGETS_PARTITIONS) [get_property $inst ref_name]] < 0} {
    continue
  }
  set block_inputs {}
  set block_outputs {}
  foreach pin [get_pins -of_objects $inst] {
    if {[string match scan_* [get_property $pin lib_pin_name]]} {
      continue
    }
    if {[get_property $pin is_clock]} {
      lappend block_clocks $pin
    } elseif {[get_property $pin direction] eq "input"} {
      lappend block_inputs $pin
    } else {
      lappend block_outputs $pin
    }
  }
  lappend groups "partition:[get_full_name $inst]:[get_property $inst ref_name]" \
    [port_registers $block_outputs $block_inputs $::env(TARGETS_BLOCKS)]
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

set out [open $::env(TARGETS_OUT) w]
puts $out "# level $::env(TARGETS_LEVEL) corner $::env(TARGETS_CORNER)"

# Periods give the time unit of the figures below
foreach clock [all_clocks] {
  puts $out [format "period\t%s\t%s" [get_name $clock] [get_property $clock period]]
}

proc arrival_line {kind pin} {
  set clocks {}
  foreach clock [get_property $pin clocks] {
    lappend clocks [get_name $clock]
  }
  return [format "%s\t%s\t%s\t%s\t%s" $kind [get_full_name $pin] [join $clocks ","] \
            [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

set count 0
foreach {kind cells} $groups {
  foreach inst [lsort -unique $cells] {
    foreach pin [get_pins -of_objects $inst -filter "is_clock"] {
      puts $out [arrival_line $kind $pin]
      incr count
    }
  }
}
foreach pin $block_clocks {
  puts $out [arrival_line block_clock $pin]
}

# Each clock port's first loads carry the port driver that the SDC models.
# A partition's registers count from its clock pin at the top, where the
# top's own driver and wires already stand, so the boundary spread takes
# this arrival off them.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set late {}
    set early {}
    set name [get_full_name $source]
    foreach pin [get_fanout -from $source -pin_levels 1 -flat] {
      if {[get_full_name $pin] ne $name} {
        lappend late [get_property $pin arrival_max_rise]
        lappend early [get_property $pin arrival_min_rise]
      }
    }
    if {[llength $late] > 0} {
      puts $out [format "clock_port\t%s\t%s\t%s\t%s" [get_full_name $source] [get_name $clock] \
                   [tcl::mathfunc::min {*}$late] [tcl::mathfunc::min {*}$early]]
    }
  }
}
close $out
puts "port_clocks: $count register clock pins, [llength $block_clocks] partition clock pins"
