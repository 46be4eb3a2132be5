# The slow corner's delays in a model named for the fast corner, as a session with both corners loaded gives them
s/^library (slc_slice_ss)/library (slc_slice_ff)/
# The hold check of scan_in[0] on the wrong clock edge
/pin("scan_in\[0\]")/,/timing_type : hold_rising/s/timing_type : hold_rising/timing_type : hold_falling/
