source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]

# constraints and the updated wires
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# barred cells
set banned {}
set channel [open $::env(PLATFORM_DIR)/banned_cells.txt]
foreach line [split [read $channel] \n] {
  if { $line ne "" } {
    lappend banned [lindex [split $line \t] 0]
  }
}
close $channel
set_dont_use [concat $::env(DONT_USE_CELLS) [lsearch -all -inline -not $banned *_SRAM]]

proc standard_cell { inst } {
  expr { [[$inst getMaster] getType] in {CORE CORE_TIEHIGH CORE_TIELOW} }
}

proc banned_instances { } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] in $::banned } {
      lappend found $inst
    }
  }
  return $found
}

proc report_counts { label } {
  set counts [dict create]
  foreach inst [banned_instances] {
    dict incr counts [[$inst getMaster] getName]
  }
  set total 0
  dict for {master count} $counts {
    utl::info FLW 100 "$label: $count of $master"
    incr total $count
  }
  utl::info FLW 101 "$label: $total banned instances"
  return $total
}

# start
set banned_before [report_counts "before"]
set start_places [dict create]
set start_banned [dict create]
set macro_places [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    dict set macro_places [$inst getName] "[$inst getLocation] [$inst getOrient]"
  }
  if { [standard_cell $inst] } {
    dict set start_places [$inst getName] "[$inst getLocation] [$inst getOrient]"
    if { [[$inst getMaster] getName] in $banned } {
      dict set start_banned [$inst getName] 1
    }
  }
}

remove_fillers
global_route -start_incremental

# slvt inverters and buffers of drive 1 and 2 go to lvt, whose cells have the same footprint
set swapped 0
foreach inst [banned_instances] {
  set master [[$inst getMaster] getName]
  if { [regexp {^(INV|BUF)x[12]_ASAP7_75t_SL$} $master] } {
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    replace_cell $inst [string map {_75t_SL _75t_L} $master]
    $inst setDoNotTouch $kept
    incr swapped
  }
}
utl::info FLW 102 "$swapped inverters and buffers moved from SLVT to LVT"

# four-input AOI and OAI gates become the AO or OA gate of the same inputs and an inverter
set compound {
  AOI22 {AO22x2 {}}
  AOI211 {AO211x2 {}}
  AOI31 {AO31x2 {}}
  OAI22 {OA22x2 {}}
  OAI211 {OA211x2 {}}
  OAI31 {OA31x2 {B B1}}
}
set touched_nets [dict create]
set free_insts {}
set split 0
foreach inst [banned_instances] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^((?:AOI|OAI)\d+)x\w+_ASAP7_75t_(R|L|SL)$} $master -> family vt] } {
    utl::error FLW 103 "[$inst getName]: no replacement for $master"
  }
  lassign [dict get $compound $family] gate pin_map
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" } {
      lappend connections [[$iterm getMTerm] getName] $net
      dict set touched_nets [$net getName] $net
    }
  }

  set kept [$inst isDoNotTouch]
  set replacement [odb::dbInst_create $block [$db findMaster ${gate}_ASAP7_75t_$vt] ${name}_eco]
  odb::dbInst_destroy $inst
  $replacement rename $name
  set middle [odb::dbNet_create $block eco_net_$split]
  dict set touched_nets [$middle getName] $middle
  foreach {pin net} $connections {
    if { $pin eq "Y" } {
      set output $net
    } else {
      [$replacement findITerm [expr { [dict exists $pin_map $pin] ? [dict get $pin_map $pin] : $pin }]] connect $net
    }
  }
  [$replacement findITerm Y] connect $middle

  # The inverter keeps the gate's threshold, except that SLVT inverters of this size are barred.
  set inverter_vt [expr { $vt eq "SL" ? "L" : $vt }]
  set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$inverter_vt] eco_inverter_$split]
  [$inverter findITerm A] connect $middle
  [$inverter findITerm Y] connect $output

  lassign $location x y
  $replacement setOrient $orient
  $replacement setLocation $x $y
  $replacement setPlacementStatus PLACED
  $replacement setDoNotTouch $kept
  $inverter setOrient $orient
  $inverter setLocation [expr { $x + [[$replacement getMaster] getWidth] }] $y
  $inverter setPlacementStatus PLACED
  lappend free_insts $replacement $inverter
  incr split
}
utl::info FLW 104 "$split AOI and OAI gates split into a gate and an inverter"
global_connect

