# ============================================================================
# clock_edges.tcl  Top clock tree lined up with the partition edges
# ============================================================================

# A path across a partition edge keeps 20.8 ps of the period for the skew
# between its own launch and capture clocks. The partitions' port registers
# stand at their own latency behind each partition clock pin, so the top's
# registers at each edge are given that latency as skew in the tree, from
# trial trees, and its clock gates at the edges a delay ahead of them.

set ::edge_limit 20.8

# ----------------------------------------------------------------------------
# Partition port latencies and view tables
# ----------------------------------------------------------------------------

# Each partition's table gives, for every data port, the late arrival range
# of the registers behind it, with no slew at its clock port.
proc read_port_table {path} {
  set ports [dict create]
  set handle [open $path]
  set ended 0
  foreach line [split [read $handle] "\n"] {
    set fields [split $line "\t"]
    switch -- [lindex $fields 0] {
      period - "" {}
      port {
        dict set ports [lindex $fields 1] [lrange $fields 2 3]
      }
      end {
        set ended 1
      }
      default {
        error "clock_edges: $path: unparsed line '$line'"
      }
    }
  }
  close $handle
  if {!$ended || [dict size $ports] == 0} {
    error "clock_edges: $path is cut short"
  }
  return $ports
}

# The view's late clock tree path against the slew at the clock pin
proc read_tree_path {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} \
          $text -> template values]} {
    error "clock_edges: $path has no clock tree path"
  }
  set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]+)"\)}]
  if {![regexp $pattern $text -> slews]} {
    error "clock_edges: $path has no template $template"
  }
  return [list [split $slews ,] [split $values ,]]
}

proc tree_path_at {table slew} {
  lassign $table slews values
  set last [expr {[llength $slews] - 1}]
  for {set index 0} {$index < $last} {incr index} {
    if {$slew <= [lindex $slews [expr {$index + 1}]]} {
      break
    }
  }
  set index [expr {min($index, $last - 1)}]
  set x0 [lindex $slews $index]
  set x1 [lindex $slews [expr {$index + 1}]]
  set y0 [lindex $values $index]
  set y1 [lindex $values [expr {$index + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

set ::edge_ports [dict create]
set ::edge_paths [dict create]
foreach {master table view} $::env(SHP_EDGE_VIEWS) {
  dict set ::edge_ports $master [read_port_table $table]
  dict set ::edge_paths $master [read_tree_path $view]
}

# ----------------------------------------------------------------------------
# Registers and clock gates at the edges
# ----------------------------------------------------------------------------

# Every register that a partition data pin reaches or is reached from, by
# query, with the partition ports it meets
proc edge_clock_pin {cell} {
  set master [get_property $cell ref_name]
  if {[dict exists $::edge_ports $master] || [string match fake* $master]} {
    return ""
  }
  set pins [get_pins -quiet -of_objects $cell -filter "is_clock"]
  if {[llength $pins] != 1 || [lmap clock [get_property $pins clocks] {get_name $clock}] ne "clk"} {
    return ""
  }
  return $pins
}

proc find_edge_ends {} {
  set ::edge_ends [dict create]
  set ::edge_gates [dict create]
  foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![dict exists $::edge_ports $master]} {
      continue
    }
    set instance [get_full_name $cell]
    set table [dict get $::edge_ports $master]
    foreach pin [get_pins -of_objects $cell] {
      set port [get_property $pin lib_pin_name]
      if {![dict exists $table $port]} {
        continue
      }
      if {[get_property $pin direction] eq "input"} {
        set others [get_fanin -to $pin -flat -startpoints_only -only_cells -trace_arcs enabled]
      } else {
        set others [get_fanout -from $pin -flat -endpoints_only -only_cells -trace_arcs enabled]
      }
      foreach other $others {
        set clock_pin [edge_clock_pin $other]
        if {$clock_pin eq ""} {
          continue
        }
        set name [get_full_name $clock_pin]
        if {[string match ICG* [get_property $other ref_name]]} {
          dict lappend ::edge_gates $name [list $instance $master $port]
        } else {
          dict lappend ::edge_ends $name [list $instance $master $port]
        }
      }
    }
  }
}

find_edge_ends
puts "clock_edges: [dict size $::edge_ends] registers and [dict size $::edge_gates] clock gates at the partition edges"

# ----------------------------------------------------------------------------
# Windows
# ----------------------------------------------------------------------------

# A partition's register stands at the arrival at its clock pin, plus the
# view's tree path at that pin's slew over the path with no slew, plus its
# own latency. Every end of the top must lie within the limit of each
# register that it meets.
proc edge_offsets {} {
  set offsets [dict create]
  foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![dict exists $::edge_paths $master]} {
      continue
    }
    set pin [get_pins [get_full_name $cell]/clk]
    set table [dict get $::edge_paths $master]
    dict set offsets [get_full_name $cell] [expr {[get_property $pin arrival_max_rise] \
      + [tree_path_at $table [get_property $pin slew_max_rise]] - [tree_path_at $table 0]}]
  }
  return $offsets
}

