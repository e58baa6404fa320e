# repair of the routed cluster
set clock_slew_repair 70

# The taps are not balanced again after routing. At the fifth pass the
# extracted taps spread over 190 ps (slow corner); delay chains behind the
# 16 early taps, aimed at the latest ones, moved the slices and the south
# stripe 90 to 175 ps later and took setup from -72.9 to -132.5 ps
# (reports 5_2_eco_before and 5_2_eco_taps), so the routed repair works on
# the failing paths instead.

# The routed setup repair aims 20 ps above zero. At the sixth pass it left
# +0.4 ps at the slow corner (report 5_2_eco_setup), and the re-route of
# the 1,119 nets that the repair and the hold buffers touched took the
# same coefficient paths of arm 1 to -21.1 ps on the final extraction
# (report 6_final; sign-off -21.1 ps on 6 endpoints).
set setup_margin 20
