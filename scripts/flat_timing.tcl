# ============================================================================
# flat_timing.tcl  Top and partitions timed as one design
# ============================================================================

set design       $::env(FLAT_DESIGN)
set partitions   $::env(FLAT_PARTITIONS)
set path_count   $::env(FLAT_PATH_COUNT)
set result_file  $::env(FLAT_RESULT)
set paths_file   $::env(FLAT_PATHS)
set results      [open $result_file w]

proc emit {args} {
  puts $::results [join $args "\t"]
  flush $::results
}

proc picoseconds {seconds} {
  format %.2f [expr {$seconds * 1e12}]
}

proc owner {name} {
  set first [lindex [split $name /] 0]
  if {$first in $::partitions && [string first / $name] > 0} {
    return $first
  }
  return $::design
}

# ============================================================================
# Libraries and netlists
# ============================================================================

# OpenROAD builds its database from the cells' abstracts and flattens the
# netlist at link unless told to keep the hierarchy, which the partitions'
# parasitics and boundary pins need.
set openroad [llength [info commands ::ord::get_db]]

if {$openroad} {
  foreach lef $::env(FLAT_LEF) {
    read_lef $lef
  }
}

foreach liberty $::env(FLAT_LIBERTY) {
  read_liberty $liberty
}

foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}

if {$openroad} {
  link_design -hier $design
} else {
  link_design $design
}

emit units [sta::unit_scale_suffix time]

# A cell that no Liberty file describes becomes an empty box at link, and
# every path through it would vanish from the report.
set missing [dict create]
foreach instance [get_cells -hierarchical *] {
  if {[$instance is_leaf] && [$instance liberty_cell] eq "NULL"} {
    dict incr missing [get_name [$instance cell]]
  }
}
dict for {cell count} $missing {
  emit blackbox $cell $count
}
if {[dict size $missing]} {
  error "cells without a Liberty view: [dict keys $missing]"
}

foreach partition $partitions {
  if {![llength [get_cells -quiet $partition]]} {
    error "partition instance $partition not found in $design"
  }
}

# ============================================================================
# Parasitics and constraints
# ============================================================================

# The top goes first. A partition read before it loses its boundary nets,
# because the top's networks then replace them instead of joining them at
# the partition pins.
proc read_parasitics {} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach {instance spef} $::env(FLAT_PARTITION_SPEFS) {
    read_spef -path $instance $spef
  }
}

read_parasitics

# The mode's constraints measure port budgets from the propagated clock
# arrival, which they take only once the tree is marked as built.
set ::clock_tree_built 1
source $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The constraints set port loads after the parasitics were read, and those
# nets keep the old load until the parasitics are read again.
read_parasitics

# Drivers without parasitics count only where their net has a load
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found \d+ unannotated drivers.*Found \d+ partially} $annotation]} {
  error "parasitics annotation report not understood"
}
set unannotated 0
set partial 0
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) partially} $line -> count]} {
    set partial $count
    break
  }
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  set loads 0
  if {[llength $net] && $net ne "NULL"} {
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  }
  if {$loads > 0} {
    incr unannotated
    emit unannotated $name $loads
  }
}
emit annotation $unannotated $partial

# ============================================================================
# Worst slack and total negative slack
# ============================================================================

foreach {check min_max} {setup max hold min} {
  set worst [sta::worst_slack_cmd $min_max]
  set total [sta::total_negative_slack_cmd $min_max]
  emit summary $check [picoseconds $worst] [picoseconds $total]
}

# ============================================================================
# Worst paths
# ============================================================================

