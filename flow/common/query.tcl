proc instances_of_master { pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match $pattern [[$inst getMaster] getName]] } {
      lappend found $inst
    }
  }
  return [lsort -command compare_inst_names $found]
}

proc compare_inst_names { a b } {
  string compare [$a getName] [$b getName]
}

proc block_macros { } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend found $inst
    }
  }
  return $found
}

# hops from every instance forward to the nearest output port matching pattern
proc distance_to_outputs { pattern } {
  set distance [dict create]
  set frontier {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [$bterm getIoType] ne "OUTPUT" || ![string match $pattern [$bterm getName]] } {
      continue
    }
    set net [$bterm getNet]
    if { $net eq "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set inst [$iterm getInst]
        if { ![dict exists $distance $inst] } {
          dict set distance $inst 0
          lappend frontier $inst
        }
      }
    }
  }
  set hops 0
  while { [llength $frontier] > 0 } {
    incr hops
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set net [$iterm getNet]
        if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
          continue
        }
        foreach driver [$net getITerms] {
          if { ![$driver isOutputSignal] } {
            continue
          }
          set source [$driver getInst]
          if { ![dict exists $distance $source] } {
            dict set distance $source $hops
            lappend next $source
          }
        }
      }
    }
    set frontier $next
  }
  return $distance
}

proc snap_up { value pitch } {
  expr { ceil($value / $pitch - 1e-6) * $pitch }
}

proc snap_down { value pitch } {
  expr { floor($value / $pitch + 1e-6) * $pitch }
}

proc site_pitch { } {
  set row [lindex [[ord::get_db_block] getRows] 0]
  set site [$row getSite]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  list [expr { double([$site getWidth]) / $dbu }] [expr { double([$site getHeight]) / $dbu }]
}

proc master_size { inst } {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set master [$inst getMaster]
  list [expr { double([$master getWidth]) / $dbu }] [expr { double([$master getHeight]) / $dbu }]
}
