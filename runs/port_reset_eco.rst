Second functional ECO: the BIST result at a port reset
======================================================

Commit 97c5515 changes the register port so that a result is hidden when
the pins showed it in the cycle before ``port_reset_q`` rose, read from a
new register ``shown_q``; only ``port_reset_q`` samples the reset's
asynchronous assertion among the registers that decide what the pins
show. The cluster's final database of the eleventh pass already holds the
first functional ECO (runs/functional_eco.rst), so the change comes in as
a second functional ECO on the repaired database (``5_4_vt.odb``), and the
final stage, the GDS and the views follow it.

The test
--------

``make bist-result`` gained two modes in which a port reset's assertion
reaches ``port_reset_q`` or ``result_hidden`` one ``clk_reg`` edge late.
On the RTL before 97c5515 (``git show 9d7a0e0:rtl/register_port.sv``,
with the bench of 97c5515) it failed::

    bist-result: request just after a port reset, result_hidden sees the reset late: bist_done high after a port reset, before a new run has ended
    bist-result: request just after a port reset, result_hidden sees the reset late: 80 errors
    bist-result: port reset across the end of a run, port_reset_q sees the reset late: 21 errors
    bist-result: port reset across the end of a run, result_hidden sees the reset late: 280 errors
    bist-result: 113527 clk_reg edges checked, 381 errors
    bist-result: FAIL

On the RTL of 97c5515 it passes (0 errors in 114,946 ``clk_reg``
edges; each mode reached both a reset begun after ``bist_done`` rose and
a result arriving inside the reset). ``make reset-x`` passes on the same
RTL, and ``signoff run signoff/mlse_cluster.toml --only
lock,design,bench,coverage,mutants`` (``make ci-function-mlse_cluster``)
passed every item, mutants 2 of 2.

The ECO
-------

``eco/mlse_cluster.port_reset.tcl`` reads ``5_4_vt.odb``, finds the
registers and the first ECO's gates by name and by their pins, and:

- adds the scan register ``u_register_port.shown_q$_DFF_P_``
  (SDFHx1, the name that synthesis of ``rtl/`` gives it), with D from the
  ``bist_done`` gate ``_37103_`` (AND3x2, 12 repeaters from the port),
  stitched on chain 16 after ``port_reset_q``;
- replaces the first ECO's NAND2 (``eco_port_reset_first``, the port's
  reset and ``port_reset_q``'s QN) with an OR2 of ``port_reset_q``'s and
  ``shown_q``'s QN, so that ``result_hidden``'s next state is
  ``done & (hidden | port_reset_q & shown_q)``.

The two cells went into free sites beside the registers; seven nets
changed (the register clock leaf ``reg_leaf_2_clk``, the scan enable leaf
``net8154``, the ``bist_done`` gate's output, the port's reset into
``port_reset_q``, ``port_reset_q``'s QN, the new QN and the set term); the
six that had wires lost them, and the incremental global route gave them
guides.

Route
-----

Each run below read ``5_4_vt.odb`` (or, for the third, the database of the
first) and ran the router on 12 threads.

1. Commit a7a39e5: the six changed nets routed incrementally in two
   router passes (``-droute_end_iter 1``; 8,968 s for the stage, peak
   24.3 GB). 587 violations after the first pass, 498 after the second.
   30 of the 498 lie beside the new cells and are real: two shorts
   (``reg_leaf_2_clk``'s new M4 wire against ``net2648`` at (759.5,
   111.5) um, ``_19681_``'s kept M2 wire across ``shown_q`` at (764.1,
   107.6) um), 24 spacing and end-of-line flags on ``reg_leaf_2_clk``
   or ``net8154``, against the wires and pins beside them on M2 to M4
   or within ``reg_leaf_2_clk``'s own M3 wire, one cut spacing on ``net199`` and the end-of-line flags of
   ``_19681_``. The other 468 name a clock net with a non-default rule
   on wires that the ECO did not touch. On that database's netlist
   sign-off's equivalence passed 6 of 6 (``5_4_vt.odb`` fails it:
   ``result_hidden``'s next state differs and ``shown_q`` has no partner)
   and chain 16 traced at 76 flops (75 before); ``make
   scan-shift-mlse_cluster SCAN_JOBS=3`` on that netlist passed 17 of 17
   chains (chain 16 of 76 flops) in 6,986 s, this session. It was not
   signed off.
