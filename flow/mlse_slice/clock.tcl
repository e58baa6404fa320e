# clock wires estimated on M5, which has a third of the resistance that the
# kit's default clock wire model assumes
set_wire_rc -clock -layer M5

# one tree from the clock pin at the middle of the north edge, through the
# engines' gates to the flops and the srams' gated clocks
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -balance_levels
