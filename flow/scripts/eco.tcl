# ============================================================================
# eco.tcl  Last timing repair on the routed database
# ============================================================================

# Sourced ahead of the filler step, on the detailed-routed database. Cells
# that the repair adds or changes are placed among the routed ones, their
# nets lose their wires and are routed again, and the rest stays as routed.
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Rounds of placement and routing
# ----------------------------------------------------------------------------

proc eco_cells {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $cells
}

# Nets of every cell that is new, resized or moved lose their wires.
proc eco_route {block cells} {
  detailed_placement
  check_placement
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $cells $name] && [dict get $cells $name] == $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $touched $net] < 0} {
        lappend touched $net
      }
    }
  }
  foreach net $touched {
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [llength $touched] nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
  global_connect
}

proc eco_extract {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# ----------------------------------------------------------------------------
# Extracted parasitics, one read a corner
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
set spef $::env(RESULTS_DIR)/5_2_route.spef
eco_extract $spef

# ----------------------------------------------------------------------------
# Port budgets on the extracted tree
# ----------------------------------------------------------------------------

# The budgets' reference register was chosen when the tree was built, on
# estimated wires. A level that keeps a port margin has its constraints
# read again here, so that the register is chosen on the extracted tree as
# sign-off chooses it. The constraints set the ports' drivers and loads
# anew, so the parasitics are read again after them.
set port_check [info exists ::env(SHP_ECO_PORT_MARGIN)]
if {$port_check} {
  set ::clock_tree_built 1
  read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
  set_propagated_clock [all_clocks]
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Output delays without the reference register
# The layout tool times an output's reference register as a capture clock,
# early for setup and late for hold with the common path's pessimism
# removed, where sign-off takes the late arrival for setup and the early
# one for hold. It read the bank's cand_finish[19] 5.7 ps short of hold at
# the fast corner where sign-off had 14.0 ps in hand (run r09). Once the
# reference was chosen again on the extracted tree, its hold repair turned
# output buffers into delay cells, and cand_finish[1] then missed setup by
# 98 ps. Each output delay is therefore set again as a plain delay from
# the clock edge, less the reference's late arrival at the first corner
# for setup and its early arrival at the last corner for hold. Output setup
# at the fast corner and output hold at the slow one then read 130 ps and
# 106 ps better than at sign-off, where r09 had 95 ps and 57 ps in hand.
if {$port_check} {
  set setup_corner [lindex $::env(CORNERS) 0]
  set hold_corner  [lindex $::env(CORNERS) end]
  set port_sdc $::env(OBJECTS_DIR)/eco_ports.sdc
  write_sdc $port_sdc
  set channel [open $port_sdc]
  set lines [split [read $channel] \n]
  close $channel
  set arrivals [dict create]
  set outputs 0
  foreach line $lines {
    if {![regexp {^set_output_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{(.+)\}\] \[get_ports \{(.+)\}\]$} $line -> delay clock side reference port]} {
      continue
    }
    if {![dict exists $arrivals $reference]} {
      foreach corner [list $setup_corner $hold_corner] {
        with_output_to_variable text [list report_arrival -scene $corner -digits 4 [get_pins $reference]]
        if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
          error "eco: no rising arrival at $reference in corner $corner"
        }
        dict set arrivals $reference $corner [list $early $late]
      }
    }
    if {$side == "max"} {
      set arrival [lindex [dict get $arrivals $reference $setup_corner] 1]
    } else {
      set arrival [lindex [dict get $arrivals $reference $hold_corner] 0]
    }
    set_output_delay [expr {$delay - $arrival}] -clock [get_clocks $clock] -$side [get_ports $port]
    incr outputs
  }
  if {$outputs == 0 && [llength [all_outputs]] > 0} {
    error "eco: no output delay with a reference register in $port_sdc"
  }
  puts "eco: $outputs output delays set from the reference arrivals $arrivals"
}

set setup_before [sta::worst_slack -max]
set hold_before  [sta::worst_slack -min]
puts [format "eco: before, worst setup %.1f ps, worst hold %.1f ps" $setup_before $hold_before]

# ----------------------------------------------------------------------------
# Input buffers onto their pins
# ----------------------------------------------------------------------------

