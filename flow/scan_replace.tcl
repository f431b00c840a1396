set block [ord::get_db_block]
set db [ord::get_db]
set scan_twin {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set scan_enable [$block findNet scan_en]
if { $scan_enable == "NULL" } {
  utl::error FLW 920 "no scan_en net"
}

# timing exceptions on the old flops go with them, so the constraints are saved and read again
set saved_sdc $::env(OBJECTS_DIR)/scan_replace.sdc
write_sdc $saved_sdc

# swapped ahead of the power grid, because scan_replace crashes on this kit once the grid
# exists. swapMaster refuses a master with more pins, so each flop is built anew under its name.
set count {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![dict exists $scan_twin $master] } {
    continue
  }
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$iterm isSpecial] } {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master]] $name]
  foreach { pin net } $pins {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_enable
  dict incr count $master
}

read_sdc $saved_sdc

dict for { master swapped } $count {
  utl::info FLW 921 "$swapped $master swapped for [dict get $scan_twin $master]"
}