proc edge_window {partners offsets} {
  set low -1e9
  set high 1e9
  foreach partner $partners {
    lassign $partner instance master port
    lassign [dict get $::edge_ports $master $port] earliest latest
    set offset [dict get $offsets $instance]
    set low [expr {max($low, $offset + $latest - $::edge_limit)}]
    set high [expr {min($high, $offset + $earliest + $::edge_limit)}]
  }
  return [list $low $high]
}

# Worst distance of the ends from their windows, and each end's distance
# from the middle of its window
proc edge_misses {ends offsets} {
  set worst 0.0
  set misses [dict create]
  dict for {name partners} $ends {
    lassign [edge_window $partners $offsets] low high
    set arrival [get_property [get_pins $name] arrival_max_rise]
    set worst [expr {max($worst, $low - $arrival, $arrival - $high)}]
    dict set misses $name [expr {$arrival - ($low + $high) / 2.0}]
  }
  return [list $worst $misses]
}

# ----------------------------------------------------------------------------
# Latency of the registers at the edges
# ----------------------------------------------------------------------------

# The tree places a register without latency where the view places the
# partition's registers, at the view's tree path. Each register at an edge
# asks for the middle of its window over that path as skew, plus a bias
# that leaves the whole set a little late, since the tree moves as a whole
# with the latencies that it builds. The partitions' clock pins are then
# delayed to meet their registers once the tree is built.
proc edge_latency {partners} {
  set latest -1e9
  set earliest 1e9
  foreach partner $partners {
    lassign $partner instance master port
    lassign [dict get $::edge_ports $master $port] low high
    set latest [expr {max($latest, $high)}]
    set earliest [expr {min($earliest, $low)}]
    set path [tree_path_at [dict get $::edge_paths $master] 0]
    set bias $::env(SHP_EDGE_BIAS)
    if {[info exists ::env(SHP_EDGE_BIAS_$master)]} {
      set bias $::env(SHP_EDGE_BIAS_$master)
    }
  }
  return [expr {($latest + $earliest) / 2.0 - $path + $bias}]
}

# A gate at an edge and the registers behind it, which are often at the
# same edge, move together once the tree is built, so the gate drives them
# at a short, fixed delay and they ask for no latency of their own.
proc find_edge_gated {} {
  set ::edge_gated [dict create]
  set ::edge_gated_ends {}
  dict for {name partners} $::edge_gates {
    set output [get_pins -of_objects [get_cells -of_objects [get_pins $name]] -filter "direction == output"]
    set sinks {}
    foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      set sink [get_full_name $pin]
      if {[dict exists $::edge_ends $sink]} {
        lappend sinks $sink
      }
    }
    dict set ::edge_gated $name $sinks
    lappend ::edge_gated_ends {*}$sinks
  }
}

