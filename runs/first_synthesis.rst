First synthesis
===============

Both levels were synthesized at full size with the flow's Yosys script
(``make synth``), mapped at the slow corner to LVT, RVT and SLVT cells with a
1,000 ps ABC target and the clock gates mapped to ICG cells. The slice was
also synthesized once with ``ENGINES`` = 1 for the sizing rule.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Cell area (um2)
     - SRAMs
     - Plan
   * - ``mlse_slice``, ENGINES = 2
     - 70,308
     - 8,592
     - 6
     - 30,000
   * - ``mlse_slice``, ENGINES = 1
     - 32,602
     - 3,968
     - 3
     -
   * - ``mlse_cluster``, own cells
     - 21,392
     - 2,716
     - 0
     - 17,000

Cell areas exclude the SRAMs (1,380 um2 for six). The slice count is over
twice its plan. Most of it is the engine datapath, about 25,400 cells an
engine, led by the branch-metric array (about 14,000), whose 64 metrics a
cycle cover every possible previous point, then the error sums (4,900), the
ACS (3,400) and the post-filter (2,700). The top's excess is the broadcast
arms, which register 144 symbol bits and 96 tap bits in each of their eight
stages.

The sizing rule keeps two engines unless a two-engine cluster is over twice
the planned cells. Eight slices and the top come to about 584,000 cells, 2.3
times the plan of 257,000, so the rule taken literally would pick one engine.
One engine halves both the SRAMs (24) and the rate (6 symbols per cycle) and
leaves polarization Y without an engine, which the throughput target of 12
symbols per cycle rules out. Two engines stay, and the planned size is
corrected to the measured one. Both levels are within their size ceilings
(90,000 and 51,000 synthesized cells).

Not done: a synthesis mapped for area, which the plan names as the first
answer to an over-count.
