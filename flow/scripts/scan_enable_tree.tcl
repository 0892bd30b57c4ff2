# ============================================================================
# scan_enable_tree.tcl  Buffer tree of the scan enable
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set core  [$block getCoreArea]

# scan_en reaches every scan flop, clock gate and scan_out gate of the top
# and every partition's scan_en pin. Repair left it as a chain of buffers
# whose leaves drove 32 pins at 322.8 ps against the 320 ps limit (run r09).
# The sinks are split by location into groups of at most leaf_size pins
# within leaf_span, each driven by a buffer at its center, and the group
# buffers are grouped again by count until one group remains, which the
# input buffer drives. The tree's buffers are kept from repair, which
# otherwise took them out and hung 33 pins on one of its own, at 314.4 ps.
set dbu [$block getDbUnitsPerMicron]
set leaf_size   16
set leaf_span   [expr {40 * $dbu}]
set branch_size 8
set leaf_buffer   [$db findMaster BUFx4_ASAP7_75t_R]
set branch_buffer [$db findMaster BUFx8_ASAP7_75t_R]
if {$leaf_buffer == "NULL" || $branch_buffer == "NULL"} {
  utl::error FLW 961 "scan: no BUFx4_ASAP7_75t_R or BUFx8_ASAP7_75t_R in the libraries"
}

# The port buffering of placement passes over an input under case analysis,
# so scan_en gets its input buffer here, beside the port, and that buffer
# drives the tree.
set enable_port [$block findBTerm scan_en]
if {$enable_port == "NULL" || [$enable_port getNet] == "NULL"} {
  utl::error FLW 962 "scan: scan_en is not connected"
}
set port_net [$enable_port getNet]
set input_buffer [odb::dbInst_create $block $branch_buffer scan_enable_input]
set root_net [odb::dbNet_create $block scan_enable_root]

# Synthesis left buffers of its own on scan_en. They are taken out, and
# every pin behind them joins the new tree.
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {[regexp {^BUF} [[$inst getMaster] getName]] && ![$inst isDoNotTouch] && $output != "NULL"
        && [$output getNet] != "NULL" && [llength [[$output getNet] getBTerms]] == 0} {
      set inner [$output getNet]
      set sinks [concat $sinks [tree_sinks $inner]]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $inner
      incr ::scan_enable_removed
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}
set ::scan_enable_removed 0
foreach iterm [tree_sinks $port_net] {
  $iterm disconnect
  $iterm connect $root_net
}
puts "scan: $::scan_enable_removed buffers taken off scan_en"
[$input_buffer findITerm A] connect $port_net
[$input_buffer findITerm Y] connect $root_net
set pin_box [$enable_port getBBox]
$input_buffer setLocation [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [$branch_buffer getWidth])}] \
                          [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$branch_buffer getHeight])}]
$input_buffer setPlacementStatus PLACED
set tree_buffers [list $input_buffer]

proc location {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Halves a list of {x y iterm} along its wider side until each part holds
# at most size entries and spans at most span database units in x plus y.
proc split_groups {points size span} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] == 1 || ([llength $points] <= $size && $width + $height <= $span)} {
    return [list $points]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
         [split_groups [lrange $sorted $half end] $size $span]
}

set sinks {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks [concat [location $iterm] [list $iterm]]
  }
}
set sink_count [llength $sinks]

set level 0
set size $leaf_size
set span $leaf_span
set master $leaf_buffer
set points $sinks
while {$level == 0 || [llength $points] > $size} {
  set next {}
  set group_index 0
  foreach group [split_groups $points $size $span] {
    set name "scan_enable_${level}_$group_index"
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    foreach point $group {
      lassign $point px py iterm
      $iterm disconnect
      $iterm connect $net
      incr x $px
      incr y $py
    }
    set x [expr {$x / [llength $group] - [$master getWidth] / 2}]
    set y [expr {$y / [llength $group] - [$master getHeight] / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend tree_buffers $buffer
    set input [$buffer findITerm A]
    $input connect $root_net
    lappend next [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}] $input]
    incr group_index
  }
  puts "scan: scan_en level $level, [llength $next] [$master getName] driving [llength $points] pins"
  set points $next
  set size $branch_size
  set span [expr {[$core dx] + [$core dy]}]
  set master $branch_buffer
  incr level
}
puts "scan: scan_en tree of $level levels over $sink_count pins"
foreach buffer $tree_buffers {
  $buffer setDoNotTouch 1
}

global_connect

# The constraints hold scan_en and scan_mode, and repair passes over a
# constant net, so both are freed for the repair of slew and load that
# follows in this step alone, which may still buffer the tree's wires.
# Later steps read the constraints again. Sign-off judges slew on these
# nets all the same: the reset bypass net from scan_mode read 415.6 ps
# against 320 ps once, on a layout that this repair had not seen.
unset_case_analysis [get_ports {scan_en scan_mode}]
