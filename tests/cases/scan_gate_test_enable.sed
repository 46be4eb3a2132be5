# The failing case of design review R12: the scan enable opens every group's clock gate
s/\.test_enable (1'b0)/.test_enable (group_scan_en)/
