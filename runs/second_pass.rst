Second pass of both levels
==========================

The slice was rerun from its floorplan at commit 81d6baf with the fixes for
the four classes that its first sign-off failed, and the cluster from
synthesis at b7e58e4 and 01eb437 with new clock trees. The slice's full
``signoff run`` was made on its final database, and the cluster's was
started on its final database and GDS.

Slice
-----

Four changes went into the flow. Port buffering and electrical repair run
with ``scan_en`` and ``test_mode`` free of case analysis, because repair
skips constant nets and left both on every scan flop (R18). The twelve SRAM
clock gates become ICGx4 before the tree, since from ICGx1 the macro clock
pins saw 389 ps of slew against 320 ps (R17). The SRAM power grid has M5
straps at a 1.08 um pitch tied to M6, because the first run's worst drop sat
in the one or two M4 to M5 vias over each SRAM. Setup repair aims 25 ps past
zero.

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - Second pass
   * - cells (final)
     - 77,640
     - 78,327
   * - setup, func SS
     - -27.0 ps
     - +12.8 ps
   * - hold, worst corner
     - +2.5 ps
     - +3.8 ps (FF)
   * - worst slew, func SS
     - 223.5 ns (scan_en)
     - 303 ps
   * - static IR drop, VDD / VSS
     - 0.75 % / 0.68 %
     - 0.217 % / 0.218 %
   * - detailed route
     - 0 violations, 107 min
     - 0 violations, 78 min
   * - power, workload at TT
     - 38.0 mW
     - 38 mW

The sign-off run ended::

    SIGNOFF FAIL mlse_slice (not signed off): 23 passed; failed: ir, slack,
    electrical; open: mutants, record

The three failed checks failed only on their pending rows, which no longer
matched a miss, and the rows have been removed. Open are the control
mutants (13 of 20 caught against 14) and the record, which needs a run
with ``--record``.

Cluster
-------

The first global route put the tap trees that reached the south stripe
700 ps behind their estimate, because the placer had drawn each tap's last
delay buffer 110 um into the south stripe, and hold missed by 732 ps (R16).
The south stripe now has its own gated and free H-trees, fed down the centre
channel, and the trunk is legalized and then fixed. The strip gate's enable
registers take the centre reset, which removes a 900 um path from the west
block. Setup repair at the cluster keeps the buffers on long wires, since
buffer removal took one 600 um net back to a single wire (-295 to -682 ps).

Mean clock arrival by tap at the slow corner, from a diagnostic session on
the tree's database (placement estimates, then global-route parasitics):

.. list-table::
   :header-rows: 1

   * - Taps
     - Estimated
     - Global route
   * - gated, north (8 taps)
     - 1,394 to 1,424 ps
     - 1,900 to 1,945 ps
   * - gated, south (8 taps)
     - 1,407 to 1,413 ps
     - 1,901 to 1,910 ps
   * - free, 4 taps
     - 1,318 to 1,355 ps
     - 1,808 to 1,926 ps
   * - slice clock pins
     - 1,125 to 1,135 ps
     - 1,619 to 1,644 ps

The free taps with few sinks come early by up to 110 ps at global route,
which is where most hold misses lie.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, slow
     - Hold, worst
   * - placement
     - -0.4 ps
     - (ideal clocks)
   * - after the tree
     - -3.5 ps
     - -59.4 ps
   * - global route, after setup repair
     - -399 ps
     - -111 ps
   * - final, flow extraction
     - -387 ps
     - -160 ps

Hold repair after global route had not ended after 40 minutes on 521
endpoints and is now left out at the cluster; the detailed route (8
threads, 91 minutes, 17 GB peak) ended with 0 violations. The worst setup
paths end on the merge stages' BIST fail registers.

Cluster sign-off
----------------

A full ``signoff run`` of the cluster was started on the final database,
built with the flow of commit 01eb437. At the time of this record these checks had ended:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, placement, equiv, parasitics, corners, macros,
       rtl, bench (16), coverage, power, constrained, exceptions, sdc,
       gatesim (24), LVS, routing, mutants (all and control)
     - pass
   * - structure
     - fail: 16 unread ``reg_wdata`` bits not listed under [[allow]]
   * - grid
     - fail: 440 supply pins of the 220 trunk buffers on no net (they are
       made dont_touch before ``global_connect``)
   * - electrical
     - fail: 115 pins over the slew limit at SS, worst ``trunk_8/A`` 1.34 ns
   * - slack
     - fail: setup -387 ps (SS, 135 endpoints, to ``arm_bist_fail[18]`` from a
       merge stage's reset register), hold -164 ps (FF, 636 endpoints, led by
       ``sym_valid`` into the input stage)
   * - crossings
     - fail: the [[crossing]] entries name the RTL's hierarchical registers,
       while the final netlist names them flat (``bist_done_level``,
       ``request``, ``served`` and others)
   * - clocks
     - fail: port-register skew 89 ps against 56 ps (input stage), clock
       slew 191 ps against 60 ps on 113 pins

DRC and IR had not ended. The cluster's
views, the flat timing of both netlists, and scan shift, Vt mix and power on
the final netlists have not run on this pass. The ECO stage has not run.
