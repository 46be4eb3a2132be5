# Extraction of a routed level

# The kit's RC script gives each via's resistance in kilohms, the unit of the placement estimate
# (set_layer_rc -via), and leaves that number on the cut layer, where the extractor reads ohms. A
# via then counted 17.2 milliohms instead of 17.2 ohms. The sign-off sets the cut layers in ohms
# before it extracts, and on slice-33 it timed a scan link's capture clock 29 ps later at FF than
# the flow did: hold -2.4 ps at u_fill_buffer.line_data[163] where the flow saw +25.5 ps. We extract
# with the cut layers in ohms and put the estimate's values back afterwards.
proc extract_routed {} {
  set restore {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} {
      lappend restore $layer [$layer getResistance]
      $layer setResistance [expr {[$layer getResistance] * 1000.0}]
    }
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  foreach {layer resistance} $restore {
    $layer setResistance $resistance
  }
}
