# libraries of one corner
foreach file $::env(FLAT_TIMING_LIBS) {
  read_liberty $file
}

# both levels, linked from Liberty for timing alone
read_verilog $::env(FLAT_TIMING_SLICE_NETLIST)
read_verilog $::env(FLAT_TIMING_TOP_NETLIST)
link_design dalry_ssm

# parasitics of the top, then the slice's file at each instance
set slices [get_cells -filter "ref_name == ssm_slice" *]
puts "flat slices [llength $slices]"
read_spef $::env(FLAT_TIMING_TOP_SPEF)
foreach slice $slices {
  read_spef -path [get_full_name $slice] $::env(FLAT_TIMING_SLICE_SPEF)
}

# unannotated drivers
# A carry output that drives nothing has no wire in the SPEF, so only drivers with loads count.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set section none
set listed {}
set loaded 0
set dangling 0
set partial 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if { [regexp {^Found (\d+) unannotated} $name -> count] } {
    set section unannotated
    dict set listed unannotated $count
    continue
  } elseif { [regexp {^Found (\d+) partially} $name -> count] } {
    set section partial
    dict set listed partial $count
    continue
  } elseif { $name eq "" || $section eq "none" } {
    continue
  }
  if { $section eq "partial" } {
    incr partial
    puts "flat partial $name"
    continue
  }
  set pin [get_pins -quiet $name]
  if { $pin eq "" } {
    set pin [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $pin]
  if { $net ne "" && [llength [get_pins -quiet -of_objects $net]] > 1 } {
    incr loaded
    puts "flat unannotated $name"
  } else {
    incr dangling
  }
}
if { [dict size $listed] != 2 || [dict get $listed unannotated] != $loaded + $dangling
     || [dict get $listed partial] != $partial } {
  error "report_parasitic_annotation gave a list that does not match its counts"
}
puts "flat annotation loaded $loaded partial $partial dangling $dangling"

# constraints of the mode, counted from the built tree
# Flat, the mean clock arrival that the port budgets count from takes in every slice register as
# well as the top's, which sign-off of the top, with the slices as boxes, does not. The two means
# differ by a few picoseconds.
set ::clock_tree_built 1
read_sdc $::env(FLAT_TIMING_SDC)
set_propagated_clock [all_clocks]
foreach clock [all_clocks] {
  set reference [dict get [at_mean_arrival [get_full_name $clock]] -reference_pin]
  puts "flat reference [get_full_name $clock] [get_full_name $reference]"
}

# The memories have a typical view only, so their delays are derated by 10% each way.
set memories [get_lib_cells */fakeram7_*]
set_timing_derate -cell_delay -early 0.90 $memories
set_timing_derate -cell_delay -late 1.10 $memories
puts "flat memories [llength $memories]"

# slice pins in mission mode
# The top's reset exception ends at the slices' pins, which are hierarchical here, so it matches no
# path. It is set again through those pins, for the top's reason: a slice releases its reset
# through its own synchronizer, so the tree register's path is bounded to one period with no
# removal check. The scan inputs need nothing more, since each reaches only an SI pin, which the
# mode already cuts for setup.
if { $::env(FLAT_TIMING_MODE) eq "func" } {
  set slice_resets [get_pins u_slice*/core_rst_n]
  set reset_tree [get_cells u_reset_control.g_tree*]
  set_max_delay 941 -ignore_clock_latency -from $reset_tree -through $slice_resets
  set_false_path -hold -from $reset_tree -through $slice_resets
}

# path groups by level
set top_cells {}
foreach cell [get_cells *] {
  if { [get_property $cell ref_name] ne "ssm_slice" } {
    lappend top_cells $cell
  }
}
group_path -name top -from [concat $top_cells [all_inputs]] -to [concat $top_cells [all_outputs]]
foreach slice $slices {
  set inside [get_cells [get_full_name $slice]/*]
  group_path -name [get_full_name $slice] -from $inside -to $inside
}

# a path is inside a slice when it starts and ends in the same one
proc level { from to } {
  set from_slice [regexp -inline {^u_slice\d+/} $from]
  set to_slice [regexp -inline {^u_slice\d+/} $to]
  if { $from_slice eq "" && $to_slice eq "" } {
    return top
  } elseif { $from_slice eq $to_slice } {
    return inside
  }
  return boundary
}

# figures of each side
foreach side {max min} {
  set failing {}
  foreach end [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    set to [get_full_name [get_property $end endpoint]]
    if { $slack < 0 && (![dict exists $failing $to] || $slack < [lindex [dict get $failing $to] 0]) } {
      dict set failing $to [list $slack [level [get_full_name [get_property $end startpoint]] $to]]
    }
  }
  set counts {top 0 boundary 0 inside 0}
  foreach entry [dict values $failing] {
    dict incr counts [lindex $entry 1]
  }
  puts "flat side $side worst [worst_slack -$side] tns [total_negative_slack -$side] failing [dict size $failing] $counts"

  set ends {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
    set from [get_full_name [get_property $end startpoint]]
    set to [get_full_name [get_property $end endpoint]]
    lappend ends [list [get_property $end slack] [level $from $to] $from $to]
  }
  set levels {}
  set shown {}
  foreach entry [lsort -real -index 0 $ends] {
    lassign $entry slack kind from to
    if { ![dict exists $levels $kind] } {
      dict set levels $kind 1
      puts "flat level $side $kind $slack $from $to"
    }
    if { [dict size $shown] < 5 && ![dict exists $shown $to] } {
      dict set shown $to 1
      puts "flat end $side $slack $kind $from $to"
    }
  }
}

# worst path of each group
set reports $::env(FLAT_TIMING_REPORTS)
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 2 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 2 > $reports/hold.rpt
report_check_types -violators -max_delay -min_delay -recovery -removal -digits 2 > $reports/violators.rpt
puts "flat done"
