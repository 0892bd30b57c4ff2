# ============================================================================
# abstract.tcl  Partition LEF and one corner's timing view
# ============================================================================

# The view is timed from the level's own constraints, read again with
# TIMING_VIEWS set so that they leave out the port drivers.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb
set ::env(TIMING_VIEWS) 1

# Once the tree is built, the view carries its latency.
set built [expr {$::env(ABSTRACT_SOURCE) ni {2_floorplan 3_place}}]
if {$built} {
  set ::clock_tree_built 1
}
read_sdc $::env(SHP_VIEW_SDC)

# The view serves both modes of the level above, so scan_en is left free.
# Held at 0, it would cut the arc from clk through each chain's gate to
# scan_out, and the level above could not time its scan outputs. The level
# above holds scan_en in each mode, and the scan_out pins in func mode.
unset_case_analysis [get_ports scan_en]

if {$built} {
  set_propagated_clock [all_clocks]
}
# A routed level's view is timed on its extracted wires.
if {$::env(ABSTRACT_SOURCE) == "6_final"} {
  read_spef -corner [lindex $::env(CORNERS) 0] $::env(RESULTS_DIR)/6_final.spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# Each file is written beside its last copy and takes its place only where
# its content differs, so that a view written again from the same layout
# keeps its date and nothing downstream is rebuilt.
proc install {path} {
  set fresh $path.new
  if {[file exists $path]} {
    set handle [open $path rb]
    set old [read $handle]
    close $handle
    set handle [open $fresh rb]
    set new [read $handle]
    close $handle
    if {$old eq $new} {
      file delete $fresh
      puts "abstract: $path unchanged"
      return
    }
  }
  file rename -force $fresh $path
  puts "abstract: $path written"
}

set corner [lindex $::env(CORNERS) 0]
set_clock_latency -source 0 [all_clocks]
set view $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -scene $corner $view.new

# ----------------------------------------------------------------------------
# Port register latency
# ----------------------------------------------------------------------------

# Registers that a port reaches or is reached from, memories, clock gates
# and partitions aside. Clock and scan ports reach every register and are left out.
proc port_register_clock_pins {} {
  set quiet {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend quiet [get_full_name $source]
    }
  }
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name ni $quiet && ![string match scan_* $name]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match scan_* [get_full_name $port]]} {
      lappend outputs $port
    }
  }
  set cells {}
  if {[llength $inputs] > 0} {
    set cells [get_fanout -from $inputs -endpoints_only -only_cells -flat -trace_arcs enabled]
  }
  if {[llength $outputs] > 0} {
    set cells [concat $cells [get_fanin -to $outputs -startpoints_only -only_cells -flat -trace_arcs enabled]]
  }
  set pins {}
  foreach inst [lsort -unique $cells] {
    set master [get_property $inst ref_name]
    if {[string match fake* $master] || [string match ICG* $master] || [string match shp_* $master]} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $inst -filter "is_clock"] {
      lappend pins $pin
    }
  }
  return $pins
}

# The level above balances its tree to the clock tree paths of the view,
# which the model takes from the earliest and latest clock pins, memories
# included. Both paths are moved to the mean latency of the port registers
# on clk at this corner, midway between early and late, keeping their
# dependence on the clock slew. Those registers are the ends of every path
# across the partition edge, which the level above lines up with its own.
if {$built} {
  set latencies {}
  foreach pin [port_register_clock_pins] {
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {$clocks ne "clk"} {
      continue
    }
    lappend latencies [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
  }
  if {[llength $latencies] == 0} {
    puts "abstract: no port register on clk"
    exit 1
  }
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  set handle [open $view.new]
  set lines [split [read $handle] "\n"]
  close $handle
  set tree_path 0
  set edited {}
  foreach line $lines {
    if {[regexp {timing_type : (min|max)_clock_tree_path} $line]} {
      set tree_path 2
    } elseif {$tree_path > 0 && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail]} {
      set values [split $numbers ,]
      set first [lindex $values 0]
      set line "$head[join [lmap value $values {format %.2f [expr {$value - $first + $mean}]}] ,]$tail"
      incr tree_path -1
    }
    lappend edited $line
  }
  set handle [open $view.new w]
  puts -nonewline $handle [join $edited "\n"]
  close $handle
  puts [format "abstract: clock tree paths set to the mean port register latency, %.1f ps over %d registers (mean of all registers %.1f ps)" \
          $mean [llength $latencies] [mean_clock_arrival clk]]
}
install $view

# ----------------------------------------------------------------------------
# Port register latency by port
# ----------------------------------------------------------------------------

# The level above lines up its own registers at each edge with the
# registers behind each data port, so every such port lists the range of
# their late and early clock arrivals at this corner. Clock gates that take
# their enable from a port count as registers. The clock port is timed
# without a driver, as in the view above.
if {$built} {
  set table $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.ports
  set handle [open $table.new w]
  puts $handle [format "period\tclk\t%s" [get_property [get_clocks clk] period]]
  set quiet {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend quiet [get_full_name $source]
    }
  }
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $quiet || [string match scan_* $name]} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      set cells [get_fanout -from $port -endpoints_only -only_cells -flat -trace_arcs enabled]
    } else {
      set cells [get_fanin -to $port -startpoints_only -only_cells -flat -trace_arcs enabled]
    }
    set late {}
    set early {}
    foreach inst $cells {
      set master [get_property $inst ref_name]
      if {[string match fake* $master] || [string match shp_* $master]} {
        continue
      }
      set pins [get_pins -quiet -of_objects $inst -filter "is_clock"]
      if {[llength $pins] != 1 || [lmap clock [get_property $pins clocks] {get_name $clock}] ne "clk"} {
        continue
      }
      lappend late [get_property $pins arrival_max_rise]
      lappend early [get_property $pins arrival_min_rise]
    }
    if {[llength $late] > 0} {
      puts $handle [format "port\t%s\t%.2f\t%.2f\t%.2f\t%.2f" $name \
                      [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
                      [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
    }
  }
  puts $handle end
  close $handle
  install $table
}

write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef.new
install $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
