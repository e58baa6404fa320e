# hold margin for the repairs after the tree; flat timing reads a few ps
# worse inside a block than the block alone
set hold_margin 10

# one tree from the clock pin at the middle of the north edge, through the
# engines' gates to the flops and the srams' gated clocks; clock wires are
# estimated on M5, which has a third of the resistance that the kit's
# default clock wire model assumes
#
# The gates in front of the srams drive the 25 fF clock pin of a macro
# with no tree between: from ICGx1 the pins saw 389 ps of slew at the slow
# corner, over the 320 ps limit, in the first slice's sign-off. They take
# the four-fold gate, which the synthesis map does not pick.
set sram_gate_master ICGx4_ASAP7_75t_R

proc build_clock_tree {} {
  set block [ord::get_db_block]
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set drives_macro 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} { set drives_macro 1 }
    }
    if {!$drives_macro} continue
    $inst swapMaster [[ord::get_db] findMaster $::sram_gate_master]
    incr gates
  }
  if {$gates != 12} { error "clock: $gates sram clock gates found, 12 expected" }
  puts "clock: $gates sram clock gates now $::sram_gate_master"
  detailed_placement

  set_wire_rc -clock -layer M5
  clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable -balance_levels
}