# Every cell but the new and replaced ones is locked, so that legalizing moves only those.
proc legalize { free } {
  set locked {}
  set keep [dict create]
  foreach inst $free {
    dict set keep [$inst getName] 1
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && ![dict exists $keep [$inst getName]] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}
legalize $free_insts

# nets on a cell that changed or moved are routed again
proc drop_wires { nets } {
  foreach net $nets {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
}
foreach inst $free_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" } {
      dict set touched_nets [$net getName] $net
    }
  }
}
drop_wires [dict values $touched_nets]
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Each repair pass works on the global route's wires. The cells that it adds or resizes are legalized, and
# their nets are routed again.
proc repair_pass { body } {
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  uplevel 1 $body
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName] } {
      lappend changed $inst
    }
  }
  legalize $changed
  set nets [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" } {
        dict set nets [$net getName] $net
      }
    }
  }
  drop_wires [dict values $nets]
  global_route -end_incremental
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
  return [lmap inst $changed { $inst getName }]
}

# The timing repair removes buffers. At the top it took out the only buffer between mtn_rx_chan[0] and
# its logic (run r19), which sign-off rejects, so there the nets of the signal ports are held while the
# repairs run and every port keeps its buffer, whose size can still change. The slice's ECO passed
# sign-off without the hold and is left as it was.
set port_nets {}
if { $::env(DESIGN_NAME) eq "dalry_ssm" } {
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch] } {
      $net setDoNotTouch 1
      lappend port_nets $net
    }
  }
}

# repair on the new wires
set repaired [repair_pass {
  repair_design -slew_margin 10 -cap_margin 10
  # The frozen build's logic may change only by sizes, buffers, inverter pairs, clones and swaps of like
  # pins. Without -skip_pin_swap the repair also rebuilt cones of logic in the slice's clock recovery
  # (run r13), which the sign-off's frozen check rejects.
  repair_timing -setup -hold -setup_margin 10 -hold_margin 5 -skip_cell_moves -skip_pin_swap

  # The repairs see no edge on a net held constant. With the case values lifted, a second pass reaches the
  # test_mode and scan_en trees, where the added capacitance put five pins of the top 6 ps over the slew
  # limit (run r11).
  unset_case_analysis [get_ports {test_mode scan_en}]
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 [get_ports {test_mode scan_en}]
}]

# The slew pass and the global route after it moved delays that the timing repair had balanced, and left
# an MTN input path of the top 227 ps short on the global route's wires (run r17). A setup pass on those
# wires mends what they broke.
set repaired [concat $repaired [repair_pass {
  repair_timing -setup -setup_margin 10 -skip_cell_moves -skip_pin_swap
}]]
set repaired [lsort -unique $repaired]
utl::info FLW 105 "[llength $repaired] cells added or resized by repair"
foreach net $port_nets {
  $net setDoNotTouch 0
}

# routing and fill
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# counts
set banned_after [report_counts "after"]
set unbanned 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $start_places $name] || [dict exists $start_banned $name] } {
    continue
  }
  incr unbanned
  if { "[$inst getLocation] [$inst getOrient]" ne [dict get $start_places $name] } {
    incr moved
  }
}
foreach name [dict keys $start_places] {
  if { ![dict exists $start_banned $name] && [$block findInst $name] eq "NULL" } {
    incr unbanned
    incr moved
  }
}
set share [expr { 100.0 * $moved / max($unbanned, 1) }]

# macros stay where they are
set macros_moved 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && "[$inst getLocation] [$inst getOrient]" ne [dict get $macro_places [$inst getName]] } {
    incr macros_moved
  }
}

# results
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
write_sdc $::env(RESULTS_DIR)/6_final.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $::env(RESULTS_DIR)/6_final.spef
}

set summary [open $::env(REPORTS_DIR)/eco_summary.rpt w]
puts $summary "banned instances before: $banned_before"
puts $summary "banned instances after: $banned_after"
puts $summary "slvt inverters and buffers swapped: $swapped"
puts $summary "aoi and oai gates split: $split"
puts $summary "cells added or resized by repair: [llength $repaired]"
puts $summary [format "unbanned standard cells moved: %d of %d (%.2f%%, limit 15%%)" $moved $unbanned $share]
puts $summary "macros not at their fixed place: $macros_moved"
foreach scene [sta::scenes] {
  set corner [$scene name]
  with_output_to_variable setup { report_checks -path_delay max -scene $corner -format slack_only }
  with_output_to_variable hold { report_checks -path_delay min -scene $corner -format slack_only }
  puts $summary "== $corner\nsetup\n$setup\nhold\n$hold"
}
close $summary
puts [exec cat $::env(REPORTS_DIR)/eco_summary.rpt]

if { $banned_after > 0 || $share > 15.0 } {
  utl::error FLW 106 "the ECO leaves $banned_after banned instances and moves [format %.2f $share]% of the cells"
}
