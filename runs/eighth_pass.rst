Eighth pass: both levels rebuilt on a new machine, split leaves at the leaf's depth
===================================================================================

The machine of the seventh pass was shut down during that pass's detailed
routing, and its build folder went with it (runs/seventh_pass.rst). The
eighth pass rebuilds both levels from synthesis with ``make -j3
build/mlse_cluster/6_final.gds views-mlse_cluster`` at commit b50a075, on
the RTL of commit 8c29dec. Against the seventh pass it changes one thing
in the flow, the tree stage's split leaves (design review R29), and writes
the shift sessions' Liberty copy in every session (R31).

**Split leaves.** Fed from the leaf net, a register moved off a stretched
leaf saw its leaf buffer and one to three repeaters after it, and the
seventh pass's 102 moved registers lay 14 to 131 ps after their tap's mean
at the slow corner. The split squares are now fed from the net that drives
the old leaf buffer, beside it, with repeaters 160 um apart instead of 80.
In a trial on the sixth pass's placement (slow corner, placement
parasitics, right after the tree), the moved registers lay -19.6 to +34.8
ps from their tap's mean, against +22.3 to +138.5 ps fed from the leaf
net.

Slice
-----

The slice's stages and RTL are those of the sixth pass. Rebuilt from
synthesis (synthesis 254 s, floorplan 65 s, placement 131 s, tree 238 s,
global route 237 s, detailed route 2,755 s on 8 threads with 0 violations,
final 109 s), it has the sixth pass's 75,994 cells and 9,819.7 um2 of cell
area (53.2 % of the core); the detailed route differs in its wires
(372,687 against 372,797 um). ``signoff run signoff/mlse_slice.toml -j 4
--record`` (1,584 s)::

    PASS  slack        36 of 36 items passed, 353 s
    PASS  clocks       10 of 10 items passed, 621 s
    PASS  ir           2 of 2 items passed, 1311 s
    PASS  gatesim      24 of 24 items passed, 1392 s
    PASS  drc          3 of 3 items passed, 1465 s
    PASS  mutants      2 of 2 items passed, 1573 s
    SIGNOFF PASS mlse_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +7.9 ps (SS), hold +2.2 ps (FF), port skew 53.9 ps (SS, limit
55.6), clock slew 20.4 ps (TT) and static drop 0.217 % (VDD) and 0.302 %
(VSS). ``make check-final-mlse_slice`` passes, and ``make
clock-tree-mlse_slice`` gives register insertion 298.1 to 345.8 ps with
47.7 ps of skew at the slow corner (PASS), as at the sixth pass.