# A gate with many registers behind it is copied, and the copy drives
# the registers of one half of their span, so that each drives its own
# at a short delay. Both take the same clock, enable and test enable.
proc odb_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc split_edge_gate {name} {
  set block [ord::get_db_block]
  set gate [$block findInst [odb_name [get_full_name [get_cells -of_objects [get_pins $name]]]]]
  set output [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list [lindex [$iterm getAvgXY] 1] $iterm]
    }
  }
  set loads [lsort -real -index 0 $loads]
  set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy"]
  foreach pin {CLK ENA SE} {
    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set net [odb::dbNet_create $block "[$output getName]_copy"]
  $net setSigType CLOCK
  [$copy findITerm GCLK] connect $net
  set half [expr {[llength $loads] / 2}]
  foreach load [lrange $loads $half end] {
    set iterm [lindex $load 1]
    $iterm disconnect
    $iterm connect $net
  }

  # Each gate stands among its own registers
  foreach inst [list $gate $copy] part [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]] {
    set x 0
    set y 0
    foreach load $part {
      lassign [[lindex $load 1] getAvgXY] found load_x load_y
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
    }
    $inst setLocation [expr {int($x / [llength $part])}] [expr {int($y / [llength $part])}]
    $inst setPlacementStatus PLACED
  }
}

find_edge_gated
set split 0
dict for {name sinks} $::edge_gated {
  if {[llength $sinks] > $::env(SHP_EDGE_GATE_SINKS)} {
    split_edge_gate $name
    incr split
  }
}
if {$split > 0} {
  find_edge_ends
  find_edge_gated
}
dict for {name partners} $::edge_gates {
  replace_cell [get_cells -of_objects [get_pins $name]] $::env(SHP_EDGE_GATE_CELL)
}
puts "clock_edges: $split clock gates copied, [dict size $::edge_gates] at the edges"

