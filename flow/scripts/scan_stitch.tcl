# ============================================================================
# scan_stitch.tcl  Scan chains stitched by placed location
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set max_length 1024

set gate_master   [$db findMaster AND2x2_ASAP7_75t_R]
set buffer_name   [expr {[info exists ::env(SHP_SCAN_PORT_BUFFER)] ? $::env(SHP_SCAN_PORT_BUFFER) : "BUFx2_ASAP7_75t_R"}]
set buffer_master [$db findMaster $buffer_name]
if {$gate_master == "NULL" || $buffer_master == "NULL"} {
  utl::error FLW 958 "scan: no AND2x2_ASAP7_75t_R or $buffer_name in the libraries"
}
set enable_net [[$block findBTerm scan_en] getNet]
if {$enable_net == "NULL"} {
  utl::error FLW 959 "scan: scan_en is not connected"
}

# Clock port that reaches a clock pin, through buffers, inverters and
# clock gates.
proc clock_domain {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net == "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver == ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

proc net_of_output {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# A net left without loads loses its driver when that is a tie or a buffer,
# and a buffer's input net is pruned in turn.
proc prune_net {net port} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      return
    }
  }
  set upstream "NULL"
  if {$driver != ""} {
    set master [[$driver getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set upstream [[$driver findITerm A] getNet]
    } elseif {![regexp {^TIE(LO|HI)} $master]} {
      utl::error FLW 956 "scan: $port is driven by [$driver getName] ($master), not a tie"
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  if {$upstream != "NULL"} {
    prune_net $upstream $port
  }
}

# ----------------------------------------------------------------------------
# Scan flops by clock domain
# ----------------------------------------------------------------------------

set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_domain [$inst findITerm CLK]]
  if {$domain == ""} {
    utl::error FLW 951 "scan: no clock port found for [$inst getName]"
  }
  dict lappend flops $domain $inst
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# Chains run in serpentine bands of 5.4 um. A synchronizer's two stages form
# one unit, first stage ahead, and chains are cut only between units, so a
# first stage feeds no other flop and never ends a chain.
set band [expr {round(5.4 * $dbu)}]
set stitched {}
set chain_specs {}
foreach spec $::env(SHP_SCAN_CHAINS) {
  lassign [split $spec :] domain range
  lassign [split $range -] first last
  if {$last == ""} {
    set last $first
  }
  set chains [expr {$last - $first + 1}]
  if {![dict exists $flops $domain]} {
    utl::error FLW 952 "scan: no flops on $domain for chains $range"
  }
  lappend stitched $domain

  set ordered {}
  set first_stages [dict create]
  foreach inst [dict get $flops $domain] {
    set name [$inst getName]
    if {[regsub {\.stage0(\$_DFF_\w+)?$} $name {.stage1\1} partner] && [$block findInst $partner] != "NULL"} {
      dict set first_stages $partner $inst
      continue
    }
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 == 0 ? $x : -$x}]
    lappend ordered [list $row $key $inst]
  }
  set units {}
  # Sorted by position along the band first, then stably by band, so that
  # each band is walked whole before the next.
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $ordered]] {
    set inst [lindex $entry 2]
    if {[dict exists $first_stages [$inst getName]]} {
      lappend units [list [dict get $first_stages [$inst getName]] $inst]
    } else {
      lappend units [list $inst]
    }
  }

  set count [llength [dict get $flops $domain]]
  set length [expr {($count + $chains - 1) / $chains}]
  if {$length > $max_length} {
    utl::error FLW 953 "scan: $count flops on $domain need chains of $length, over $max_length"
  }

  # Units are dealt out in order, and a chain closes once it holds its share
  # of the flops.
  set members {}
  set current {}
  set taken 0
  set chain 0
  foreach unit $units {
    lappend current {*}$unit
    incr taken [llength $unit]
    if {$chain < $chains - 1 && $taken >= ($chain + 1) * $count / $chains} {
      lappend members $current
      set current {}
      incr chain
    }
  }
  lappend members $current
  foreach chain_members $members {
    if {[llength $chain_members] > $max_length} {
      utl::error FLW 953 "scan: a chain on $domain would hold [llength $chain_members] flops, over $max_length"
    }
  }
  lappend chain_specs [list $domain $first $members]
}

foreach domain [dict keys $flops] {
  if {[lsearch -exact $stitched $domain] < 0} {
    utl::error FLW 957 "scan: [llength [dict get $flops $domain]] flops on $domain have no chain"
  }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set gate_w [$gate_master getWidth]
set gate_h [$gate_master getHeight]

foreach spec $chain_specs {
  lassign $spec domain first members
  set port $first
  foreach chain_members $members {
    if {[llength $chain_members] == 0} {
      utl::error FLW 960 "scan: chain $port on $domain has no flops"
    }

    # Chain input
    set scan_in [$block findBTerm "scan_in\[$port\]"]
    if {$scan_in == "NULL"} {
      utl::error FLW 954 "scan: no port scan_in\[$port\]"
    }
    set port_net [$scan_in getNet]
    if {$port_net == "NULL"} {
      set port_net [odb::dbNet_create $block "scan_in_$port"]
      $scan_in connect $port_net
    }

    # A buffer takes the port, as at every other input, so that hold repair
    # can add delay behind it. Without it a chain's first flop missed hold
    # by 26 ps at the port. Setup repair took one such buffer out again, so
    # the port buffers are kept from repairs.
    set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$port"]
    [$in_buffer findITerm A] connect $port_net
    set previous [odb::dbNet_create $block "scan_in_buffered_$port"]
    [$in_buffer findITerm Y] connect $previous
    set pin_box [$scan_in getBBox]
    $in_buffer setLocation [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - $gate_w)}] \
                           [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - $gate_h)}]
    $in_buffer setPlacementStatus PLACED
    $in_buffer setDoNotTouch 1

    foreach inst $chain_members {
      [$inst findITerm SI] connect $previous
      set previous [net_of_output $inst QN]
    }

    # Netlist tie off the port
    set port_name "scan_out\[$port\]"
    set scan_out [$block findBTerm $port_name]
    if {$scan_out == "NULL"} {
      utl::error FLW 955 "scan: no port $port_name"
    }
    set old_net [$scan_out getNet]
    if {$old_net != "NULL"} {
      $scan_out disconnect
      prune_net $old_net $port_name
    }
    # A tie net that still feeds logic keeps the port's name after buffer
    # removal, and a netlist written later would join it to the port.
    set named [$block findNet $port_name]
    if {$named != "NULL"} {
      $named rename "scan_tie_$port"
    }

    # Gate at the port: scan_out is the chain end only while scan_en is high,
    # so that it is constant in functional mode and known after reset. A
    # buffer drives the port, as at every other output.
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$port"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $enable_net
    set gated_net [odb::dbNet_create $block "scan_out_gated_$port"]
    [$gate findITerm Y] connect $gated_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$port"]
    [$buffer findITerm A] connect $gated_net
    set out_net [odb::dbNet_create $block $port_name]
    [$buffer findITerm Y] connect $out_net
    $scan_out connect $out_net

    set pin_box [$scan_out getBBox]
    set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - $gate_w)}]
    set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - $gate_h)}]
    foreach inst [list $gate $buffer] {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    $buffer setDoNotTouch 1

    set last [lindex $chain_members end]
    puts "scan: chain $port on $domain, [llength $chain_members] flops, ends on [$last getName]"
    incr port
  }
}

# The gates come after the grid, so they are joined to the supplies here.
global_connect
