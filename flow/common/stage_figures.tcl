proc capture { args } {
  with_output_to_variable text $args
  return $text
}

# slack, clock tree and area of a stage, written to REPORTS_DIR/NAME_figures.rpt
proc report_stage_figures { name } {
  set text ""
  foreach scene [sta::scenes] {
    set corner [$scene name]
    append text "== $corner\n"
    append text "setup\n" [capture report_checks -path_delay max -scene $corner -format slack_only]
    append text "hold\n" [capture report_checks -path_delay min -scene $corner -format slack_only]
    append text [capture report_clock_skew -setup -scenes $corner]
    append text [capture report_clock_skew -hold -scenes $corner]
    append text [capture report_clock_latency -scenes $corner]
  }
  append text "== all corners\n"
  append text [capture report_tns -max] "\n"
  append text [capture report_tns -min] "\n"
  append text [capture report_design_area]
  append text [capture report_check_types -max_slew -max_capacitance -max_fanout -violators]
  append text [capture report_checks -path_delay max -group_path_count 10 -format end]
  append text [capture report_checks -path_delay min -group_path_count 10 -format end]
  append text [capture report_checks -path_delay max -fields {capacitance slew fanout}]
  append text [capture report_checks -path_delay min -fields {capacitance slew fanout}]

  set channel [open $::env(REPORTS_DIR)/${name}_figures.rpt w]
  puts -nonewline $channel $text
  close $channel
}

proc ports_except { ports patterns } {
  set kept {}
  foreach port $ports {
    set name [get_full_name $port]
    if { [lsearch -exact [lmap pattern $patterns { string match $pattern $name }] 1] < 0 } {
      lappend kept $port
    }
  }
  return $kept
}

# clock arrival at the registers on port paths against the mean of all registers, for each corner
proc report_port_registers { clock name } {
  if { [info commands ::clock_arrival::sinks] eq "" } {
    source $::env(SDC_HELPER)
  }
  set ::clock_tree_built 1
  set control {core_clk apb_pclk core_rst_n apb_* scan_* test_mode}
  set inputs [ports_except [all_inputs] $control]
  set outputs [ports_except [all_outputs] $control]
  set port_cells [dict create]
  foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
      [get_fanin -to $outputs -startpoints_only -only_cells]] {
    dict set port_cells [get_full_name $cell] 1
  }

  set text ""
  dict for {corner pins} [::clock_arrival::sinks $clock] {
    set mean [::clock_arrival::mean $pins]
    set worst 0.0
    set worst_pin ""
    set count 0
    set beyond 0
    dict for {pin time} $pins {
      if { ![dict exists $port_cells [get_full_name [$pin instance]]] } {
        continue
      }
      incr count
      set gap [expr { abs($time - $mean) }]
      if { $gap > 30.0 } {
        incr beyond
      }
      if { $gap >= $worst } {
        set worst $gap
        set worst_pin [get_full_name $pin]
      }
    }
    append text [format "%s %s: mean arrival %.1f ps over %d registers; %d port registers, farthest %.1f ps (%s), %d beyond 30 ps\n" \
      $clock $corner $mean [dict size $pins] $count $worst $worst_pin $beyond]
  }
  set channel [open $::env(REPORTS_DIR)/${name}_port_registers.rpt w]
  puts -nonewline $channel $text
  close $channel
  puts -nonewline $text
}
