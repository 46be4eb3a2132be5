tests/xcheck/slc_tap_driver.sv
tests/scan/slc_scan_tb.sv
