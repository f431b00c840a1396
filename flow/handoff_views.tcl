read_db $::env(ODB_FILE)

# fill and other cells without signal pins stay out of both netlists
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni {POWER GROUND} } {
        incr signals
      }
    }
    if { $signals == 0 } {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(NETLIST_FILE)
write_verilog -include_pwr_gnd -remove_cells $physical $::env(POWER_NETLIST_FILE)
write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE)
