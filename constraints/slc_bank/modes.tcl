# Case analysis by mode
switch -exact -- $timing_mode {
  func {
    # Functional mode: the chains hold and the collar passes the functional ports to the macros.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports bist_mode]
  }
  shift {
    # Shift: every register loads its scan input on the phase of this bank.
    set_case_analysis 1 [get_ports scan_en]
    # Test mode excludes BIST, so the collar stays on the functional side.
    set_case_analysis 0 [get_ports bist_mode]
  }
  capture {
    # Capture: two functional pulses with the scan enable low.
    set_case_analysis 0 [get_ports scan_en]
    # Test mode excludes BIST, so the collar stays on the functional side.
    set_case_analysis 0 [get_ports bist_mode]
  }
  bist {
    # BIST: the collar drives every macro from the registered BIST operation.
    set_case_analysis 1 [get_ports bist_mode]
    # The scan enable acts only in test mode, which BIST excludes.
    set_case_analysis 0 [get_ports scan_en]
  }
  default {
    error "unknown timing mode '$timing_mode' (func, shift, capture or bist)"
  }
}