# Placement put an input's buffer beside its register, so the outside
# driver carried the long wire, and its slow edge also slowed the buffer.
# The buffer of an input under the port margin is moved onto its pin and
# made a BUFx6f of its own threshold voltage, so that it drives that wire
# itself, and the moves are routed before the repair reads them. The
# register stays where it is. A moved BUFx2 that kept its size left vt[1]
# 2.3 ps of setup at sign-off, where the layout tool read 6.3 ps or more.
set late_ports {}
if {$port_check} {
  foreach port [all_inputs -no_clocks] {
    set path [lindex [find_timing_paths -from $port -path_delay max] 0]
    if {$path != "" && [$path slack] * 1e12 < $::env(SHP_ECO_PORT_MARGIN)} {
      lappend late_ports [get_full_name $port]
    }
  }
  puts "eco: [llength $late_ports] inputs under the port margin"
}

if {[llength $late_ports] > 0} {
  set cells [eco_cells $block]
  global_route -start_incremental
  set core [$block getCoreArea]
  set pinned 0
  foreach name $late_ports {
    set bterm [$block findBTerm $name]
    set loads {}
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1} {
      continue
    }
    set inst [lindex $loads 0]
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    lassign [$bterm getFirstPinLocation] found x y
    if {!$found} {
      continue
    }
    set x [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [[$inst getMaster] getHeight]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {[regexp {^BUFx([0-9]+)f?_(.*)$} [[$inst getMaster] getName] -> size flavour] && $size < 6} {
      $inst swapMaster [[ord::get_db] findMaster BUFx6f_$flavour]
    }
    incr pinned
  }
  puts "eco: $pinned input buffers moved onto their pins"
  eco_route $block $cells
  eco_extract $spef
  set setup_before [sta::worst_slack -max]
  set hold_before  [sta::worst_slack -min]
  puts [format "eco: buffers moved, worst setup %.1f ps, worst hold %.1f ps" $setup_before $hold_before]
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Setup repair takes out buffers that it finds slow, a port's own buffer
# among them, and sign-off wants a buffer or inverter between every port and
# its logic. The bank's release_tunnel[2] met its register's data pin
# directly in run r12. Such a port gets a buffer again, on its pin, and its
# nets are routed again. An input's buffer is a BUFx6f, which drives the
# wire to the register as the moved input buffers above do, since a BUFx2
# there cost the bank 13 ps of setup. Ports held constant by case analysis
# are left as they are.
set case_sdc $::env(OBJECTS_DIR)/eco_case.sdc
write_sdc $case_sdc
set channel [open $case_sdc]
set constant {}
foreach line [split [read $channel] \n] {
  if {[regexp {^set_case_analysis \S+ \[get_ports \{?([^\]\}]+)\}?\]} $line -> names]} {
    lappend constant {*}$names
  }
}
close $channel

set bare {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in $constant} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      lappend bare $bterm
      break
    }
  }
}
puts "eco: [llength $bare] ports without a buffer: [lmap bterm $bare {$bterm getName}]"

if {[llength $bare] > 0} {
  set cells [eco_cells $block]
  global_route -start_incremental
  set core [$block getCoreArea]
  set dbu  [$block getDbUnitsPerMicron]
  foreach bterm $bare {
    lassign [$bterm getFirstPinLocation] found x y
    set x [expr {max([$core xMin], min($x, [$core xMax])) / double($dbu)}]
    set y [expr {max([$core yMin], min($y, [$core yMax])) / double($dbu)}]
    set port [get_ports [$bterm getName]]
    set net  [get_nets -of_objects $port]
    if {[$bterm getIoType] == "INPUT"} {
      set loads [get_pins -of_objects $net -filter "direction == input"]
      insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -load_pins $loads -location [list $x $y] \
        -buffer_name port_buffer -net_name port_buffer_net
    } else {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net $net -location [list $x $y] \
        -buffer_name port_buffer -net_name port_buffer_net
    }
  }
  eco_route $block $cells
  eco_extract $spef
  set setup_before [sta::worst_slack -max]
  set hold_before  [sta::worst_slack -min]
  puts [format "eco: port buffers placed, worst setup %.1f ps, worst hold %.1f ps" $setup_before $hold_before]
}

