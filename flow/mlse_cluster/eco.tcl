buffer_ports -inputs -outputs

# electrical repair, then setup on the placed design
repair_design -slew_margin 10 -cap_margin 10
report_stage 3_2_repair_design

repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 20
report_stage 3_3_repair_timing
