# hold margin for the repairs after the tree; flat timing reads a few ps
# worse inside a block than the block alone
set hold_margin 10

# one tree from the clock pin at the middle of the north edge, through the
# engines' gates to the flops and the srams' gated clocks; clock wires are
# estimated on M5, which has a third of the resistance that the kit's
# default clock wire model assumes
proc build_clock_tree {} {
  set_wire_rc -clock -layer M5
  clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable -balance_levels
}