set latencies {}
dict for {name partners} $::edge_ends {
  set gated 0
  dict for {gate sinks} $::edge_gated {
    if {$name in $sinks} {
      set gated 1
    }
  }
  if {!$gated} {
    lappend latencies [edge_latency $partners]
    set_clock_latency [lindex $latencies end] [get_pins $name]
  }
}
puts [format "clock_edges: latency asked at %d registers, %.1f to %.1f ps" [llength $latencies] \
        [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]

# ----------------------------------------------------------------------------
# Report by partition
# ----------------------------------------------------------------------------

# The partitions' clock pins stay where the tree balanced them against
# their views, which keeps the paths between partitions in hand, so the
# registers at each edge are only reported against their windows.
proc report_edge_registers {} {
  estimate_parasitics -placement
  set offsets [edge_offsets]
  foreach instance [lsort [dict keys $offsets]] {
    set ends [dict filter $::edge_ends script {name partners} {
      expr {[lsearch -index 0 $partners $instance] >= 0 && $name ni $::edge_gated_ends}
    }]
    lassign [edge_misses $ends $offsets] worst misses
    set late [expr {[tcl::mathop::+ {*}[dict values $misses]] / [dict size $misses]}]
    puts [format "clock_edges: %s, %d registers at the edge %.1f ps from the middle of their windows on the mean, at most %.1f ps outside" \
            $instance [dict size $ends] $late $worst]
  }
}

# ----------------------------------------------------------------------------
# Clock gates at the edges
# ----------------------------------------------------------------------------

# A gate's enable is captured at its own clock pin, which the tree places a
# gate's delay and more ahead of the registers. Once the tree is built,
# buffers go in ahead of each such pin, one at a time, until it reaches its
# window. The registers behind the gate move with it.
# The tree lands its registers at the edges a little late against the
# partitions as a whole, by the bias. All partition clock pins then get
# the same delay, a buffer at each pin at a time, until the registers
# stand in the middle of their windows on the mean, so that the paths
# between partitions keep the balance that the tree gave them.
proc align_edge_pins {} {
  set block [ord::get_db_block]
  set added 0
  for {set count 0} {$count < 8} {incr count} {
    estimate_parasitics -placement
    set offsets [edge_offsets]
    set ends [dict filter $::edge_ends script {name partners} {expr {$name ni $::edge_gated_ends}}]
    lassign [edge_misses $ends $offsets] worst misses
    set late [expr {[tcl::mathop::+ {*}[dict values $misses]] / [dict size $misses]}]
    if {$late < $::env(SHP_EDGE_AIM) + $::env(SHP_EDGE_STEP) / 2.0} {
      break
    }
    foreach instance [dict keys $offsets] {
      set iterm [[$block findInst $instance] findITerm clk]
      lassign [$iterm getAvgXY] found x y
      set micron [$block getDbUnitsPerMicron]
      insert_buffer -buffer_cell $::env(SHP_EDGE_DELAY_CELL) -load_pins [get_pins $instance/clk] \
        -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
        -buffer_name edge_delay -net_name edge_delay
      incr added
    }
  }
  puts [format "clock_edges: %d buffers ahead of the partition clock pins, registers at the edges %.1f ps from the middle of their windows on the mean" \
          $added $late]
}

proc edge_insert_delay {pin} {
  insert_buffer -buffer_cell $::env(SHP_EDGE_DELAY_CELL) -load_pins [get_pins $pin] \
    -buffer_name edge_delay -net_name edge_delay
  estimate_parasitics -placement
}

proc align_edge_gates {} {
  report_edge_registers

  # The tree may have copied a gate, so the gates are found again. Its
  # buffers behind each gate are taken out, so that the gate drives its
  # registers at its own delay alone.
  find_edge_ends
  set removed {}
  dict for {name partners} $::edge_gates {
    set output [get_pins -of_objects [get_cells -of_objects [get_pins $name]] -filter "direction == output"]
    foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
        lappend removed [get_full_name $cell]
      }
    }
  }
  if {[llength $removed] > 0} {
    remove_buffers {*}$removed
  }
  puts "clock_edges: [llength $removed] tree buffers behind [dict size $::edge_gates] clock gates taken out"
  find_edge_gated

  estimate_parasitics -placement
  set added 0
  dict for {name partners} $::edge_gates {
    set offsets [edge_offsets]
    set low -1e9
    set high 1e9
    foreach {pin pin_partners} [concat [list $name $partners] \
                                  [concat {*}[lmap sink [dict get $::edge_gated $name] {list $sink [dict get $::edge_ends $sink]}]]] {
      lassign [edge_window $pin_partners $offsets] window_low window_high
      set arrival [get_property [get_pins $pin] arrival_max_rise]
      set low [expr {max($low, $window_low - $arrival)}]
      set high [expr {min($high, $window_high - $arrival)}]
    }
    set aim [expr {max(0.0, ($low + $high) / 2.0)}]
    set start [get_property [get_pins $name] arrival_max_rise]
    for {set count 0} {$count < 12} {incr count} {
      if {[get_property [get_pins $name] arrival_max_rise] - $start >= $aim - $::env(SHP_EDGE_STEP) / 2.0} {
        break
      }
      edge_insert_delay $name
      incr added
    }
  }
  lassign [edge_misses $::edge_gates [edge_offsets]] worst misses
  puts [format "clock_edges: %d buffers ahead of %d clock gates, gates at most %.1f ps outside their windows" \
          $added [dict size $::edge_gates] $worst]
  lassign [edge_misses $::edge_ends [edge_offsets]] worst misses
  puts [format "clock_edges: registers at most %.1f ps outside their windows" $worst]

  # Estimated arrivals against their windows, for the run's record
  set offsets [edge_offsets]
  set handle [open $::env(RESULTS_DIR)/clock_edges.tsv w]
  puts $handle "# clock pin\tkind\tpartitions\tlate arrival\twindow from\twindow to (ps, slow, estimated wires)"
  foreach {kind ends} [list register $::edge_ends clock_gate $::edge_gates] {
    dict for {name partners} $ends {
      lassign [edge_window $partners $offsets] low high
      puts $handle [format "%s\t%s\t%s\t%.1f\t%.1f\t%.1f" $name $kind \
                      [join [lsort -unique [lmap partner $partners {lindex $partner 0}]] ,] \
                      [get_property [get_pins $name] arrival_max_rise] $low $high]
    }
  }
  close $handle
}
