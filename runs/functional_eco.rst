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

Sign-off of the final database
------------------------------

``signoff run signoff/mlse_cluster.toml -j 4 --record`` at commit 281c466
(the symbol-input hold rows of signoff/pending taken out, since a run
without drc, bench, coverage and mutants at the end of the previous
session had passed every slack item and failed only on those rows). A
first run at ``-j 6`` was killed for want of memory (the kernel's OOM
killer took its main process at 12.9 GB) with the scan shift (four simulators at 3.9 GB each)
and a flat-timing session (10 GB) beside it; the second ran at ``-j 4``
with the scan shift beside it and a watch that would have stopped the
scan shift below 5 GB free. Every check passed but one:

============  ========================  ==========
check         items                     time (s)
============  ========================  ==========
ir            **0 of 2**                2,115
drc           3 of 3, on 563 of the     14,359
              die's 2,814 windows
every other   all items
============  ========================  ==========

The verdict line read ``SIGNOFF FAIL mlse_cluster (not signed off): 29
passed; failed: ir``, since the rows for the drop were written into
signoff/pending while the run was going. ``signoff run
signoff/mlse_cluster.toml --only ir`` with those rows then read ``OPEN
ir 0 of 2 items passed`` with the same figures. Figures from its report
(``--record``, runs/signoff.csv): setup +11.1 ps (SS) and hold +7.2 ps
(FF) in both modes (shift setup +805.9 ps), power 510.63 mW, cell area
6,116.7 um2, wire length 1,018,760 um, 21,748 timed endpoints, latency
210 cycles at 12 symbols a cycle. The drc check ran for 14,359 s, nearly the
whole of the run's four hours at ``-j 4``; 804,059 markers lie in the 21 rules that
the command does not judge.

Power is taken over 1,186.55 to 1,755.38 ns of the bench's 2,666.4 ns
run, the workload's steady traffic, and each slice counts with the
61.08 mW of the slice's own sign-off run: 511 mW in all. The top's drop::

    fail drop/VDD: 2.3961 % (at most 2), 16.8 mV at u_slice1 (396.576, 61.177)
    fail drop/VSS: 2.4181 % (at most 2), 16.9 mV at u_slice0 (148.608, 60.793)

The run's own ``ir/VDD.voltage.csv`` and ``VSS.voltage.csv`` show where
it arises. Each slice's current enters the top's grid at the middle of
each of its 17 M6 supply pin strips, so along one line across the strip
per slice, where the grid gives the slice an M7 strap of each rail 0.432
um either side. The worst drop of the top's own cells is 1.16 % (VDD) and
1.13 % (VSS); the slices' lines read:

=========  ==========  ===================  ========  ========
slice      line x      off the nearest      VDD       VSS
           (um)        bump column (um)
=========  ==========  ===================  ========  ========
u_slice0   148.6       22.1                 2.39 %    2.42 %
u_slice1   396.6       20.1                 2.40 %    2.41 %
u_slice2   644.1       17.6                 2.36 %    2.36 %
u_slice3   891.6       15.2                 2.32 %    2.36 %
u_slice4   1,139.2     12.7                 2.23 %    2.22 %
u_slice5   1,386.7     10.2                 2.05 %    2.22 %
u_slice6   1,634.3     7.8                  2.04 %    1.97 %
u_slice7   1,881.8     5.3                  1.53 %    2.06 %
=========  ==========  ===================  ========  ========

The slice pitch (247.5 um) is not a multiple of the bump columns' 50 um,
so the lines drift across them, and the drop follows the distance. The M8
and M9 mesh (1.6 um straps of each rail every 5 um) covers 64 % of each
layer, and M7 carries the top's signals over the slices. A mend moves
every slice (a pitch of 250 um would set each line on a bump column) and
widens the M7 at the lines: that is a new cluster floorplan and layout,
not run here, and u_slice7 shows that a line on a column still read 2.06
% on VSS, so the mend is not yet shown to meet the share. The miss is
listed in signoff/pending with these figures. With the slice's 0.27 %
(VDD) and 0.26 % (VSS) the two levels add to 2.67 % and 2.68 % at full
load, 3.34 % and 3.35 % at 1.25 times full load, against the
requirement's 3 %.

Own checks on the final databases
---------------------------------

Run in this session beside the sign-off, on the same databases:

=======================================  ==============================================
command                                  result
=======================================  ==============================================
``make scan-shift-mlse_cluster``         PASS, 17 of 17 chains (6,162 s)
``make flat-timing``                     FAIL: func slow setup -11.6 ps (TNS -262.1 ps)
                                         at the symbol-input registers; hold +13.0 ps;
                                         func fast hold +1.9 ps, PASS
``make flat-timing-shift``               PASS: slow hold +13.0 ps, fast hold +1.9 ps
``make vt-mix``                          PASS: SLVT 19.23 % over the cluster (top 7.48 %,
                                         slice 20.01 %)
``make clock-tree-mlse_cluster``         PASS: clk_core insertion 1,313.3 ps (SS),
                                         900.5 ps (FF), skew 142.6 and 89.2 ps
``make check-final-mlse_cluster``        PASS (every flop on a chain, 4,386 of 4,386)
``make power POWER_STAGE=6_final``       PASS: full 370.9 mW (315.1 mW cells); half
                                         55.9 % and idle 1.9 % of the cells' full load
``make bist-final``                      PASS (bist and bist_fault)
``make handoff``                         PASS, 16 of 16 views read back
``make ir``                              PASS by its own count: 2.25 % VDD, 2.21 % VSS
                                         at 1.25 x full load (top 1.96 and 1.95 %,
                                         slice 0.29 and 0.26 %), on 371 mW
=======================================  ==============================================

``make ir`` counts each SRAM at 3 mW only in the cycles in which it is
enabled (55.8 mW for the 48), where the requirements' full load has every
SRAM active (144 mW), and sign-off counts each slice at its own run's
61.08 mW; its pass therefore does not show the requirement met, and
sign-off's figure stands.

The flat func session times the symbol inputs against port budgets
counted from the mean clock arrival of every register, the slices' too;
sign-off counts them from the top's registers, where setup passes. The
flat shift session's fast hold, -19.5 ps at ``scan_out`` on the tenth
pass, now passes.
