# free track positions along one die edge, clear of supply wires on the pin layer
proc free_edge_tracks { edge layer_name from to } {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set die [$block getDieArea]
  set vertical [expr { $edge eq "top" || $edge eq "bottom" }]
  set grid [$block findTrackGrid $layer]
  set tracks [expr { $vertical ? [$grid getGridX] : [$grid getGridY] }]
  set clearance [expr { 2 * [$layer getPitch] + [$layer getWidth] / 2 }]
  set depth [expr { 2 * $dbu }]

  set blocked {}
  foreach net [$block getNets] {
    if { ![$net isSpecial] } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box getTechLayer] ne $layer } {
          continue
        }
        switch $edge {
          top { set near [expr { [$box yMax] >= [$die yMax] - $depth }] }
          bottom { set near [expr { [$box yMin] <= [$die yMin] + $depth }] }
          left { set near [expr { [$box xMin] <= [$die xMin] + $depth }] }
          right { set near [expr { [$box xMax] >= [$die xMax] - $depth }] }
        }
        if { !$near } {
          continue
        }
        if { $vertical } {
          lappend blocked [list [expr { [$box xMin] - $clearance }] [expr { [$box xMax] + $clearance }]]
        } else {
          lappend blocked [list [expr { [$box yMin] - $clearance }] [expr { [$box yMax] + $clearance }]]
        }
      }
    }
  }

  set low [expr { round($from * $dbu) }]
  set high [expr { round($to * $dbu) }]
  set free {}
  foreach track $tracks {
    if { $track < $low || $track > $high } {
      continue
    }
    set clear 1
    foreach span $blocked {
      if { $track >= [lindex $span 0] && $track <= [lindex $span 1] } {
        set clear 0
        break
      }
    }
    if { $clear } {
      lappend free $track
    }
  }
  return $free
}

# spread the ports in order over a stretch of one edge, one per free track at most
proc place_edge_pins { ports edge layer_name from to } {
  set count [llength $ports]
  if { $count == 0 } {
    return
  }
  set free [free_edge_tracks $edge $layer_name $from $to]
  set slots [llength $free]
  if { $slots < $count } {
    utl::error FLW 10 "$count pins on $edge from $from to $to, only $slots free tracks on $layer_name"
  }
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [$block getDieArea]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set width [expr { double([$layer getWidth]) / $dbu }]
  set length [expr { 4 * $width }]
  set index 0
  foreach port $ports {
    set slot [expr { $count == 1 ? $slots / 2 : round(double($index) * ($slots - 1) / ($count - 1)) }]
    set track [expr { double([lindex $free $slot]) / $dbu }]
    switch $edge {
      top { set location [list $track [expr { double([$die yMax]) / $dbu - $length / 2 }]] }
      bottom { set location [list $track [expr { double([$die yMin]) / $dbu + $length / 2 }]] }
      left { set location [list [expr { double([$die xMin]) / $dbu + $length / 2 }] $track] }
      right { set location [list [expr { double([$die xMax]) / $dbu - $length / 2 }] $track] }
    }
    set size [expr { $edge eq "top" || $edge eq "bottom" ? [list $width $length] : [list $length $width] }]
    place_pin -pin_name $port -layer $layer_name -location $location -pin_size $size
    incr index
  }
}

# port names of a bus in bit order, or a single port
proc port_bits { pattern } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    if { [string match $pattern [$bterm getName]] } {
      lappend names [$bterm getName]
    }
  }
  lsort -dictionary $names
}
