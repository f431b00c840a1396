# capture flops of the macros' data-out pins, with the place beside each pin
# a read arrives late in the cycle, and a flop left to global placement can sit hundreds of
# um from its pin behind a buffer that repair adds
proc capture_flops { } {
  set block [ord::get_db_block]
  set row [row_height]
  set keepout [dbu $::env(MACRO_KEEPOUT)]
  set found {}
  foreach macro [$block getInsts] {
    if { [[$macro getMaster] getType] != "BLOCK" } {
      continue
    }
    set box [$macro getBBox]
    set middle [expr { ([$box yMin] + [$box yMax]) / 2 }]
    foreach iterm [$macro getITerms] {
      if { ![$iterm isOutputSignal] || [set net [$iterm getNet]] == "NULL" } {
        continue
      }
      set pin [$iterm getBBox]
      set x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
      if { [$pin yMin] < $middle } {
        set y [expr { [$box yMin] - $keepout - $row }]
      } else {
        set y [expr { [$box yMax] + $keepout }]
      }
      foreach load [$net getITerms] {
        set flop [$load getInst]
        if { [[$load getMTerm] getName] == "D" && [[$flop getMaster] isSequential] } {
          lappend found [list $flop [expr { $x - [[$flop getMaster] getWidth] / 2 }] $y]
        }
      }
    }
  }
  return $found
}
