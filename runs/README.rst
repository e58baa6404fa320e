Runs
====

Each row is one run that decided something. Slack is at the slow corner with
estimated parasitics, scan flops, clock gates, 5 % OCV and the clock
uncertainty in. Figures not measured at a stage are left empty.

.. list-table::
   :header-rows: 1
   :widths: 22 12 10 10 8 9 8 11 10

   * - Run
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
   * - first_synthesis, slice
     - synthesis
     -
     -
     -
     -
     -
     - 8,592
     - 70,308
   * - first_synthesis, slice ENGINES = 1
     - synthesis
     -
     -
     -
     -
     -
     - 3,968
     - 32,602
   * - first_synthesis, top
     - synthesis
     -
     -
     -
     -
     -
     - 2,716
     - 21,392
   * - slice_placement
     - placement
     - +5.2
     - 0.0
     -
     -
     -
     - 9,178
     - 70,642
   * - cluster_placement
     - placement
     - -1,451
     - -15,645
     -
     -
     -
     - 4,829
     - 27,103
   * - ci_trial
     - global placement
     -
     -
     -
     -
     -
     -
     - 70,462

   * - slice_placement, inputs registered
     - placement
     - -0.7
     - -0.7
     -
     -
     -
     - 9,555
     - 73,596
   * - cluster_placement, arms kept apart
     - placement
     - -61.2
     - -107.8
     -
     -
     -
     - 4,932
     - 28,145

   * - slice_route, clock tree
     - clock tree
     - -0.7
     - -0.7
     - +7.7
     -
     -
     - 10,006
     - 77,627
   * - slice_route, global route
     - global route
     - -4.9
     - -13.1
     - +7.5
     - 0
     -
     - 10,011
     - 77,640
   * - slice_route, detailed route
     - detailed route
     - +242.4 (flow's extraction)
     -
     - -65.4
     -
     - 0
     - 10,006
     - 77,640
   * - signoff_first_pass, slice
     - full sign-off
     - -27.0
     - -204.4
     - +2.5
     - 0
     - 0
     - 9,938
     - 77,640
   * - cluster_clock_tree, placement
     - placement
     - +19.6
     - 0.0
     -
     -
     -
     - 5,022
     - 28,115
   * - cluster_clock_tree, clock tree
     - clock tree
     - -244.2
     - -17,086
     - -66.8
     -
     -
     -
     -
   * - second_pass, slice
     - full sign-off
     - +12.8
     - 0.0
     - +3.8
     - 0
     - 0
     - 10,025
     - 78,327
   * - second_pass, cluster
     - global route
     - -399.0
     - -5,849
     - -110.8
     - 0
     -
     -
     - 34,412
   * - second_pass, cluster
     - final (flow extraction)
     - -386.6
     - -6,195
     - -159.7
     - 0
     - 0
     -
     - 34,412

   * - third_pass, cluster
     - global route
     - -213.3
     -
     - -91.2
     - 0
     -
     -
     -
   * - third_pass, cluster
     - full sign-off
     - -239.9
     -
     - -187.8 (SS), -174.4 (FF)
     -
     - 0
     - 5,547
     - 36,182

   * - fourth_pass, cluster
     - placement
     - +7.1
     - 0
     -
     -
     -
     -
     - 28,467
   * - fourth_pass, cluster
     - tree, routed hold sessions
     - +3.9
     - 0
     - -27.8 (functional, on a global route)
     -
     -
     - 5,780
     - 36,214
   * - fourth_pass, cluster
     - global route
     - -88.0
     - -7,672
     - -39.6
     - 0
     -
     -
     -
   * - fourth_pass, cluster
     - detailed route (flow's extraction)
     - -182.4
     - -9,026
     - -185.7 (SS)
     -
     - 0
     -
     - 36,885
   * - routed_eco, cluster
     - repair stage, final (flow's extraction)
     - -163.9
     - -23,121
     - -31.1
     -
     - 0
     - 5,964
     - 37,648
   * - slice_rebuild
     - full sign-off
     - +10.6
     - 0.0
     - +3.5
     - 0
     - 0
     - 10,025
     - 78,327
   * - fifth_pass, slice
     - placement
     - +29.2
     - 0.0
     -
     -
     -
     - 9,385
     - 72,079
   * - fifth_pass, slice
     - full sign-off
     - +7.0
     - 0.0
     - +2.5
     - 0
     - 0
     - 9,742
     - 75,993
   * - fifth_pass, cluster
     - placement
     - +35.3
     - 0.0
     -
     -
     -
     - 5,441
     - 30,048
   * - fifth_pass, cluster
     - tree
     - +2.9
     - 0.0
     - +3.3
     -
     -
     - 5,999
     - 36,064
   * - fifth_pass, cluster
     - global route, repaired
     - -17.0
     - -80.6
     - -36.0
     - 0
     -
     - 6,340
     - 38,885
   * - sixth_pass, slice
     - full sign-off
     - +5.0
     - 0.0
     - +2.1
     - 0
     - 0
     - 9,820
     - 75,994
   * - sixth_pass, cluster
     - global route, repaired
     - -55.4
     - -1,184.5
     - -27.1
     - 0
     -
     - 6,241
     - 37,564
   * - sixth_pass, cluster
     - sign-off after the routed repair
     - -21.1
     - -38.6
     - -22.2
     -
     - 0
     - 6,329
     - 38,763
   * - seventh_pass, cluster
     - global route, repaired (detailed route cut off)
     - -56.4
     - -445.8
     - -38.9
     - 0
     -
     -
     -
   * - eighth_pass, slice
     - full sign-off
     - +7.9
     - 0.0
     - +2.2
     - 0
     - 0
     - 9,820
     - 75,994
   * - eighth_pass, cluster
     - global route, repaired
     - -28.3
     - -636.2
     - -31.8
     - 0
     -
     - 6,263
     - 37,756
   * - ninth_pass, cluster
     - routed, extracted, before repair
     - -51.1
     -
     - -89.6
     -
     - 0
     -
     -
   * - ninth_pass, cluster
     - routed repair, changed nets on estimates
     - +1.9
     -
     - -5.3
     -
     -
     -
     -
   * - ninth_pass, cluster
     - sign-off after the full re-route (DRC not ended)
     - -8.1
     - -27.4
     - -14.1
     -
     -
     -
     -
   * - tenth_pass, cluster
     - threshold-voltage swaps, flow's session
     - +1.4
     - 0.0
     - -10.0
     -
     -
     -
     - 41,245
   * - tenth_pass, cluster
     - sign-off (DRC on 563 of 2,814 windows)
     - +1.2
     - 0.0
     - -10.7
     -
     - 0
     -
     -
   * - eleventh_pass, slice (new strap pair)
     - global route
     - +12.8
     - 0.0
     - +5.8
     - 0
     -
     -
     - 75,942
   * - eleventh_pass, slice
     - sign-off, hold swap in
     - +9.6
     - 0.0
     - +1.9
     -
     - 0
     - 9,742.8
     - 76,004
   * - eleventh_pass, cluster
     - clock tree
     - +1.9
     - 0.0
     - +3.5
     -
     -
     - 6,000
     - 36,130
   * - eleventh_pass, cluster
     - global route, repaired
     - -283.8
     - -729.7
     - -58.2
     - 0
     -
     - 6,259
     - 37,722
   * - functional_eco, cluster
     - routed repair before re-route (flow)
     - +20.3
     - 0
     - +8.8
     -
     -
     -
     -
   * - functional_eco, cluster
     - sign-off of the final database at 281c466
     - +11.1
     - 0
     - +7.2
     -
     - 0
     - 6,116.7
     - 40,586
   * - port_reset_eco, cluster
     - second functional ECO, two incremental router passes (a7a39e5)
     -
     -
     -
     -
     - 498 (30 beside the new cells, 2 shorts)
     -
     -
   * - port_reset_eco, cluster
     - second functional ECO, incremental pass then repair passes, rules
       off the untouched clock nets (this flow)
     -
     -
     -
     -
     - 116 after the incremental pass, 0 after the sixth repair pass
     -
     -
   * - port_reset_eco, cluster
     - final (flow extraction)
     - +10.3
     - 0
     - +7.0
     -
     - 0
     -
     -
   * - port_reset_eco, slice rebuilt
     - full sign-off
     - +12.1
     - 0
     - +2.1
     -
     - 0
     - 9,743
     -
   * - port_reset_eco, cluster rebuilt
     - global route
     - +3.3
     - 0
     - -25.5 (SS), -20.1 (FF)
     - 0
     -
     - 6,243
     - 37,950
   * - mended_layout, slice (built at 865adeb)
     - full sign-off
     - +9.6
     - 0.0
     - +1.9
     -
     - 0
     - 9,743
     -
   * - mended_layout, cluster
     - global route, repaired
     - +6.2
     - 0
     - -18.7 (SS), -16.1 (FF)
     - 0
     -
     - 6,230
     - 37,622

Records: first_synthesis.rst, slice_placement.rst, cluster_placement.rst,
mutants.rst, ci_trial.rst, cluster_clock_tree.rst, slice_route.rst,
signoff_first_pass.rst, second_pass.rst, third_pass.rst, fourth_pass.rst,
routed_eco.rst, slice_rebuild.rst, fifth_pass.rst, sixth_pass.rst,
bist_final.rst, power_loads.rst, slice_ir.rst, seventh_pass.rst,
eighth_pass.rst, ninth_pass.rst, tenth_pass.rst, release.rst, bist_result.rst,
eleventh_pass.rst, functional_eco.rst, port_reset_eco.rst, signoff_inputs.rst, mended_layout.rst. The slice's slack from the flow's own extraction and from
sign-off's differ; sign-off's is the one that counts. Hold is at the fast
corner unless marked.
