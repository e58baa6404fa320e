Functional ECO: the BIST mends on the routed cluster
====================================================

The mends of the BIST result at the register port and of STATUS at the
end of a run (commits 3e5edf2 and e4afe7a) change the top's RTL after the
cluster of the eleventh pass had been routed on the RTL of e3f2eef
(``5_route.odb``, no DRC violation, 17,432 s in the router). A new layout
run from synthesis takes about ten hours to the views, so the mends come
in as a functional ECO on the routed database, ahead of the routed repair,
which routes every signal net again in any case.

Flow
----

The cluster's layout netlist is synthesized from a copy of ``rtl/`` with
``eco/mlse_cluster.rtl.patch`` taken back out. That synthesis gave a
``synth.v`` identical to the eleventh pass's (``cmp``), and the same stage
stamp, so no layout stage ran again. The synthesis of ``rtl/`` itself
(``build/mlse_cluster/eco_synth/synth.v``, 21,666 cells against 21,866)
is sign-off's netlist. ``eco/mlse_cluster.functional.tcl`` finds the
changed logic from the registers' pins and writes
``5_route_functional.odb`` in 12 s:

=====================================  ===========================================
change                                 cells
=====================================  ===========================================
FINISH held until ``finish_q``         AO21 on each state bit's D, taking
                                       ``finish_q``'s D net (FINISH with the
                                       control reset released) and its QN
``result_hidden`` at a reset's         scan register ``port_reset_q`` after
first edge only                        ``result_hidden`` on chain 16, NAND2, AOI21
                                       in place of the OAI21
pins held low by ``port_reset_q``      AND3x2 and AND4x1 in place of the pins'
                                       AND2x2 and AND3x1
=====================================  ===========================================

Equivalence, ``signoff run --only equiv`` with a scratch configuration
that names these two files:

=========================================  =======================================
final netlist                              result against the synthesis of rtl/
=========================================  =======================================
``5_route_functional.odb``                 PASS, 6 of 6 items, 45 s
``5_route.odb`` (no ECO)                   FAIL: outputs ``bist_done``,
                                           ``bist_fail``; next state of
                                           ``u_bist_control.state[0]`` and ``[1]``
=========================================  =======================================

Two faults of the first ECO
---------------------------

The first ECO gave ``port_reset_q`` a plain flop (DFFHQNx1, as synthesis
maps it). ``make scan-shift`` requires every flop on a chain, so it became
a scan flop stitched after ``result_hidden``; chain 16 now has 75 flops.
``make scan-shift-mlse_cluster`` on that ECO's netlist
(``5_route_functional.v`` with the pins still gated by ``rst_n``, whose
chains the final ECO keeps) passed 17 of 17 chains (9,848 s beside the
routed repair)::

    scan-shift: chain 16 length    75 (netlist    75) inverting        75 bits compared  pass
    scan-shift: mlse_cluster PASS in 9848 s

The first mend of the pins gated them with ``rst_n``. The routed repair's
shift session, on the extraction of the ECO's database, then read::

    slow corner, max paths
    clk_reg                                -4.7

    Startpoint: rst_reg_n (input port clocked by clk_reg)
    Endpoint: bist_fail (output port clocked by clk_reg)
       4397.0 ^ input external delay
       5190.0 v _24934_/Y (BUFx2_ASAP7_75t_SL)
       5223.4 ^ _37078_/Y (INVx1_ASAP7_75t_R)
       5278.4 ^ _37105_/Y (AND4x1_ASAP7_75t_R)
       6151.7 ^ bist_fail (out)
                              -4.7   slack (VIOLATED)

In shift mode ``test_mode`` bypasses the port's reset synchronizer, so the
gate put a path from the ``rst_reg_n`` pin through the reset's eleven wire
repeaters and the pin's twenty-one to ``bist_fail``, between a 4 ns input
and a 4 ns output budget. Commit e4afe7a holds the pins low with
``~port_reset_q`` instead, which starts the path at a register: the pins
fall at the first ``clk_reg`` edge of a port reset and show a result from
the third edge after the release. The same session then read +4,722.7 ps
for ``clk_reg``.

Routed repair
-------------

The shift session (``eco_prepare``, 848 s on 12 threads) found 2,427 hold
endpoints below its 25 ps margin and inserted 1,498 hold buffers:

===================  ==================  =================
shift mode           before the repair   after
===================  ==================  =================
hold, SS             -16.2 ps            +30.7 ps
hold, FF             -47.9 ps            +25.0 ps
hold TNS             -453.1 ps           0
clk_reg setup, SS    +4,722.7 ps         +4,721.7 ps
===================  ==================  =================

The functional session (``eco``) read the shift session's database with
the extraction of the ECO's database, and repaired slew (35 nets, 49
buffers), setup (75 cells resized, 57 of them in flavour) and hold (2
buffers), 116 cells in all, none of which moved a placed cell:

=====================  ==================  =================
functional mode        before the repair   after
=====================  ==================  =================
setup, SS              -76.2 ps            +20.3 ps
setup TNS, SS          -1,897.8 ps         0
hold, SS               +37.9 ps            +37.9 ps
hold, FF               -0.3 ps             +8.8 ps
=====================  ==================  =================

These are the flow's own figures on extracted wires for the nets that the
repairs left alone, with placement estimates for the rest; sign-off's
come from the final database. The stage then removed every signal wire
(35,453 more after the 154 of changed cells' nets) and started the full
re-route on 12 threads at about 07:38.

Re-route and final database
---------------------------

The full re-route ran through on 12 threads in 3 h 51 min (peak 25.6 GB,
the CI trial and the slice's sign-off beside it for part of the time),
with no antenna violation. Violations after each iteration::

    24,096   2,954   1,859   126   13   11   11   0

The eco stage took 14,371 s in all, then the threshold-voltage stage
188 s, the final stage 161 s, the GDS and the views 117, 89 and 73 s. The
final stage's own extraction (report ``6_final``; its port budgets are
not sign-off's) gives::

    cells 40586   flops 4386   scan 4382   cell_area_um2 6449.7   utilization_pct 70.0
    LVT_pct 19.9   RVT_pct 72.6   SLVT_pct 7.5
    slow corner, max paths   clk_core    11.1   (TNS 0)
    slow corner, min paths   clk_core    38.7
    fast corner, min paths   clk_core     7.2   (TNS 0)

Not run in this session: the cluster's sign-off at full load of this
database, and the own checks on it (``make ir``, ``flat-timing``,
``flat-timing-shift``, ``bist-final``, ``scan-shift-mlse_cluster``,
``power``, ``vt-mix``, ``clock-tree-mlse_cluster``,
``check-final-mlse_cluster``, ``handoff``). A sign-off run without DRC,
coverage, bench and mutants was started on it when the session landed;
its result is not part of this record.
