# setup repair against ideal clocks, so the placed design is judged near its period
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -setup_margin 0.0
report_wns
report_tns
