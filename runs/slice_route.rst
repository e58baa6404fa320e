Slice to GDS
============

The first pass of ``mlse_slice`` through the clock tree, global and detailed
route, fill and GDS, at commit 5c1039b's RTL with the flow of the commits up
to 0a5e0cd (``make final-mlse_slice``, 4 threads a stage and 8 for detailed
route).

Pins on M6 could not be reached
-------------------------------

The first detailed route stopped on every pin of the north and south edges::

   [ERROR DRT-0255] Maze Route cannot find path of net coef_data[92] in worker of
   routeBox ( 207480 87780 ) ( 211470 92000 ).

The pins were short pieces of M6, which runs along those edges, placed off
the M6 and M5 track grids. They are now on M5, which crosses the edges, each
on an M5 track; the west pins stay on M6. The second attempt was killed by
the kernel when the machine ran out of memory with other simulations beside
it (the router alone peaks at 22.6 GB with 8 threads), and the third ran
through.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Overflow or DRC
     - Cells
     - Utilization
   * - placement (estimated wires)
     - +3.3
     -
     -
     - 73,596
     - 57.4 %
   * - clock tree with repairs
     - -0.7
     - +7.7
     -
     - 77,627
     - 59.8 %
   * - global route with repairs
     - -4.9
     - +7.5
     - overflow 0
     - 77,640
     - 59.8 %
   * - detailed route, extracted by the flow
     - +242.4
     - -65.4 (slow), -48.4 (fast)
     - 0 violations
     - 77,640
     - 59.8 %

The detailed router needed seven passes (25,720, 3,844, 2,499, 86, 23, 1 and
0 violations) and 6,429 s. M2 carries 51 % of its tracks at global route. The
SLVT share is 20.3 % of the cells. ``check_antennas`` finds nothing, since the
kit has no antenna rules.

With the flow's own extraction the worst setup path gains about 250 ps over
the global-route estimate, while hold misses appear at the inputs. The worst
is ``rst_core_n`` into ``g_engine[0].g_present.u_engine.rst_n``: the input
delay is 0 ps against the mean clock arrival (199 ps), and the capturing
register's clock arrives at 280 ps. Sign-off's own extraction does not show
these hold misses (runs/signoff_first_pass.rst). It finds 21 setup endpoints
short by up to 27 ps instead, on the fan-out of ``z[2]`` in the branch
metrics, the same path that led at placement.

An ECO stage (``flow/stages/eco.tcl``, ``make eco-mlse_slice``) repairs the
routed database against extracted wires. Its first run stopped in the
incremental global route (GRT-0116, congestion after 1,933 cells were added
or moved), and the second was killed when the machine ran out of memory. It
is therefore not part of the chain to the final database, and the figures
here and in sign-off come from the database without it.
