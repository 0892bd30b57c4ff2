# ============================================================================
# scan_swap.tcl  Replace plain flops by SDFH scan flops
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set enable_port [$block findBTerm scan_en]
if {$enable_port == "NULL"} {
  utl::error FLW 941 "scan: no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net == "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# ----------------------------------------------------------------------------
# Swap by master
# ----------------------------------------------------------------------------

# SDFH has D, CLK and QN like DFFHQN and adds SE and SI. The database only
# swaps masters with equal pins, so each flop is rebuilt under its own name.
# Any other register (a Q-output or falling-edge flop, a latch) has no twin
# and stops the flow.
set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {^(DFF|DHL|DLL)} $name]} {
    continue
  }
  if {![regexp {^DFFHQNx([123])_(ASAP7_75t_.*)$} $name -> drive suffix]} {
    lappend refused "[$inst getName] ($name)"
    continue
  }
  set twin [$db findMaster "SDFHx${drive}_${suffix}"]
  if {$twin == "NULL"} {
    lappend refused "[$inst getName] ($name)"
    continue
  }
  set inst_name [$inst getName]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "${inst_name}_plain"
  set scan_flop [odb::dbInst_create $block $twin $inst_name]
  if {$scan_flop == "NULL"} {
    utl::error FLW 942 "scan: swap of $inst_name failed"
  }
  dict for {pin net} $nets {
    if {$net != "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  odb::dbInst_destroy $inst
  [$scan_flop findITerm SE] connect $enable_net
  incr swapped
}

if {[llength $refused] > 0} {
  utl::error FLW 943 "scan: [llength $refused] registers without a scan twin: [lrange $refused 0 4]"
}
puts "scan: $swapped flops swapped to SDFH, enable on [$enable_net getName]"
