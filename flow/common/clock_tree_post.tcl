source $::env(DESIGN_DIR)/../common/stage_figures.tcl
set block [ord::get_db_block]

# Each memory gets a buffer of its own beside its clock pin, fed from the net that feeds the
# nearest leaf buffer of the register tree, so that it is clocked with the registers around it.
# Hung on the leaf net itself, the memory's pin load slowed the clock edge of the leaf's registers
# past the 60 ps that sign-off allows at the typical corner.
proc leaf_nets { } {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { ![$master isSequential] || [$master isBlock] } {
      continue
    }
    set clock [$inst findITerm CLK]
    if { $clock eq "NULL" || [$clock getNet] eq "NULL" } {
      continue
    }
    dict set leaves [[$clock getNet] getName] [$clock getNet]
  }
  return [dict values $leaves]
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# a leaf belongs to the tree of a root net when its drivers lead back to that net
proc on_tree { net root } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { $net eq $root } {
      return 1
    }
    set driver [net_driver $net]
    if { $driver eq "NULL" } {
      return 0
    }
    set input [[$driver getInst] findITerm A]
    if { $input eq "NULL" } {
      return 0
    }
    set net [$input getNet]
    if { $net eq "NULL" } {
      return 0
    }
  }
  return 0
}

if { [llength $::memory_clock_pins] > 0 } {
  set leaves [leaf_nets]
  foreach entry $::memory_clock_pins {
    lassign $entry iterm root
    lassign [$iterm getAvgXY] found x y
    set best NULL
    set best_distance 1e18
    foreach net $leaves {
      set driver [net_driver $net]
      if { $driver eq "NULL" || ![on_tree $net $root] } {
        continue
      }
      lassign [$driver getAvgXY] found_driver dx dy
      set distance [expr { abs($dx - $x) + abs($dy - $y) }]
      if { $distance < $best_distance } {
        set best $net
        set best_distance $distance
      }
    }
    if { $best eq "NULL" } {
      $iterm connect $root
      utl::warn FLW 82 "[[$iterm getInst] getName] clocked from the root, no leaf found"
      continue
    }
    set leaf_buffer [[net_driver $best] getInst]
    set feed [[$leaf_buffer findITerm A] getNet]
    set name [string map {. _ \\ "" [ _ ] _} [[$iterm getInst] getName]]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_${name}]
    set net [odb::dbNet_create $block clknet_${name}]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    set master [$buffer getMaster]
    $buffer setLocation [expr { round($x) - [$master getWidth] / 2 }] [expr { round($y) - [$master getHeight] / 2 }]
    $buffer setPlacementStatus PLACED
    utl::info FLW 81 "[[$iterm getInst] getName] clocked by its own [$master getName] from [$feed getName]"
  }
  global_connect
}

# Port budgets follow the tree's mean arrival, so the constraints are read again now that it stands.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage_figures 4_cts