# Clock and scan controls reach every register and carry no data
proc data_pins {partition} {
  set pins {}
  foreach pin [get_pins $partition/*] {
    if {[lindex [split [get_full_name $pin] /] end] ni {clk scan_en scan_mode}} {
      lappend pins $pin
    }
  }
  return $pins
}

set boundary {}
foreach partition $partitions {
  lappend boundary {*}[data_pins $partition]
}

# A path from or to a top port is timed against the mean clock arrival of
# every register in the flat design rather than of the top's own registers,
# so paths inside the design are also listed without them.
proc internal {ends} {
  set kept {}
  foreach end $ends {
    set start_pin [get_full_name [[[$end path] start_path] pin]]
    set end_pin   [get_full_name [$end pin]]
    if {[string first / $start_pin] > 0 && [string first / $end_pin] > 0} {
      lappend kept $end
    }
  }
  return $kept
}

proc emit_paths {check scope ends} {
  set rank 0
  foreach end [lrange $ends 0 [expr {$::path_count - 1}]] {
    incr rank
    set start_pin [get_full_name [[[$end path] start_path] pin]]
    set end_pin   [get_full_name [$end pin]]
    emit path $check $scope $rank [picoseconds [$end slack]] [picoseconds [$end clk_skew]] \
      [owner $start_pin] [owner $end_pin] $start_pin $end_pin
  }
}

proc emit_violations {check scope ends limit} {
  set total 0.0
  foreach end $ends {
    set total [expr {$total + [$end slack]}]
  }
  emit violations $check $scope [llength $ends] $limit [picoseconds $total]
}

set endpoint_limit 10000
set candidates     [expr {$path_count * 20}]

foreach {check min_max} {setup max hold min} {
  set ends [find_timing_paths -path_delay $min_max -sort_by_slack \
              -group_path_count $candidates -endpoint_path_count 1]
  emit_paths $check all $ends
  emit_paths $check internal [internal $ends]

  set ends [find_timing_paths -path_delay $min_max -sort_by_slack \
              -group_path_count $path_count -endpoint_path_count 1 -through $boundary]
  emit_paths $check boundary $ends

  set violations [find_timing_paths -path_delay $min_max -slack_max 0 \
                    -group_path_count $endpoint_limit -endpoint_path_count 1]
  emit_violations $check all $violations $endpoint_limit
  emit_violations $check internal [internal $violations] $endpoint_limit

  set violations [find_timing_paths -path_delay $min_max -slack_max 0 \
                    -group_path_count $endpoint_limit -endpoint_path_count 1 -through $boundary]
  emit_violations $check boundary $violations $endpoint_limit
}

report_checks -path_delay max -sort_by_slack -group_path_count $path_count \
  -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $paths_file
report_checks -path_delay min -sort_by_slack -group_path_count $path_count \
  -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $paths_file
report_checks -path_delay max -sort_by_slack -group_path_count $path_count -through $boundary \
  -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $paths_file
report_checks -path_delay min -sort_by_slack -group_path_count $path_count -through $boundary \
  -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $paths_file

# ============================================================================
# Clock arrival at the boundary registers
# ============================================================================

set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name [$pin instance]] $pin
}

proc arrival {instance min_max} {
  set vertex [lindex [[dict get $::clock_pins $instance] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise $min_max]
  if {$path eq "NULL"} {
    return {}
  }
  return [$path arrival]
}

proc emit_arrivals {partition side group instances} {
  set late {}
  set early {}
  foreach instance [lsort -unique $instances] {
    set arrival_max [arrival $instance max]
    set arrival_min [arrival $instance min]
    if {$arrival_max eq "" || $arrival_min eq ""} {
      continue
    }
    lappend late $arrival_max
    lappend early $arrival_min
  }
  set count [llength $late]
  if {$count == 0} {
    emit arrival $partition $side $group 0 - - - -
    return
  }
  set mean [expr {[tcl::mathop::+ {*}$late] / $count}]
  emit arrival $partition $side $group $count [picoseconds [tcl::mathfunc::min {*}$early]] \
    [picoseconds [tcl::mathfunc::min {*}$late]] [picoseconds $mean] [picoseconds [tcl::mathfunc::max {*}$late]]
}

# Registers of the top itself
set top_registers {}
dict for {instance pin} $clock_pins {
  if {[owner $instance] eq $design} {
    lappend top_registers $instance
  }
}
emit_arrivals $design inside all $top_registers

foreach partition $partitions {
  set inputs  {}
  set outputs {}
  foreach pin [data_pins $partition] {
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }

  set near {}
  set far  {}
  foreach cell [get_fanout -from $inputs -flat -endpoints_only -only_cells] {
    lappend near [get_full_name $cell]
  }
  foreach cell [get_fanin -to $outputs -flat -startpoints_only -only_cells] {
    lappend near [get_full_name $cell]
  }
  foreach cell [get_fanin -to $inputs -flat -startpoints_only -only_cells] {
    lappend far [get_full_name $cell]
  }
  foreach cell [get_fanout -from $outputs -flat -endpoints_only -only_cells] {
    lappend far [get_full_name $cell]
  }

  set inside {}
  foreach instance $near {
    if {[dict exists $clock_pins $instance] && [owner $instance] eq $partition} {
      lappend inside $instance
    }
  }
  emit_arrivals $partition inside $partition $inside

  set peers [dict create]
  foreach instance $far {
    if {[dict exists $clock_pins $instance] && [owner $instance] ne $partition} {
      dict lappend peers [owner $instance] $instance
    }
  }
  dict for {group instances} $peers {
    emit_arrivals $partition peer $group $instances
  }
}

# ============================================================================
# Clocks of the paths across partition edges
# ============================================================================

# Every register in a data pin's fanin reaches every register in its
# fanout through that pin, so these pairs are exactly the launch and
# capture registers of the paths that cross the edge. Only the functional
# sessions write them, since the tree is the same in every mode.
if {$::env(FLAT_CROSSINGS) ne ""} {
  set crossings [open $::env(FLAT_CROSSINGS) w]
  puts $crossings "units\t[sta::unit_scale_suffix time]"

  # A clock gate that takes its enable across an edge captures like a
  # register, although the register search leaves it out.
  proc clocked {cells} {
    set names {}
    foreach cell $cells {
      set name [get_full_name $cell]
      if {![dict exists $::clock_pins $name]} {
        set pins [get_pins -quiet -of_objects $cell -filter "is_clock"]
        if {[llength $pins] != 1} {
          continue
        }
        dict set ::clock_pins $name [lindex $pins 0]
        dict set ::clock_gates $name 1
      }
      lappend names $name
    }
    return [lsort -unique $names]
  }

  set clock_gates [dict create]
  set pairs       [dict create]
  set ends        [dict create]
  set searched    [dict create]
  foreach partition $partitions {
    foreach pin [data_pins $partition] {
      if {[get_property $pin direction] eq "input"} {
        set direction in
      } else {
        set direction out
      }
      dict incr searched "$partition\t$direction"
      set launches [clocked [get_fanin -to $pin -flat -startpoints_only -only_cells -trace_arcs enabled]]
      set captures [clocked [get_fanout -from $pin -flat -endpoints_only -only_cells -trace_arcs enabled]]
      foreach launch $launches {
        dict set ends $launch 1
        foreach capture $captures {
          dict set ends $capture 1
          dict set pairs "$partition\t$direction\t$launch\t$capture" 1
        }
      }
    }
  }

  # Arrivals of both ends
  puts $crossings "section\tregisters"
  foreach instance [lsort [dict keys $ends]] {
    set late  [arrival $instance max]
    set early [arrival $instance min]
    if {$late eq "" || $early eq ""} {
      error "no clock arrival at $instance"
    }
    set kind [expr {[dict exists $clock_gates $instance] ? "clock_gate" : "register"}]
    puts $crossings [join [list register $instance [owner $instance] $kind \
                             [picoseconds $late] [picoseconds $early]] "\t"]
  }

  puts $crossings "section\tpairs"
  foreach key [lsort [dict keys $pairs]] {
    puts $crossings "pair\t$key"
  }

  puts $crossings "section\tedges"
  dict for {edge count} $searched {
    set found 0
    foreach key [dict keys $pairs "$edge\t*"] {
      incr found
    }
    puts $crossings "edge\t$edge\t$count\t$found"
  }
  puts $crossings end
  close $crossings
}

emit end
close $results
