# port buffers and electrical repair with the test controls free, so
# that scan_en and test_mode get their buffer trees; then setup repair
free_test_controls
buffer_ports -inputs -outputs
repair_design -slew_margin 10 -cap_margin 10
hold_test_controls
report_stage 3_2_repair_design

repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 20
report_stage 3_3_repair_timing
