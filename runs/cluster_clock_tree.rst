Cluster clock tree trials
=========================

These runs built the cluster's clock tree on a trial placement of the
cluster (commit 5c1039b RTL, slice views written from the slice's global
route), to find the tree structure before the real run. They used the flow's
clock stage or the same commands in a scratch script, with estimated
parasitics at the slow corner. None of them is a sign-off figure.

Stock tree builder
------------------

``clock_tree_synthesis`` on the whole clock gave clock arrivals from 1,548 to
3,079 ps at the registers, 1,531 ps of skew, and setup and hold misses of
-880 ps and -1,202 ps. Two causes showed in the paths.

* The tree's root buffer stood at the middle of the sinks, about 900 um from
  the clock pin, and the pin's driver charged that wire alone::

       2  163.4  373.3 1287.8 1287.8 ^ clk_core (in)

* The builder balanced the strip gate's branch against the free registers by
  chains of delay buffers, and its H-tree over a strip of 14 to 1 put ten
  single-fanout buffers on some branches.

Own trunk
---------

The flow now builds the trunk itself (``flow/mlse_cluster/clock.tcl``): one
buffer chain from the pin along the north stripe to the centre, then a gated
and a free one-sided H-tree to a tap over each slice, and the tree builder
only below the taps.

.. list-table::
   :header-rows: 1

   * - Trial
     - Arrival at registers (ps)
     - Worst setup (ps)
     - Worst hold (ps)
     - Finding
   * - gate at the west edge
     - 950 to 1,155
     - -3,422
     - -568
     - enable path from the centre to the gate
   * - gate at the centre
     - 972 to 1,155
     - -739
     - -592
     - chain paths out of the slices and held crossing data
   * - same, constraints corrected
     - 972 to 1,298
     - -739
     - -194
     - ``-from`` on a slice pin matched no startpoint
   * - 12 buffers behind each tap
     - about 1,600 (tap 1,100)
     - not read
     - not read
     - registers 170 ps later than the slices' own
   * - 6 buffers behind each tap
     - about 1,460 (tap 1,100)
     - -309
     - -318
     - registers within about 30 ps of the slices' own; the enable
       register's inputs and the early enable register's loads
   * - 6 buffers, with the clock stage's repairs
     - not read
     - -171
     - -119
     - 5,389 hold buffers; the enable register stood away from the gate

The constraints changed twice on the way. The chain paths that leave a slice
are idle in functional mode and were cut there with ``-through`` on the slice
pins, and the register port's crossings lost their hold checks, which only
compared two asynchronous clocks. The last trial placed the enable register
of the strip gate away from the gate, so the flow now moves it beside the
gate. The real run starts from a fresh placement with the final slice views.

Real run
--------

The cluster's own run (``make groute-mlse_cluster`` with the flow as
committed after these trials, built on the slice's views from its global
route) placed at +19.6 ps with no negative slack. After the tree and its
repairs it stood at -244 ps setup and -67 ps hold (estimated wires). The
global route finished with no overflow on any layer (M2 32 %, M4 23 % of the
tracks). Against the routed wires the setup slack fell to -3,546 ps before
repair, on nets of 117 to 121 fF that placement had buffered for shorter
routes, and setup repair at global route left -964 ps on 138 endpoints, led
by ``bist_fail_level``, whose fail flags are gathered from both arms into
one register in a single cycle. Hold repair then started on 2,122 endpoints
(-732 ps) and had not finished when the session's runs were stopped, so the
cluster has no detailed route, GDS or sign-off run.

Moving the core reset synchronizer to the centre was tried twice and taken
back. The first time it stayed on the west tap (-2,072 ps), and the second
time, moved before the sinks were shared among the taps, its clock was right
but its placement repeaters still ran to the west edge and back (-1,149 ps).
The synchronizer stays where placement puts it, which leaves the -188 ps
path into the strip gate's enable register that the tree showed before.