2. Commit ca5a622: the wires of the 816 nets whose guides come within
   6 um of a new cell removed as well. 2,008 violations (547 shorts)
   after the first pass (70 minutes); stopped.
3. A repair stage on the database of run 1 (not committed): the 14 nets
   named in the 30 real violations routed again in one pass (68
   minutes). 619 violations, 163 of them real (48 shorts), since the
   nets routed again had to go round the wires kept around them;
   stopped in its second round.
4. The router in single steps: one incremental pass, then up to twelve
   passes in its repair mode, which may move the wires beside a
   violation. The incremental pass ended as in run 1 (587, 68 minutes);
   the first repair pass visited the whole die at the pace of a full
   pass (10 % in 8.6 minutes, 575 violations), since the clock tree's
   flags lie all over it; stopped.

The cause of runs 1 to 3: a run of the router as a whole makes its first
three passes in incremental mode, which keeps every wire that it finds
and routes only the nets without one, so a net routed again goes round
the kept wires and nothing moves them; only the repair passes that
follow move wires beside a violation. The cause of the slow passes: the
clock tree's nets carry non-default rules of twice the LEF's spacing at
the LEF's width, and the router holds their kept wires to that rule, so
it flags about 490 places across the die and visits each.

5. The script as committed: the same single steps, with the non-default
   rules taken off the 254 nets that the ECO leaves as they are for the
   route and put back after it (sign-off's routing check holds every wire
   to the LEF's rules; ``reg_leaf_2_clk`` keeps its rule). The
   incremental pass took 28 minutes and left 116 violations. The repair
   passes then left 88, 17, 12, 10, 10 and 0: the first took 76.5
   minutes, the next five 3.8, 1.6, 1.5, 1.4 and 5.1 minutes, and the
   sixth ended with none, so the loop stopped there, six of its twelve
   passes unused.
   The stage took 7,308 s in all (peak 27.8 GB), with no antenna
   violation, 1,018,777 um of wire, and an empty DRC report, which the
   stage's reader parsed and matched against the router's count of 0.

The stage's own check of the router's report fails on any violation: it
would have failed runs 1 and 3 (498 and 619 violations), and the same
reader stopped with an error on a report with an unparsed line
(``box = (1) on Layer M4`` in place of ``bbox = ...``).

Final database and partial sign-off
-----------------------------------

``make final-mlse_cluster`` then wrote ``6_final.odb``, the netlist, DEF,
SPEF and GDS from that database. The final stage's report, on the flow's
own extraction: setup WNS +10.3 ps, TNS 0, hold WNS +7.0 ps. Its netlist
is byte for byte that of run 1, so the scan shift of run 1's netlist (17
of 17 chains) holds for it. On that final database ``signoff run
signoff/mlse_cluster.toml --only equiv,frozen,routing -j 4`` passed all
three: equiv 6 of 6 (84 s), frozen 4 of 4 (194 s), routing 6 of 6 (1,432
s). ``make views-mlse_cluster`` was started after the final stage; its
result was not read.

Not run on this layout: the rest of the cluster's sign-off (slack,
clocks, electrical, power, ir, drc, lvs, gatesim and the rest) and the
project's own checks on the final databases. The machine was replaced
before they ran, and the build folder, with every database of both
levels, was lost with it. The next section gives the rebuild.

The slice was signed off again on the same tree (``signoff run
signoff/mlse_slice.toml -j 3 --record``, beside run 5): ``SIGNOFF PASS
mlse_slice: 28 passed``, with the same figures as at 8be3ed0 (setup +9.6
ps, hold +1.9 ps, 61.08 mW); its drc took 3,222 s. None of the slice's
inputs changed since then.

Rebuild from synthesis
----------------------

The next session began on a new machine with an empty cache, so both
levels are being built again from the committed files in an empty build
folder, with the flow's fixed thread counts (4; detailed route 8 for the
slice, 12 for the cluster): ``make final-mlse_slice views-mlse_slice``,
then ``make groute-mlse_cluster``, on the flow of 2471639 (the working
copy differed from it only in run records).

