# hold margin for the repairs after the tree
set hold_margin 5

# clk_core enters at the middle of the west edge and runs along the north
# stripe; the slices are balanced by the insertion delay of their views
proc build_clock_tree {} {
  set_wire_rc -clock -layer M5
  clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable -balance_levels
}
