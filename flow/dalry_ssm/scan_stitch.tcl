# top chain k: slice k/2's chain k mod 2, then a share of the top's core registers near it; the
# APB registers head the last chain behind a lockup latch
source $::env(DESIGN_DIR)/../common/pins.tcl
source $::env(DESIGN_DIR)/../common/scan_ports.tcl

set block [ord::get_db_block]

proc clock_port { iterm } {
  set net [$iterm getNet]
  while { $net ne "NULL" } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if { $input eq "NULL" } {
      set input [$inst findITerm A]
    }
    if { $input eq "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc center { inst } {
  set box [$inst getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

proc snake_order { entries } {
  set rows [dict create]
  foreach entry $entries {
    lassign $entry x y inst
    dict lappend rows [expr { int($y / 5000) }] [list $x $inst]
  }
  set order {}
  set eastward 1
  foreach key [lsort -integer [dict keys $rows]] {
    set row [lsort -real -index 0 [dict get $rows $key]]
    if { !$eastward } {
      set row [lreverse $row]
    }
    foreach item $row {
      lappend order [lindex $item 1]
    }
    set eastward [expr { !$eastward }]
  }
  return $order
}

proc output_net { iterm } {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] [[$iterm getInst] getName]_scan_out]
    $iterm connect $net
  }
  return $net
}

set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set entry [concat [center $inst] $inst]
  switch [clock_port [$inst findITerm CLK]] {
    core_clk { lappend core_flops $entry }
    apb_pclk { lappend apb_flops $entry }
    default { utl::warn FLW 40 "[$inst getName] is on no known clock, left out of the chains" }
  }
}

# each chain has an anchor at the pin edge of its slice, west half for the first chain and east
# half for the second; chains without a slice take the east column. The registers, sorted by x,
# are dealt out in equal strips to the chains sorted by their anchors.
set inputs [port_bits scan_in*]
set outputs [port_bits scan_out*]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set anchors {}
for { set chain 0 } { $chain < [llength $inputs] } { incr chain } {
  set slice [$block findInst u_slice[expr { $chain / 2 }]]
  if { $slice eq "NULL" } {
    lappend anchors [list [expr { [$die xMax] - 50 * $dbu }] $chain]
  } else {
    set box [$slice getBBox]
    lappend anchors [list [expr { [$box xMin] + ($chain % 2 * 2 + 1) * [$box dx] / 4 }] $chain]
  }
}
set anchors [lsort -integer -index 0 $anchors]
set sorted [lsort -real -index 0 $core_flops]
set total [llength $sorted]
set count [llength $anchors]
set shares [dict create]
for { set index 0 } { $index < $count } { incr index } {
  set chain [lindex $anchors $index 1]
  dict set shares $chain [lrange $sorted [expr { $total * $index / $count }] \
    [expr { $total * ($index + 1) / $count - 1 }]]
}

set last_chain [expr { [llength $inputs] - 1 }]
for { set chain 0 } { $chain <= $last_chain } { incr chain } {
  # A slice's scan pins stay as the RTL connects them, the input on the top's scan input, so the
  # top's share follows the slice's own chain.
  set slice [$block findInst u_slice[expr { $chain / 2 }]]
  if { $slice ne "NULL" } {
    set previous [[$slice findITerm "scan_out\[[expr { $chain % 2 }]\]"] getNet]
    if { $previous eq "NULL" } {
      utl::error FLW 42 "[$slice getName] has no net on its scan output [expr { $chain % 2 }]"
    }
  } else {
    set previous [[$block findBTerm [lindex $inputs $chain]] getNet]
  }

  set count 0
  if { $chain == $last_chain && [llength $apb_flops] > 0 } {
    foreach inst [snake_order $apb_flops] {
      [$inst findITerm SI] disconnect
      [$inst findITerm SI] connect $previous
      set previous [output_net [$inst findITerm QN]]
      incr count
    }
    set lockup [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_R] scan_lockup_apb]
    lassign [center $inst] x y
    $lockup setLocation [expr { int($x) }] [expr { int($y) }]
    $lockup setPlacementStatus PLACED
    [$lockup findITerm D] connect $previous
    [$lockup findITerm CLK] connect [[$inst findITerm CLK] getNet]
    set previous [odb::dbNet_create $block scan_lockup_apb_q]
    [$lockup findITerm Q] connect $previous
  }
  foreach inst [snake_order [dict get $shares $chain]] {
    [$inst findITerm SI] disconnect
    [$inst findITerm SI] connect $previous
    set previous [output_net [$inst findITerm QN]]
    incr count
  }

  end_chain_on_port [$block findBTerm [lindex $outputs $chain]] $previous
  utl::info FLW 41 "scan chain $chain: [expr { $slice ne "NULL" ? "[$slice getName] then " : "" }]$count top registers"
}

source $::env(DESIGN_DIR)/../common/scan_enable.tcl
