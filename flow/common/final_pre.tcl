# The platform leaves M8 and M9 without resistance, which stops the drop analysis of the final
# report. These are the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# landing pads on the memories' supply pins
# The memories have no layout of their own. Where they are not drawn as their pins, as inside a slice
# at the top, the M4 of each grid via onto a supply pin (0.216 x 0.096 um) stands alone and breaks
# M4.W.3, so each such via gets a pad 0.528 um long on its pin, which is legal without the pin.
set block [ord::get_db_block]
set m4 [[ord::get_db_tech] findLayer M4]
set pad_length [expr { round(0.528 * [$block getDbUnitsPerMicron]) }]
set supply_pins [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] || ![string match fakeram7_* [$master getName]] } {
    continue
  }
  set transform [$inst getTransform]
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni {POWER GROUND} } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if { [$box getTechLayer] ne $m4 } {
          continue
        }
        set rect [odb::Rect]
        $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $transform apply $rect
        dict lappend supply_pins "[$rect yMin] [$rect yMax]" [list [$rect xMin] [$rect xMax]]
      }
    }
  }
}

set pads 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach wire [$net getSWires] {
    foreach via [$wire getWires] {
      if { ![$via isVia] } {
        continue
      }
      foreach shape [$via getViaBoxes] {
        set key "[$shape yMin] [$shape yMax]"
        if { [$shape getTechLayer] ne $m4 || ![dict exists $supply_pins $key] } {
          continue
        }
        set middle [expr { ([$shape xMin] + [$shape xMax]) / 2 }]
        foreach pin [dict get $supply_pins $key] {
          lassign $pin left right
          if { $middle < $left || $middle > $right || $right - $left < $pad_length } {
            continue
          }
          set start [expr { min(max($middle - $pad_length / 2, $left), $right - $pad_length) }]
          odb::dbSBox_create $wire $m4 $start [$shape yMin] [expr { $start + $pad_length }] [$shape yMax] BLOCKWIRE
          incr pads
        }
      }
    }
  }
}
utl::info FLW 90 "$pads landing pads on memory supply pins"
