Slice static drop against its share
===================================

On the sixth pass's final databases, ``make ir POWER_STAGE=6_final`` put
the slice's worst VSS drop at
0.582 % of 0.7 V at the full-load workload, above the slice's share of
0.4 %, and its VDD drop at 0.387 %. The grid analysis was repeated on the
same sixth-pass databases (checksums as in ``odb.sum`` and ``feeds.sum`` of
the power run) with one input changed at a time: the feed points, the
power of each cell and the layer resistance. The VDD and VSS grids of the
slice were also compared shape by shape.

Causes
------

The wire resistance of the analysis was wrong. ``set_parasitics`` loads
the kit's correlated layer values for wire estimates, and the grid
analysis took them as its sheet resistance. For M1 and M2, which alone
carry the rails, they are 2.25 and 1.56 times the values of the kit's
extraction rules, the rules that extract the signal nets of the same
database in the power run. M3 and M4 differ by 16 % and 13 %, and M5 to
M9 by less than 2 %. The rules give no via resistance, so the vias keep
the flow's values (17.2 ohm a cut for V1 to V3, 11.8 ohm for V4 and V5),
which are also the ones the extracted SPEF carries.

=====  ===================  ======================
layer  flow (set_layer_rc)  extraction rules
=====  ===================  ======================
M1     0.0704175            0.031287
M2     0.0462311            0.0297125
M3     0.0363251            0.031287
M4     0.0203083            0.0180365
M5     0.0193005            0.0189934
M6     0.0118619            0.0118795
=====  ===================  ======================

The VSS drop is larger than the VDD drop because of where the power is,
not because of the grid. The VDD and VSS grids are alike (table below).
Every row on the west side of the SRAM column ends at x = 108.432 um, at
the SRAM halo, 4.260 um (VDD) and 4.452 um (VSS) past its last M2 to M5
via stack, because the next core M5 strap position (x = 109.3 to
109.6 um) falls inside the halo and holds no strap. On the east side the
first via stack is 1.8 to 2.0 um from the row end. At the worst point four clock-tree cells stand at
the tip of that stub: the leaf buffer and delay buffer that clock the
survivor SRAMs' clock gates, a load cell on the same leaf, and the leaf
buffer of engine 0's survivor write-address flops. They sit in the two rows
on either side of the VSS rail at y = 31.32 um, so the one VSS rail
carries all four (25.5 uW) while each VDD rail carries two of them:

=========================================================  ===========  ========  ========
instance                                                   cell         row (um)  power
=========================================================  ===========  ========  ========
``clkbuf_leaf_189_..._u_datapath.datapath_clk``            BUFx8        31.05     6.3 uW
``delaybuf_22_clk_core``                                   BUFx12f      31.05     10.8 uW
``clkload1``                                               BUFx4        31.32     1.9 uW
``clkbuf_leaf_6_clk_core``                                 BUFx8        31.32     6.5 uW
=========================================================  ===========  ========  ========

With the same total spread evenly over cell area the hot spot goes and
the two rails agree (0.206 % and 0.202 %), still worst at the west row ends.
The feed points make almost no difference.

Variants
--------

The figures are the worst instance pin at full load in % of 0.7 V, with
the workload's power (36.63 mW of cells and 6.98 mW of SRAM) unless the
variant changes it. Each row ran a scratch copy of ``scripts/power/ir.tcl``
with three switches (feeds, power, resistance), named in the last column;
the scratch copy is not kept in the repository.

=========================================  =======  =======  ======================================
variant                                    VDD      VSS      FEED POWER RES
=========================================  =======  =======  ======================================
as run (731 via feeds, flow resistance)    0.387    0.582    ``base via vcd flow``
feeds over the whole M6 pin shapes         0.371    0.574    ``feed_pins pins vcd flow``
power uniform over cell area, same total   0.206    0.202    ``power_uniform via uniform flow``
power vectorless (activity 0.245), same    2.992    2.482    ``power_vectorless via vectorless flow``
resistance from the extraction rules       0.292    0.402    ``res_rules via vcd rules``
=========================================  =======  =======  ======================================

