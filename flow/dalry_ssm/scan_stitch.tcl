# top chain k: a share of the top's core registers near slice k/2, then that slice's chain k mod 2;
# the APB registers head the last chain behind a lockup latch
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
  set scan_in [$block findBTerm [lindex $inputs $chain]]
  set head [$scan_in getNet]

  # what the scan input drove until now follows the top's share
  set sink_iterms {}
  set sink_bterms {}
  foreach iterm [$head getITerms] {
    lappend sink_iterms $iterm
  }
  foreach bterm [$head getBTerms] {
    if { $bterm ne $scan_in } {
      lappend sink_bterms $bterm
    }
  }
  foreach iterm $sink_iterms {
    $iterm disconnect
  }
  foreach bterm $sink_bterms {
    $bterm disconnect
  }

  set previous $head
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

  foreach iterm $sink_iterms {
    $iterm connect $previous
  }
  foreach bterm $sink_bterms {
    $bterm connect $previous
  }

  # a chain without a slice ends on its own scan output, which leaves its tie cell
  if { [llength $sink_iterms] == 0 && [llength $sink_bterms] == 0 } {
    end_chain_on_port [$block findBTerm [lindex $outputs $chain]] $previous
  }
  utl::info FLW 41 "scan chain $chain: $count top registers ahead of [llength $sink_iterms] pins and [llength $sink_bterms] ports"
}

source $::env(DESIGN_DIR)/../common/scan_enable.tcl