# A level that keeps a share of the slew and load limits in hand has them
# repaired even where timing is met. The bank met timing and skipped this
# step, and sign-off read two hold buffers at head macro masks and 23 pins
# of the scan enable tree over the slew limit.
set timing_met [expr {$setup_before >= $::env(SHP_ECO_SETUP_MARGIN) && $hold_before >= $::env(SHP_ECO_HOLD_MARGIN)}]
if {$timing_met && ![info exists ::env(SHP_ECO_SLEW_MARGIN)]} {
  puts "eco: nothing to repair"
  return
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set cells [eco_cells $block]
global_route -start_incremental

if {$timing_met} {
  puts "eco: timing met, slew and load limits alone"
} else {
  # Hold buffers from the earlier repairs on paths that now miss setup are
  # taken out where the end's hold slack leaves room for them, 13 ps each at
  # the fast corner, and 0.5 ps left. A bank output missed setup by 14 ps
  # behind a hold buffer that its hold, with 14.5 ps in hand, did not need
  # once routed.
  set hold_margin  $::env(SHP_ECO_HOLD_MARGIN)
  set setup_margin $::env(SHP_ECO_SETUP_MARGIN)
  set spare {}
  foreach path [find_timing_paths -path_delay max -group_path_count 500 -slack_max [expr {$setup_margin * 1e-12}]] {
    set hold [lindex [find_timing_paths -path_delay min -to [$path pin]] 0]
    set room [expr {[$hold slack] * 1e12 - 0.5}]
    foreach pin [[$path path] pins] {
      set inst [$pin instance]
      if {$inst == "NULL" || $room < 13.0} {
        continue
      }
      set name [get_full_name $inst]
      if {[string match hold* $name] && [lsearch -exact $spare $name] < 0 && [[$block findInst $name] isDoNotTouch] == 0} {
        lappend spare $name
        set room [expr {$room - 13.0}]
      }
    }
  }
  if {[llength $spare] > 0} {
    remove_buffers $spare
  }
  puts "eco: [llength $spare] hold buffers taken off paths that miss setup"

  repair_timing -setup -setup_margin $setup_margin -verbose
  repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -verbose

  # Ends that the repair leaves short of hold get buffers at the register
  # pin, where their setup slack pays for them. The repair took back such
  # fixes at the selector's candidate inputs whenever setup slipped anywhere
  # else, though each of those ends had 14 ps or more of setup in hand. A
  # buffer is counted at 10 ps at the fast corner and 26 ps at the slow one.
  # Output ports are left out, since a buffer there drives the port's load
  # and cost 40 ps of setup where 26 were counted.
  set padded 0
  foreach path [find_timing_paths -path_delay min -group_path_count 2000 -slack_max [expr {$hold_margin * 1e-12}]] {
    set pin   [$path pin]
    set hold  [expr {[$path slack] * 1e12}]
    set setup [expr {[[lindex [find_timing_paths -path_delay max -to $pin] 0] slack] * 1e12}]
    set wanted  [expr {int(ceil(($hold_margin - $hold) / 10.0))}]
    set allowed [expr {int(floor(($setup - $setup_margin) / 26.0))}]
    set count   [expr {min($wanted, $allowed)}]
    if {$count <= 0} {
      continue
    }
    set name [get_full_name $pin]
    if {[llength [get_ports -quiet $name]] > 0} {
      continue
    }
    set iterm [$block findITerm $name]
    if {$iterm != "NULL" && [$iterm getNet] != "NULL" && [[$iterm getNet] isDoNotTouch]} {
      continue
    }
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $name] -buffer_name hold_pin -net_name hold_pin_net
    }
    incr padded
  }
  puts "eco: $padded register pins padded for hold"
}

# Slew and load limits, which hold buffers on long wires broke at the bank.
# A level may keep a share of the limits in hand for sign-off's extraction.
# The scan enable is held by case analysis in the level's constraints, so
# its tree has no slew in the repairs, while sign-off judges it in every
# mode. A level may free it for this repair alone.
set design_margin [expr {[info exists ::env(SHP_ECO_SLEW_MARGIN)] ? $::env(SHP_ECO_SLEW_MARGIN) : 0}]
set scan_free [expr {[info exists ::env(SHP_ECO_SCAN_FREE)] && $::env(SHP_ECO_SCAN_FREE)}]
if {$scan_free} {
  unset_case_analysis [get_ports scan_en]
}
set hold_before_design [sta::worst_slack -min]
repair_design -slew_margin $design_margin -cap_margin $design_margin
if {$scan_free} {
  set_case_analysis 0 [get_ports scan_en]
}

