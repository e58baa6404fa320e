Third pass: slice sign-off and the cluster on the routed slice
===============================================================

This pass made no RTL change. The slice's database is that of the second
pass (flow at 81d6baf); the cluster was rerun from synthesis on the routed
slice's views with the flow changes below.

Slice
-----

The slice's full ``signoff run`` was repeated on the second pass's final
database after the stale record row was removed from signoff/pending, first
with ``--record`` (which wrote runs/signoff.csv) and then plainly. The plain
run ended ``SIGNOFF PASS mlse_slice: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, goals, faults`` in 1,770 s at ``-j 4``.

Notes that the run printed, in short: DRC ran on 44 of the die's 220
windows (the command's sample), with 13,012 markers in 14 rules that stock
blocks also break, which the command does not judge; LVS traced the GDS's
metal and vias to the cells' pins, since the kit has no LVS deck; the SRAM
model is a black box in DRC and LVS and typical-only in timing; equivalence
and the RTL check compared with ``scan_en`` and ``test_mode`` at 0; the
control mutants left six survivors (91, 96, 98, 99, 100, 110), and the bar
of 14 of 20 was met.

The project's own checks on the slice's final database and netlist:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make clock-tree-mlse_slice`` (SPEF of the final database)
     - pass; slow: 6,926 sinks, register insertion 264.1 to 329.8 ps (mean
       283.9), skew 65.7 ps, SRAMs 273.2 to 301.7 ps; fast: 151.9 to 203.9
       ps, skew 52.0 ps
   * - ``make scan-shift-mlse_slice`` (6_final.v)
     - pass; four chains of 1,729, 1,729, 1,728 and 1,728 flops, all 6,914
       flops on chains, in 307 s
   * - ``make check-final-mlse_slice``
     - fails one item: utilization 60.3 % against the check's 48 to 60 %;
       every other item passes (SRAM halos and faces, pins, signals on M6
       and below, straps on M5 and M6, four chains on ``clk_core``, no chain
       ending on a synchronizer's first stage)

The slice's timing view gives a clock-tree path of 175 to 251 ps (slow,
rising), while the own clock-tree script, which drives the clock pin
through the SDC's driving cell and reads the final SPEF, measures 264 to
330 ps at the registers. Both were measured; which one a top should balance
against is for flat timing to show, and flat timing of the new cluster has
not run yet.

Cluster
-------

The cluster was rerun from synthesis with these changes, each from a
finding of the second pass (design review R19 to R21):

* it is built on the routed slice's views, whose clock-tree path is about
  60 ps shorter than that of the views from the slice's global route, and
  its registers hang behind four delay buffers after each north tap (three
  south) instead of six (five);
* after the local trees, each tap takes further delay buffers by its
  registers' measured mean arrival (slow corner, placement parasitics):
  the tap means went from 1,211 to 1,372 ps to 1,360 to 1,384 ps with 38
  added buffers;
* the strip gate's enable register hangs on the delayed clock: on the tap
  itself its scan output reached the next register 270 ps early, which
  hold repair left at -58 ps in a trial of the tree stage;
* the trunk, the gated tree and the free tree run in rows of their own
  (118, 122 and 114 um) below the symbol pins, and supplies are connected
  before the trunk is made dont_touch;
* each ``clk_reg`` leaf net whose registers lie more than 30 um from their
  driver gets a buffer at their centre (eight buffers);
* the symbol pins spread over 200 um of the north edge instead of 80, and
  global placement aims at a density of 0.40 instead of 0.62.

The last item came from the first attempt of this pass, stopped at global
route: with the other changes alone, global route before repair read
-6,229 ps, because nets of about 60 um at the centre of the north stripe
were routed round detours of about 500 um (one read 111 fF). With the pins
spread and the density lowered, the same point read -1,315 ps. In that
second attempt hold repair at global route made no progress in 15 minutes
on 963 endpoints (-77 ps) and was stopped; the third attempt leaves it out,
as the second pass did.

.. list-table::
   :header-rows: 1

   * - Stage (flow's own figures, slow corner setup, fast corner hold)
     - Setup
     - Hold
   * - placement (density 0.40)
     - -38.7 ps
     -
   * - after the tree and its repair
     - -16.7 ps
     - -5.3 ps
   * - global route, before repair
     - -1,315.4 ps
     - -77.4 ps
   * - global route, after setup repair (hold not repaired)
     - -213.3 ps (register file read, ``served_rdata``)
     - -91.2 ps (broadcast stage into the next stage's scan input)
   * - final database (flow's extraction)
     - -239.9 ps
     - -187.8 ps

Detailed route took 6,285 s at 8 threads and ended with 0 violations; the
final stage and the GDS took under 5 minutes more.

Cluster sign-off
~~~~~~~~~~~~~~~~

``signoff run signoff/mlse_cluster.toml -j 12 --record`` on the final
database and GDS ended ``SIGNOFF FAIL mlse_cluster (not signed off): 24
passed; failed: crossings, ir, slack, clocks, electrical; not applicable:
frozen, antenna, rebuilt, faults, record`` after 2,977 s. Its 16 figures
went to runs/signoff.csv (setup -0.240 ns; hold -0.271 ns, the worst of hold and removal over both modes;
power 316.4 mW with each slice at its own 38 mW). Checks by class:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Result
     - Checks
   * - pass
     - lock, design, bench (16), size, equiv, structure (16 unread inputs
       listed), placement, rtl, coverage, parasitics, corners, grid, gatesim
       (24), macros, power, constrained, exceptions, sdc, routing, LVS (metal
       and vias traced to the pins; the slice is traced to its pins only),
       mutants, levels, goals, DRC (the command's sample of 513 of the
       die's 2,562 windows; 311,824 markers in 21 rules that stock blocks
       also break are not judged)
   * - fail: electrical
     - slew at 57 pins (SS): the ``clk_reg`` root buffer stands 356 um from
       its port with no buffer between (627 ps at its input), and a leaf
       reads 818 ps
   * - fail: slack
     - setup -239.9 ps (SS) from ``u_register_file.access_address[9]`` to
       ``served_rdata[10]``, 293 endpoints; hold -187.8 ps (SS) and -174.4
       ps (FF), 653 endpoints at FF; output hold at ``scan_out[15]`` -55 ps;
       removal at the core reset synchronizer in shift mode -271 ps
   * - fail: crossings
     - scan chain 16 ends on ``u_register_port.u_bist_sync.stage[1]``, the
       first stage of the BIST fail bit's synchronizer, so that stage feeds
       ``scan_out[16]`` besides its second stage
   * - fail: clocks
     - port skew 149 ps (SS) against 56 ps, 148 of 211 port registers over;
       clock slew 795 ps at TT on ``clk_reg`` (58 pins over 60 ps)
   * - fail: ir
     - 3.73 % (VDD) and 3.91 % (VSS) against 2 %, worst at the middle of
       slices 6 and 0, from 112 and 110 feed points under the bumps
   * - not applicable
     - frozen, rebuilt, antenna (the kit has none)

What the failures point to, for the next pass (none of this has been run):
the register file's read path wants a register stage between the address
decode and ``served_rdata`` (an RTL change within the register port's
12-cycle acknowledge budget); the ``clk_reg`` port wire wants buffers to
the tree's root (``repair_clock_nets``); the chain stitching must not end
a chain on any bit of a synchronizer's first stage; hold needs a repair step
after global route that ends, or an ECO on the routed database that reroutes
only the touched nets; the IR drop at the slices' centres needs more
connection from the top's M7 straps into the slices' M6 pins.

The project's floorplan and chain check passed chain 16, since it takes
only ``stage[0]`` of a synchronizer for a first stage; a synchronizer
several bits wide has first-stage flops named ``stage[1]`` and up after
flattening. This is a weakness of that check, not yet mended.

Own checks on the final databases and netlists
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-final-mlse_cluster``
     - pass
   * - ``make clock-tree-mlse_cluster`` (final SPEF)
     - pass by its own bounds; slow: 4,158 ``clk_core`` sinks, register
       insertion 1,179.4 to 1,476.8 ps (mean 1,339.6), skew 297.4 ps,
       slice pins 971.3 to 1,176.9 ps; ``clk_reg`` 534.5 to 813.3 ps; fast:
       817.4 to 1,058.0 ps, skew 240.6 ps
   * - ``make vt-mix``
     - pass; SLVT 20.17 % (slice, 78,327 cells), 7.57 % (top, 36,182),
       19.48 % (cluster, 662,798)
   * - ``make stripe-tracks`` (routed database)
     - north stripe: M2 27.0 %, M4 27.0 %, M6 18.4 % of capacity used,
       peaks 61 %, 79 % and 79 %; south stripe: M2 15.1 %, M4 10.2 %, M6 2.2 %
   * - ``make bump-sources``
     - the committed feed points are reproduced (112 VDD, 110 VSS)
   * - ``make flat-timing`` (both netlists, each with its SPEF)
     - func slow: setup -239.9 ps, hold -191.1 ps, top to slice +66.1 /
       -147.3 ps, slice to top -110.0 / +59.9 ps (setup / hold), 16
       unconstrained endpoints: FAIL

Pictures of this pass: runs/mlse_cluster_placed.png and
runs/mlse_cluster_routed.png (whole strip), runs/mlse_cluster_placed_centre.png
and runs/mlse_cluster_routed_centre.png (520 um about the centre, supplies
hidden). The routed centre shows the north stripe filled with horizontal
wiring over slice 3 and the centre channel, while the south stripe carries
little.

Further own checks, run after the lines above were written:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make power POWER_STAGE=6_final`` (final netlists, typical corner,
       extracted parasitics, propagated clocks)
     - pass; cluster standard cells 273.8 mW at full load, 153.3 mW at half
       (56.0 %), 5.7 mW idle (2.1 %); with SRAMs at 3 mW active and 0.2 mW
       disabled 329.6, 187.6 and 15.3 mW; the slice alone 32.3 mW of cells at
       full load, half 54.4 %, idle 0.9 %
   * - ``make flat-timing-shift-slow``
     - setup -155.4 ps, hold -257.3 ps: FAIL (``make`` stops the shift pair
       at this corner, so the fast corner of shift mode did not run)
   * - ``make flat-timing-func-fast``
     - setup +125.4 ps, hold -174.4 ps, top to slice +377.5 / -132.5 ps,
       slice to top +378.7 / +5.5 ps, 16 unconstrained endpoints: FAIL
   * - ``make scan-shift-mlse_cluster`` (6_final.v)
     - the netlist walk found 17 chains (16 of 3,715 to 3,720 flops on
       ``clk_core`` through two slices each, one of 73 on ``clk_reg``); the
       shift simulations had not ended after 50 minutes when this record
       was written, so no verdict is given
