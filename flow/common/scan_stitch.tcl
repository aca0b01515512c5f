# chains by location: each chain takes a strip of the core, down one half and up the other,
# so that it starts and ends near the pins on the north edge
proc flop_location { inst } {
  set box [$inst getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

proc snake { flops band downward } {
  set rows [dict create]
  foreach inst $flops {
    lassign [flop_location $inst] x y
    dict lappend rows [expr { int($y / $band) }] [list $x $inst]
  }
  set keys [lsort -integer [dict keys $rows]]
  if { $downward } {
    set keys [lreverse $keys]
  }
  set order {}
  set eastward 1
  foreach key $keys {
    set row [lsort -real -index 0 [dict get $rows $key]]
    if { !$eastward } {
      set row [lreverse $row]
    }
    foreach entry $row {
      lappend order [lindex $entry 1]
    }
    set eastward [expr { !$eastward }]
  }
  return $order
}

proc output_net { iterm } {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_out]
    $iterm connect $net
  }
  return $net
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
source $::env(DESIGN_DIR)/../common/pins.tcl
source $::env(DESIGN_DIR)/../common/scan_ports.tcl
set inputs [port_bits scan_in*]
set outputs [port_bits scan_out*]
set chains [llength $inputs]

set flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    lappend flops [list [lindex [flop_location $inst] 0] $inst]
  }
}
set flops [lsort -real -index 0 $flops]
set total [llength $flops]
set band [expr { 5 * $dbu }]

for { set chain 0 } { $chain < $chains } { incr chain } {
  set first [expr { $total * $chain / $chains }]
  set last [expr { $total * ($chain + 1) / $chains - 1 }]
  set strip [lmap entry [lrange $flops $first $last] { lindex $entry 1 }]
  set half [expr { [llength $strip] / 2 }]
  set order [concat [snake [lrange $strip 0 [expr { $half - 1 }]] $band 1] \
    [snake [lrange $strip $half end] $band 0]]

  set scan_in [$block findBTerm [lindex $inputs $chain]]
  set previous [$scan_in getNet]
  if { $previous eq "NULL" } {
    set previous [odb::dbNet_create $block [$scan_in getName]]
    $scan_in connect $previous
  }
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net [$inst findITerm QN]]
  }

  # the scan output leaves its tie cell for the last flop
  end_chain_on_port [$block findBTerm [lindex $outputs $chain]] $previous
  utl::info FLW 23 "scan chain $chain: [llength $order] flops, [lindex $inputs $chain] to [lindex $outputs $chain]"
}

source $::env(DESIGN_DIR)/../common/scan_enable.tcl
