# Parasitics of the routed design into $spef_file, then read back
# A level that sets EXTRACT_FROM_DEF extracts from its DEF in a separate session, as the sign-off
# does. The layout tool's own extraction cuts long wires into segments of at most 50 ohms and finds
# about 8% less capacitance on them, which put one clock branch of the top 29 ps earlier at FF
# than the sign-off found it (slice-33).
if {$::env(EXTRACT_FROM_DEF) ne ""} {
  set extract_def [file rootname $spef_file]_extract.def
  write_def $extract_def
  set cuts {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} {
      lappend cuts [$layer getName] [$layer getResistance]
    }
  }
  set ::env(EXTRACT_DEF) $extract_def
  set ::env(EXTRACT_SPEF) $spef_file
  set ::env(EXTRACT_CUTS) $cuts
  exec {*}$::env(EXTRACT_RUN) -log [file rootname $spef_file]_extract.log \
    $::env(FLOW_DIR)/common/extract_def.tcl > /dev/null
  file delete $extract_def
} else {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef_file
}
read_spef $spef_file
