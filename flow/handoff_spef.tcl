read_db $::env(ODB_FILE)

# via resistance as the technology LEF gives it, since the flow's RC settings put a tenth of
# that into the database
set layer ""
set cuts 0
set stream [open $::env(TECH_LEF)]
while { [gets $stream line] >= 0 } {
  if { [regexp {^\s*LAYER\s+([^\s;]+)\s*$} $line -> name] } {
    set layer [[ord::get_db_tech] findLayer $name]
  } elseif { [regexp {^\s*END\s} $line] } {
    set layer ""
  } elseif { $layer != "" && $layer != "NULL" && [$layer getType] == "CUT"
             && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms] } {
    $layer setResistance $ohms
    utl::info FLW 972 "[$layer getName]: $ohms ohm a cut"
    incr cuts
  }
}
close $stream
if { $cuts == 0 } {
  utl::error FLW 973 "no via resistance in $::env(TECH_LEF)"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_FILE)
