# Congestion after placement, judged by the router's own estimate
set ::routable [check_routability -allow_congestion -report_file $::env(STAGE_DIR)/reports/place_congestion.rpt]