The vectorless figure is not a usable estimate for this slice. Its worst
point is a ``TIEHIx1`` at x = 108.16 um, y = 81.54 um whose net reaches
385 pins and which the global activity makes switch.

Grids of the slice, from its database:

=======================  ======================  ======================
shapes                   VDD                     VSS
=======================  ======================  ======================
M1 and M2 rails, 18 nm   332 each, 35,641 um     334 each, 35,856 um
M5 straps, 0.120 um      76, 4,479 um            76, 4,513 um
M6 straps, 0.288 um      17, 4,002.5 um          17, 4,002.5 um
V1 cuts                  990,024                 995,988
V2 cuts                  19,920                  20,040
V3 cuts                  13,280                  13,360
V4 cuts                  14,528                  14,632
V5 cuts                  1,720                   1,720
=======================  ======================  ======================

Fix
---

``scripts/power/ir.tcl`` sets the resistance of every routing layer from
``rcx_patterns.rules`` (its ``RESOVER`` value at the layer's minimum
width) before the analysis. It stops when the rules give a layer at
another width, or no value for a layer that carries supply wires. With a
copy of the rules whose M1 entry was changed to 0.020 um it stopped as
expected::

    IR ERROR: .../badkit/asap7/rcx_patterns.rules gives M1 at 0.020 um, not at its minimum width

The slice was then analysed again with the recipe of ``ir-mlse_slice`` and
``power_table.py --levels mlse_slice --ir``, on copies of the same
databases and power files, into a folder of its own::

    IR wire resistance per um from rcx_patterns.rules: M1 0.031287, M2 0.0297125, M3 0.031287, M4 0.0180365, M5 0.0189934, M6 0.0118795, M7 0.0125095, M8 0.00844656, M9 0.00889465
    mlse_slice                 VDD     0.292   0.233   0.015        0.365    731
    mlse_slice                 VSS     0.402   0.348   0.017        0.503    731
    mlse_slice full VSS: 2.81 mV at clkbuf_leaf_6_clk_core (108, 31.32 um), 43.60 mW analysed

======  ====================  =================  =================  =================  =================
rail    resistance            full               half               idle               1.25 x full
======  ====================  =================  =================  =================  =================
VDD     flow / rules          0.387 / 0.292      0.341 / 0.233      0.016 / 0.015      0.483 / 0.365
VSS     flow / rules          0.582 / 0.402      0.512 / 0.348      0.018 / 0.017      0.727 / 0.503
======  ====================  =================  =================  =================  =================

The same script on the top (``ir-mlse_cluster`` recipe, same folder) moves
its full-load drop by 0.001 %, since its worst point is a supply pin of
slice 0 rather than a rail. The idle drop falls, since its worst point is
on the rails under a clock buffer::

    sum (slice + top)          VDD     1.860   1.107   0.225        2.325
    sum (slice + top)          VSS     1.964   1.220   0.248        2.455

==========================  =======  ================  ================  ================  ================
level                       rail     full              half              idle              1.25 x full
==========================  =======  ================  ================  ================  ================
mlse_cluster (top)          VDD      1.567 / 1.568     0.874 / 0.874     0.278 / 0.209     1.958 / 1.959
mlse_cluster (top)          VSS      1.561 / 1.562     0.871 / 0.871     0.295 / 0.232     1.951 / 1.953
sum (slice + top)           VDD      1.953 / 1.860     1.215 / 1.107     0.294 / 0.225     2.441 / 2.325
sum (slice + top)           VSS      2.143 / 1.964     1.383 / 1.220     0.313 / 0.248     2.679 / 2.455
==========================  =======  ================  ================  ================  ================

The VSS drop at the workload, 0.402 %, is still at the slice's share of
0.4 %, and its excess lies at the one hot spot above. Clearing it is a
layout change (a strap or via stack near x = 108 um on the west side of
the SRAM column, or the leaf buffers moved off the row ends), which this
run does not make.

Not checked
-----------

The variants ran at full load only. Via resistance was not compared,
since the kit's rules have none. The new lines were run on the
final databases with extracted parasitics only, not on placed databases
with estimated parasitics. The placement of each feed square on the
slice's M6 nodes was not examined beyond the whole-pin variant.
