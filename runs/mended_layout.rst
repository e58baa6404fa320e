Cluster layout with the register port mend
==========================================

The cluster is laid out again from synthesis with the flow of ed6eab6, so
that the register port of 97c5515 (only ``port_reset_q`` samples a port
reset's assertion) enters its routed database through the functional ECO
ahead of the routed repair. The build folder of the previous session
survived with the slice built to its views at 865adeb and the cluster's
sign-off netlist (``eco_synth/synth.v``); every stamp of the slice matched
the committed files, so none of its stages ran again.

Slice
-----

The slice's route at 865adeb gave the eleventh pass's violation counts
after each iteration (runs/signoff_inputs.rst). Its picture drawn from
this ``6_final.odb`` (``IMAGE_STAGE=6_final``, ``IMAGE_RESOLUTION=0.25``)
is byte for byte runs/mlse_slice_routed_eleventh.png.
``make build/mlse_slice/6_final.gds`` then ``signoff run
signoff/mlse_slice.toml -j 6 --record`` on the tree of d8ef607::

    SIGNOFF PASS mlse_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A first run with ``-j 4`` and no ``--record`` gave the same verdict and
figures (3,435 s, beside the cluster's placement and tree stages).

.. list-table::
   :header-rows: 1

   * - Figure
     - At 340ce16 (rebuild of the last session but one)
     - This run
   * - setup (SS), hold (FF)
     - +12.05 ps, +2.14 ps
     - +9.55 ps, +1.94 ps
   * - port skew (SS), clock slew (TT)
     - 51.0 ps, 20.2 ps
     - 51.4 ps, 20.5 ps
   * - power (cells)
     - 61.08 mW (36.65 mW)
     - 61.08 mW (36.66 mW)
   * - static drop, VDD and VSS
     - 0.268 %, 0.258 %
     - 0.267 %, 0.260 %
   * - wire
     - 373,249 um
     - 373,294 um
   * - coverage, mutants (all, control)
     - 99.5 %, 97.1 %; 100 %, 70 %
     - 99.5 %, 97.1 %; 100 %, 70 %

These are the figures of the eleventh pass's slice signed off at 8be3ed0
(setup +9.6 ps, hold +1.9 ps, 61.08 mW). The record step rewrote the
slice's rows of runs/signoff.csv. On the same databases ``make
check-final-mlse_slice`` passed (utilization 53.2 %, 6,926 of 6,926 flops
on a chain, 33 s), ``make clock-tree-mlse_slice`` passed (register
insertion 314.2 ps with 47.7 ps of skew at SS, 183.2 ps at FF, 130 s) and
``make scan-shift-mlse_slice`` passed (1,732, 1,732, 1,731 and 1,731
flops, 382 s).

Cluster to global route
-----------------------

``make route-mlse_cluster`` from synthesis on these views, 4 threads a
stage. Stage times (s): synthesis 48, floorplan 568, placement 1,077,
tree 4,318, global route 3,234. Placement and the tree ran beside the
slice's two sign-off runs and its own checks, which slowed them (the
tree took 2,745 s alone in the last session but one).

The tree and global route give the eleventh pass's figures exactly
(runs/eleventh_pass.rst)::

    tree        setup +1.9 ps (SS), hold +3.5 ps, 36,130 cells, 5,999.7 um2
    global route
      overflow                  0 (M2 26.34 %, M6 19.86 %, M7 0.93 %)
      wire length               1,077,744 um
      setup before repair (SS)  -79.8 ps
      setup after repair (SS)   +6.2 ps (TNS 0)
      hold after repair         -18.7 ps (SS), -16.1 ps (FF, TNS -666.2 ps)
      cells                     37,622

The hold left at global route is the routed repair's to serve, as at the
eleventh pass.

Detailed route
--------------

The eleventh pass routed this database in 17,432 s on 12 threads and
ended with no violation. The cluster's chain from here to its final
database (route, functional ECO, routed repair with its full re-route)
was about nine hours at that count, so from ed6eab6 the cluster's route
and routed repair run on 14 threads, and this route's result need not
equal the eleventh pass's. The detailed route started at 14:17 on
``5_1_grt.odb``. The violations left after each iteration (22,510, 2,701, 1,890, 82, 44, 44, 0)
equal the eleventh pass's, and the route ended with none. The stage took
18,099 s against 17,432 s on 12 threads. Not run: the functional ECO, the routed repair, the threshold-voltage stage,
the final stage, the views, the GDS, the hand-off, the cluster's sign-off
and the project's own checks on the final databases.

CI trial on ed6eab6 (clean clone, empty HOME): exit 0 in 1,248 s, beside
the cluster's global route.
