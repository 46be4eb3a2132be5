tests/xcheck/slc_tap_driver.sv
tests/xcheck/slc_xcheck_tb.sv