Slice stage times (s), with a CI trial beside the first ones: synthesis
280, floorplan 98, placement 198, tree 271, global route 238, detailed
route 3,092, hold swap 158 (one swap), final 163, views 101, 107 and 99.
At global route the flow's figures equal the eleventh pass's (setup +12.8
ps, hold +5.8 ps), but the detailed router's violations after each
iteration were 25,246, 3,695, 2,836, 95, 1, 1 and 0, where the eleventh
pass's were 24,983, 3,654, 2,643, 55, 3, 3 and 0, so this slice is not the
layout signed off at 8be3ed0. This route ran on the flow's 8 threads;
the eleventh pass's record does not give the count that its route ran
on, and what made the two routes differ from the same global route is
not known.

``signoff run signoff/mlse_slice.toml -j 4 --record`` on it, on the tree
of 340ce16 (1,894 s)::

    SIGNOFF PASS mlse_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +12.05 ps (SS), hold +2.14 ps (FF), port skew 51.0 ps (SS),
clock slew 20.2 ps (TT), 61.08 mW (24.42 mW of it the SRAMs'), static
drop 0.268 % (VDD) and 0.258 % (VSS), 373,249 um of wire, coverage 99.5 %
of lines and 97.1 % of branches, mutants 100 % and 70 % (control). The
record step wrote the slice's rows of runs/signoff.csv. On the same
databases ``make check-final-mlse_slice`` passes (utilization 53.2 %,
every flop on a chain), ``make clock-tree-mlse_slice`` passes (register
insertion 314.2 ps at SS with 47.7 ps of skew, 183.2 ps at FF) and ``make
scan-shift-mlse_slice`` passes (chains of 1,732, 1,732, 1,731 and 1,731
flops, 248 s). The slice's picture is runs/mlse_slice_routed_rebuild.png.

Cluster stage times (s) on these views: synthesis 31, floorplan 539,
placement 681.
The tree stage on these views (2,745 s) gives setup +1.9 ps (SS) and
hold +3.5 ps (FF) on placement estimates, with 36,129 cells in its
report, the eleventh pass's figures. Global route (``make
groute-mlse_cluster``, 3,645 s on 4 threads, a CI trial beside it for 18
minutes) left no overflow, with 1,078,122 um of wire (M2 26.4 %, M6 19.9 %
and M7 0.9 % used); on its estimates setup at the slow corner was -107.0
ps (TNS -7,347 ps) before its repair and +3.3 ps (TNS 0) after, and hold
-25.5 ps (SS) and -20.1 ps (FF, TNS -1,265.7 ps), which the routed repair
serves; 37,950 cells. The eleventh pass read -79.8 ps before the repair
and +6.2 ps after, so the cluster too is a new layout from here on.
The detailed route has not been started: with the routed repair's full
re-route after it, that is about nine hours of runs, which would not end
within this session, and a run stops with the session.

The second patch moved ahead of the routed repair
-------------------------------------------------

The cluster's chain to its final database is route (about 4 h 47 min at
the eleventh pass), routed repair with its full re-route (3 h 51 min),
and then this ECO's own route (2 h in run 5), over ten hours in all, and
the ECO's route on a new layout could end unlike run 5.
The routed repair already lays every signal net again, so the second
patch's gates now enter with the first patch's in
``eco/mlse_cluster.functional.tcl`` on ``5_route.odb``, and the final
stage reads ``5_4_vt.odb``; ``eco/mlse_cluster.port_reset.tcl`` and its
stage leave the build. The routed repair's ``eco`` stage now fails on any
violation in the router's report, with the reader of run 5 moved to
flow/lib/router_report.tcl; ``make router-report`` checks it on three
reports written for it (an empty one passes; two violations, a count that
differs from the router's, an unparsed line and a missing report fail).

The reader and the router's count were also tried on real reports: the
example design ``gcd`` that OpenROAD-flow-scripts ships for ASAP7, taken
to global route in a scratch folder and routed by ``detailed_route`` in a
session that then called ``check_router_report`` as the eco stage does.
Stopped after the router's first pass (``-droute_end_iter 0``), the
router counted 63 violations, the report listed 63 and the check failed
("63 violations left"); routed to the end, both read 0 and the check
passed.

The changed script was run on a copy of the rebuilt cluster's placed
database ``3_place.odb`` (its gates need no wire), in a scratch folder:
it placed nine cells (``_37103_`` is the ``bist_done`` gate, 12 repeaters
from the port, as in run 1), and on its netlist ``signoff run --only
equiv`` passed 6 of 6; on ``3_place.odb`` itself the same check fails
(``bist_done``, ``bist_fail`` and the two BIST state bits differ). The
floorplan and chain check traced chain 16 at 76 flops on it.
