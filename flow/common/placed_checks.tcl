source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PLACED_CHECK_ODB)

# a planted fault, when a test names one
if { [info exists ::env(PLACED_CHECK_EDIT)] && $::env(PLACED_CHECK_EDIT) ne "" } {
  source $::env(PLACED_CHECK_EDIT)
}

set block [ord::get_db_block]
set faults 0

# legal placement of the standard cells, and of them against the macros
if { [catch { check_placement -verbose } message] } {
  utl::warn FLW 60 "illegal placement: $message"
  incr faults
}

# macros: placed, inside the core, on the site and row grid, clear of each other
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
set bad_macros 0
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if { ![$inst isPlaced] } {
    utl::warn FLW 61 "macro $name is not placed"
    incr bad_macros
    continue
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    utl::warn FLW 62 "macro $name lies outside the core"
    incr bad_macros
  }
  if { ([$box xMin] - [$core xMin]) % $site_width != 0 || ([$box yMin] - [$core yMin]) % $row_height != 0 } {
    utl::warn FLW 63 "macro $name at [$box xMin] [$box yMin] is off the site and row grid"
    incr bad_macros
  }
  foreach other $macros {
    if { [string compare [$other getName] $name] <= 0 } {
      continue
    }
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
         && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      utl::warn FLW 64 "macros $name and [$other getName] overlap"
      incr bad_macros
    }
  }
}
utl::info FLW 65 "[llength $macros] macros, $bad_macros faults"
incr faults $bad_macros

# every supply pin on a supply net of its own kind
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [$iterm getSigType]
    if { $kind ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne $kind } {
      if { $open_supplies < 20 } {
        utl::warn FLW 66 "[$inst getName]/[[$iterm getMTerm] getName] is not on a [string tolower $kind] net"
      }
      incr open_supplies
    }
  }
}
utl::info FLW 67 "$open_supplies supply pins off their nets"
if { $open_supplies > 0 } {
  incr faults
}

# constraints: every endpoint timed
read_sdc $::env(PLACED_CHECK_SDC)
if { ![check_setup -verbose -unconstrained_endpoints] } {
  utl::warn FLW 68 "unconstrained endpoints under [file tail $::env(PLACED_CHECK_SDC)]"
  incr faults
}

if { $faults > 0 } {
  utl::error FLW 69 "$faults placed checks failed"
}
utl::info FLW 70 "placed checks passed under [file tail $::env(PLACED_CHECK_SDC)]"
