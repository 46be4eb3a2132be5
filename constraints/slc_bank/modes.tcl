# Case analysis by mode
switch -exact -- $timing_mode {
  func {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports bist_mode]
  }
  shift {
    set_case_analysis 1 [get_ports scan_en]
    # Test mode excludes BIST, so the collar stays on the functional side.
    set_case_analysis 0 [get_ports bist_mode]
  }
  capture {
    set_case_analysis 0 [get_ports scan_en]
    # Test mode excludes BIST
    set_case_analysis 0 [get_ports bist_mode]
  }
  bist {
    # Collar drives the macros
    set_case_analysis 1 [get_ports bist_mode]
    # The scan enable acts only in test mode, which BIST excludes.
    set_case_analysis 0 [get_ports scan_en]
  }
  default {
    error "unknown timing mode '$timing_mode' (func, shift, capture or bist)"
  }
}
