# ============================================================================
# scan_stitch.tcl  Scan chains stitched by placed location
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set max_length 1024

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
# Chain order and stitching
# ----------------------------------------------------------------------------

# Chains run in serpentine bands of 5.4 um. A synchronizer's first stage is
# put right before its second, so that it feeds no other flop and never ends
# a chain.
set band [expr {round(5.4 * $dbu)}]
set stitched {}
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
  set sorted {}
  foreach entry [lsort -integer -index 1 [lsort -integer -index 0 $ordered]] {
    set inst [lindex $entry 2]
    if {[dict exists $first_stages [$inst getName]]} {
      lappend sorted [dict get $first_stages [$inst getName]]
    }
    lappend sorted $inst
  }

  set count [llength $sorted]
  set length [expr {($count + $chains - 1) / $chains}]
  # An overlong chain is stitched anyway, so that placement goes on, and the
  # floorplan check fails on it.
  if {$length > $max_length} {
    utl::warn FLW 953 "scan: $count flops on $domain need chains of $length, over $max_length"
  }

  for {set chain 0} {$chain < $chains} {incr chain} {
    set port [expr {$first + $chain}]
    set members [lrange $sorted [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]

    # Chain input
    set scan_in [$block findBTerm "scan_in\[$port\]"]
    if {$scan_in == "NULL"} {
      utl::error FLW 954 "scan: no port scan_in\[$port\]"
    }
    set previous [$scan_in getNet]
    if {$previous == "NULL"} {
      set previous [odb::dbNet_create $block "scan_in_$port"]
      $scan_in connect $previous
    }

    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set previous [net_of_output $inst QN]
    }

    # Chain output, replacing the tie that the netlist left on the port
    set scan_out [$block findBTerm "scan_out\[$port\]"]
    if {$scan_out == "NULL"} {
      utl::error FLW 955 "scan: no port scan_out\[$port\]"
    }
    set old_net [$scan_out getNet]
    if {$old_net != "NULL"} {
      set loads 0
      set ties {}
      foreach iterm [$old_net getITerms] {
        if {![$iterm isOutputSignal]} {
          incr loads
          continue
        }
        set driver [$iterm getInst]
        if {![regexp {^TIE(LO|HI)} [[$driver getMaster] getName]]} {
          utl::error FLW 956 "scan: scan_out\[$port\] is driven by [$driver getName], not a tie"
        }
        lappend ties $driver
      }
      $scan_out disconnect
      if {$loads == 0 && [llength [$old_net getBTerms]] == 0} {
        foreach tie $ties {
          odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $old_net
      }
    }
    $scan_out connect $previous
    puts "scan: chain $port on $domain, [llength $members] flops"
  }
}

foreach domain [dict keys $flops] {
  if {[lsearch -exact $stitched $domain] < 0} {
    utl::error FLW 957 "scan: [llength [dict get $flops $domain]] flops on $domain have no chain"
  }
}
