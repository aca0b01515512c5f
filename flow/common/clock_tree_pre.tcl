# Clock wires are estimated on M5, where the tree is routed; the platform's value is for thin layers.
set_wire_rc -clock -layer M5

# The tree builder puts memories on a macro tree of their own, which clocks them well ahead of the
# registers around them. Their clock pins leave the clock net while the tree is built and are hung
# on the register tree after it.
set ::memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] || ![string match fakeram7_* [$master getName]] } {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if { $net ne "NULL" } {
    lappend ::memory_clock_pins [list $iterm $net]
    $iterm disconnect
  }
}
utl::info FLW 80 "[llength $::memory_clock_pins] memory clock pins off the tree"