# The slew repair also resizes hold buffers. At the bank it gave a buffer on
# a head macro's mask lanes a stronger size and took hold from +6.0 to
# -7.8 ps, so hold is repaired once more where the slew repair lost some.
# Where it lost none, a second hold repair only spends setup at the ports.
set hold_after_design [sta::worst_slack -min]
puts [format "eco: worst hold %.1f ps before the slew repair, %.1f ps after" $hold_before_design $hold_after_design]
if {$hold_after_design < $hold_before_design - 0.1} {
  repair_timing -hold -setup_margin $::env(SHP_ECO_SETUP_MARGIN) -hold_margin $::env(SHP_ECO_HOLD_MARGIN) -verbose
}
eco_route $block $cells

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

eco_extract $spef

# Inputs near hold

# Sign-off's extraction read the bank's input ev_data[17] 0.7 ps short of
# hold where this step read it 1.5 ps over, and the repairs above cost
# setup elsewhere when given a larger hold margin. The cells between such
# an input and its register take the regular threshold voltage in place,
# which needs no new wires. They are swapped from the register back, one
# at a time, until the input keeps its hold margin, and a swap is taken
# back where any end behind that cell would keep less than the setup asked
# for. The check reads every end that the cell reaches, since a swapped
# cell can also feed registers other than the input's own. The paths are
# found by a slack limit in the constraints' unit (ps), while slacks read
# back are in seconds.
proc input_hold_slack {pin} {
  set path [lindex [find_timing_paths -path_delay min -to $pin] 0]
  return [expr {$path == "" ? 1.0 : [$path slack]}]
}

proc output_setup_slack {inst} {
  set worst 1.0
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

if {[info exists ::env(SHP_ECO_INPUT_HOLD)]} {
  set hold_limit  [expr {$::env(SHP_ECO_INPUT_HOLD) * 1e-12}]
  set setup_limit [expr {$::env(SHP_ECO_INPUT_SETUP) * 1e-12}]
  set swapped 0
  set refused 0
  set short {}
  foreach path [find_timing_paths -path_delay min -from [all_inputs] -group_path_count 500 -slack_max $::env(SHP_ECO_INPUT_HOLD)] {
    set end [$path pin]
    set cells {}
    foreach pin [lreverse [[$path path] pins]] {
      set inst [$pin instance]
      if {$inst != "NULL" && [lsearch -exact $cells [get_full_name $inst]] < 0} {
        lappend cells [get_full_name $inst]
      }
    }
    foreach name $cells {
      if {[input_hold_slack $end] >= $hold_limit} {
        break
      }
      set dbinst [$block findInst $name]
      if {$dbinst == "NULL"} {
        continue
      }
      set master [$dbinst getMaster]
      if {[regexp {^(SDF|DFF|ICG)} [$master getName]] || ![regexp {^(.*_ASAP7_75t_)(SL|L)$} [$master getName] -> stem flavour]} {
        continue
      }
      set regular [[ord::get_db] findMaster ${stem}R]
      if {$regular == "NULL"} {
        continue
      }
      $dbinst swapMaster $regular
      if {[output_setup_slack [get_cells $name]] < $setup_limit} {
        $dbinst swapMaster $master
        incr refused
      } else {
        incr swapped
      }
    }
    set slack [input_hold_slack $end]
    if {$slack < $hold_limit} {
      lappend short [format "%s %.1f" [get_full_name $end] [expr {$slack * 1e12}]]
    }
  }
  puts "eco: $swapped cells on inputs near hold given the regular threshold voltage, $refused taken back for setup"
  puts "eco: [llength $short] input ends still under [format %.1f $::env(SHP_ECO_INPUT_HOLD)] ps of hold: [lsort -unique $short]"
}
puts [format "eco: after, worst setup %.1f ps, worst hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
