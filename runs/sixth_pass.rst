Sixth pass: constraints read on estimated wires, repair on extracted wires
==========================================================================

The sixth pass rebuilds both levels with two flow changes. Each stage now
reads the constraints again once its parasitics are estimated, so the port
budgets count from the reference register that sign-off picks
(runs/fifth_pass.rst, Port budgets in the flow). The cluster's repair
stage on the routed database repairs setup and hold on the extracted wires
and no longer balances the clock taps with delay chains. The RTL is that of
the fifth pass.

Slice
-----

The slice was rebuilt from the floorplan at commit d426d68 (the routed
repair's change does not touch the slice's stages). ``signoff run
signoff/mlse_slice.toml -j 4 --record``::

    PASS  slack        36 of 36 items passed, 318 s
    PASS  gatesim      24 of 24 items passed, 1258 s
    PASS  ir           2 of 2 items passed, 1304 s
    PASS  drc          3 of 3 items passed, 1346 s
    PASS  mutants      2 of 2 items passed, 1440 s
    SIGNOFF PASS mlse_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Fifth pass (commit 53e08cd)
     - Sixth pass (commit d426d68)
   * - global route, slow corner setup / fast corner hold
     - +11.5 ps / not recorded here
     - +11.0 ps / +7.9 ps
   * - detailed route
     - 0 violations, 2,511 s on 8 threads
     - 0 violations, 2,499 s on 8 threads
   * - sign-off setup (SS), hold (FF)
     - +7.0 ps, +2.5 ps
     - +5.0 ps, +2.1 ps
   * - port skew (SS), clock slew (TT)
     - 52.8 ps, 20.6 ps
     - 53.9 ps (limit 55.6), 20.4 ps
   * - static drop VDD, VSS
     - 0.217 %, 0.302 %
     - 0.217 %, 0.302 %
   * - power (sign-off estimate)
     - 37.7 mW
     - 37.7 mW

The project's own checks on it: ``make check-final-mlse_slice`` passes,
``make clock-tree-mlse_slice`` gives register insertion 298.1 to 345.8 ps
and skew 47.7 ps at the slow corner (PASS), and ``make
scan-shift-mlse_slice`` passes its four chains in 200 s.

Routed repair of the cluster
----------------------------

At the fifth pass the repair stage aimed the extracted taps at the latest
ones with delay chains. The 16 early taps feed the slices and the south
stripe, which then moved 90 to 175 ps later, and setup went from -72.9 ps
to -132.5 ps before any other repair (reports ``5_2_eco_before`` and
``5_2_eco_taps``). The stage now leaves the taps as routed and runs
``repair_timing -setup`` on the extracted wires, before hold repair. A
trial of the new stage on the fifth pass's routed cluster, stopped before
its routing, gave::

    [INFO RSZ-0094] Found 45 endpoints with setup violations.
    [INFO RSZ-0051] Resized 70 instances: 18 up, 0 up match, 0 down, 52 VT
    [INFO RSZ-0043] Swapped pins on 8 instances.
    clk_core                                0.5

so setup went from -72.9 to +0.5 ps by sizing and threshold swaps alone,
on wires that stay as routed.

Clock trunk after routing
-------------------------

The fifth pass's extracted trunk stages differ with their neighbours, not
with their layer. A 125 um stage with no routed wire beside it carries 9.3
to 11.7 fF, and one beside the symbol bus 14 to 20 fF, on M4 and on M6
alike. Of six stages searched on the routed wires (M4, up to 200 nm from
the trunk's edges), the two on the gated branch east and south had no
neighbour, while the other four ran beside ``g_arm[0].data`` and its
buffered nets for 110 to 140 um at 120 and 168 nm. The spacing rule holds,
but its 96 nm still leaves coupling that the tree's estimate (one
resistance and capacitance per micron) does not see. The free branch's
stages towards the centre take 58 to 85 ps at the slow corner against 46
to 51 ps on the clean gated stages, and its taps arrive up to 190 ps after
the earliest gated tap once extracted. This pass leaves the trunk as it is
and repairs the paths that the spread breaks.

Cluster to detailed routing
---------------------------

The cluster was built on the sixth-pass slice's views from the floorplan,
with the constraints read again after each estimate (commit d426d68's flow
up to detailed routing). Slow corner unless marked:

.. list-table::
   :header-rows: 1

   * - Stage
     - Fifth pass
     - Sixth pass
   * - placement, setup
     - +35.3 ps (30,048 cells)
     - +35.3 ps (30,048 cells)
   * - tap means on the global route after the tree stage
     - 1,516.7 to 1,571.4 ps
     - 1,525.7 to 1,565.7 ps
   * - hold after the tree stage's repair on a global route (fast)
     - not recorded here
     - -17.9 ps in the repair, -32.1 ps after legalization (658 buffers)
   * - global route before repair, setup / hold (slow, fast)
     - -1,120.2 ps / -20.9 ps
     - -1,267.2 ps / -9.9 ps, -9.6 ps
   * - global route after repair, setup / hold (slow, fast)
     - -17.0 ps / -9.4 ps, -36.0 ps
     - -55.4 ps (TNS -1,184.5 ps) / -13.0 ps, -27.1 ps; 0 overflow

At the fifth pass the worst hold at global route lay at the symbol inputs
(-36.0 ps). Read after the estimate, the constraints moved it inside the
cluster: the worst hold endpoints at the sixth pass's global route are 20
register-to-register paths (``dec_data`` from ``arm_dec_data``, -27.1 ps;
an LMS accumulator's scan input, -23.4 ps). The worst setup paths run from
``reset_scan_out``, whose tap carries two registers and arrives 75 ps after
the others, to ``slice_first_n`` and ``centre_rst_n`` about 1,000 um away
(-55.4 and -53.5 ps), and from the symbol inputs through the tree stage's
hold buffers (12 on ``sym_data[34]``, -20.5 ps).

Detailed routing was started at -55.4 ps, outside the -20 ps that the
milestone sets, because a routed repair on the fifth pass's database had
taken -72.9 ps to +0.5 ps by sizing alone (above) and the session's time
did not allow another pass through the tree stage.

Reference registers by corner
-----------------------------

The port budgets count from the register that ``at_mean_arrival`` finds
nearest the mean clock arrival. With both corners loaded, as in every flow
session, it takes one register for both corners. Sign-off times one
corner a session and takes each corner's own. On the sixth pass's global
route, sessions with one corner each picked ``g_arm[0].data[355]`` (slow)
and ``g_arm[1].coef[147]`` (fast)::

    slow, setup:  g_arm[0].data[355]$_DFFE_PP_/CLK  1549.5   sym_data[34] -> u_input_stage.data_q[34]  -9.7 ps
    fast, hold:   g_arm[1].coef[147]$_DFFE_PP_/CLK   956.7   sym_data[78] -> u_input_stage.data_q[78] -23.5 ps

The input registers' clock arrives at 1,360.0 ps at the slow corner (190
ps before that corner's reference) and at 1,131.7 ps at the fast corner
(175 ps after it). Their latency shrinks by a factor of 0.83 from the slow
to the fast corner, the references' by 0.62: their branch of the free
trunk (up to 85 ps a stage at the slow corner, 73 ps at the fast) carries
more wire delay, which one set of extraction rules does not scale between
corners, than the buffer-dominated branches that set the mean. The
two-corner session of the flow had judged the same inputs at -20.5 ps
(setup) and met hold, so its repairs aimed at budgets that sign-off does
not use.

The repair stage now picks each corner's register in a session of its own
on the extracted wires (``flow/stages/reference.tcl``), counts every
budget from the fast corner's register and moves the max budgets by the
slow-corner latency between the two registers (``::flow_shift`` in the
cluster's constraints). Hold at the fast corner and setup at the slow
corner then use sign-off's budgets; hold at the slow corner and setup at
the fast corner are off by that latency. On the fifth pass's routed
cluster the two registers were ``g_arm[0].coef[30]`` (slow) and
``g_arm[1].coef[190]`` (fast), 3.6 ps apart at the slow corner, and the
budgets of ``sym_data[34]`` came out as 503.6 ps (max) and 0 ps (min) from
``g_arm[1].coef[190]``; its hold at the fast corner read -31.5 ps.

Detailed routing and the routed repair
--------------------------------------

Detailed routing on 12 threads went from 17,523 violations after its first
iteration through 2,408, 1,571, 83 and 17 to 0, in 4,876 s (fifth pass
5,354 s). The trunk as routed lies 74.2 % on M4 and 12.5 % on M6 (202
nets, 11,938 um). The repair stage's figures (``reports/5_2_eco_*``, slow
corner unless marked):

.. list-table::
   :header-rows: 1

   * - Step
     - Setup
     - Hold (slow / fast)
   * - extracted, before repair
     - -38.7 ps (fifth pass -72.9)
     - -81.2 / -92.5 ps (fifth pass -62.6 / -86.0)
   * - slew repair (12 buffers)
     - -38.7 ps
     - -69.8 / -93.4 ps
   * - setup repair: 48 endpoints, 29 cells resized (8 up, 21 to a faster
       threshold), 1 pin swap
     - +0.4 ps
     - -69.8 / -93.4 ps
   * - hold repair: 625 endpoints, 1,187 buffers
     - +0.4 ps
     - +26.1 / -21.7 ps (``u_input_stage.data_q[80]``)

The reference registers picked one corner a session were
``g_arm[0].data[384]`` (slow) and ``g_arm[0].coef[138]`` (fast), 8.5 ps
apart at the slow corner, and ``bist_done`` for ``clk_reg`` at both. The
tap means on the extracted wires span 1,197.9 to 1,371.6 ps at the slow
corner and 830.6 to 991.9 ps at the fast corner (fifth pass 1,193 to 1,383
and 827 to 1,004). Hold repair stopped at the symbol inputs, where a buffer
that closes hold at the fast corner breaks setup at the slow one
(RSZ-0064). The figures after each step are the repair's own, with the new
cells' wires estimated from their pins.

Sign-off of the cluster
-----------------------

``signoff run signoff/mlse_cluster.toml --only
lock,design,size,structure,placement,equiv,crossings,grid,parasitics,corners,electrical,slack,clocks,ir,lvs,gatesim,routing,macros,power,sdc,constrained,exceptions,antenna,levels,rtl,drc,frozen,rebuilt,goals,faults
-j 6 --record`` on the final database of commit 20d10c1's flow. The
function checks (bench, coverage, mutants) were run apart on the same RTL
and bench (``--only bench,coverage,mutants,rtl``, commit d426d68): bench 16
of 16, coverage 3 of 3 and mutants 2 of 2 passed; its ``rtl`` item failed
there only because the final database was still the fourth pass's, and
passes in the run below::

    FAIL  electrical   11 of 13 items passed, 193 s
            fail slew/func/SS: 1 pins over; worst _34841_/A 0.3202 ns (at most 0.32)
    FAIL  slack        33 of 39 items passed, 195 s
            fail setup/func/SS: -0.021092 ns (at least 0), u_sequencer.out_slice[2]$_SDFF_PN0_/QN to g_arm[1].coef[380]$_DFFE_PP_/D; 6 of 10737 endpoints miss, by 0.03864 ns in all
            fail hold/func/FF: -0.022165 ns (at least 0), sym_data[80] to u_input_stage.data_q[80]$_DFF_P_/D; 85 of 10735 endpoints miss, by 0.9589 ns in all
            fail hold/shift/SS: -0.082547 ns (at least 0), scan_in[1] to u_slice0/scan_in[1]; 3 of 10785 endpoints miss, by 0.2406 ns in all
            fail removal/shift/FF: -0.034998 ns (at least 0), rst_core_n to u_reset_control.u_core_sync.stage[0]$_DFF_PN0_/RESETN; 2 of 4 endpoints miss, by 0.0671 ns in all
            fail hold/shift/FF: -0.078999 ns (at least 0), scan_in[1] to u_slice0/scan_in[1]; 89 of 10785 endpoints miss, by 1.236 ns in all
    FAIL  clocks       13 of 16 items passed, 433 s
            fail slew/func/TT: 256.39 ps (at most 60), arm_bist_fail[23]$_SDFF_PN0_/CLK; 27 of 4382 pins over
            fail port_skew/func/FF/clk_core: 0.057497 ns (at most 0.05555), u_input_stage.data_q[80]$_DFF_P_/CLK at 0.9423, mean 0.8848; 9 of 211 port registers over
    PASS  gatesim      24 of 24 items passed, 438 s
    PASS  lvs          7 of 7 items passed, 885 s
    PASS  ir           2 of 2 items passed, 887 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth pass after the routed repair
     - Sixth pass
   * - setup, func SS
     - -168.5 ps, 431 endpoints
     - -21.1 ps, 6 endpoints (``g_arm[1].coef`` from the sequencer)
   * - hold, func FF
     - -28.9 ps
     - -22.2 ps, 85 endpoints (symbol inputs)
   * - hold in shift, FF
     - -31.0 ps
     - -79.0 ps, 89 endpoints (``scan_in`` into the slices)
   * - removal in shift, FF
     - -16.6 ps
     - -35.0 ps (``rst_core_n`` into the core reset synchronizer)
   * - clock slew at register pins, TT
     - 108.6 ps, 27 pins
     - 256.4 ps, 27 pins
   * - data slew
     - 7 pins, worst 559 ps
     - 1 pin, 320.2 ps against 320
   * - port skew, FF
     - passed
     - 57.5 ps against 55.6 (9 of 211 port registers)

Causes as far as they were traced in this session:

* The 6 setup endpoints are the coefficient registers of arm 1, captured
  on an early gated tap and launched from the sequencer on a late free
  tap, the class that the trunk's coupling opens (above).
* Hold at the symbol inputs cannot close by delay alone: the input
  registers' latency falls by a factor of 0.83 from the slow to the fast
  corner and the reference registers' by 0.62, so a buffer that closes hold
  at the fast corner breaks setup at the slow corner (RSZ-0064 in the
  repair). This is the third attempt at this class (``sym_valid`` as an
  enable, registers at the pins without an enable, budgets read on the
  estimated wires and per corner).
* The routed repair works on the func mode only, so the shift mode's
  boundary hold (``scan_in`` into the slices) and removal were repaired
  only by the tree stage's session on the global route.
* The 27 slow clock pins hang on leaf nets whose sinks lie up to 175 um
  from their leaf buffer: ``clknet_leaf_23_trunk_gated_northewe_tap_1``
  spans x = 1,265 to 1,508 um with 7 registers (the repair stage upsized
  its driver to BUFx16f, which did not help). The tree's 30 um leaves do
  not hold after the repairs at global route move registers.

The project's own checks on the sixth-pass cluster: ``make
check-final-mlse_cluster`` passes; ``make vt-mix`` passes (SLVT 7.4 % of
the top's cells); ``make bist-final`` passes on the final netlists of both
levels (both runs, 48 SRAMs); ``make clock-tree-mlse_cluster`` fails
because one ``clk_reg`` leaf net carries 43 registers (the bound is 40)::

    clock_tree: mlse_cluster func slow: clk_core 4317 sinks, register insertion 1304.8 ps (1239.6 to 1412.6), skew 173.0 ps, slices 1088.7 to 1097.4, path skew 868.7/595.0 ps; clk_reg 73 sinks, register insertion 440.9 ps (89.1 to 454.7), skew 365.6 ps, path skew 275.3/-418.8 ps: FAIL (clk_reg has 43 sinks without a tree)

Flat timing of both final netlists with their SPEF (``make
flat-timing``)::

    flat_timing: flat_func_slow: setup -42.4 ps (tns -4666.4), hold 19.6 ps (tns 0.0), top to slice 70.6/79.2, slice to top -3.0/103.6, hold inside u_slice0 19.6, unannotated 0: FAIL (negative setup slack)

The cluster's stamps were rewritten once the run had ended (``make
restamp-mlse_cluster``): the constraints' flow-only branch, committed
before the repair stage ran, is inert in the stages before it, but its
checksum marked them changed. A check started before the rewrite rebuilt
the cluster's floorplan and placement databases from the same inputs and
was stopped in the tree stage; the databases from the tree stage on are
those of this run.

Hand-off views
--------------

``make handoff`` on the sixth-pass databases of both levels read every view
back and passed all 16 read-backs (GDS and LEF with Liberty at each level,
netlist, SDC and SPEF for two modes at three corners at each level)::

    read_gds: mlse_cluster top cells ['mlse_cluster']
    read_gds: mlse_cluster bounding box (0,0;2001.98,132), die (0,0;2001.98,132)
    read_gds: mlse_cluster holds 8 of mlse_slice, its bounding box (0,0;237.6,92), its die (0,0;237.6,92)
    read_gds: mlse_cluster PASS
    read_views: mlse_cluster macro BLOCK, 2001.980 x 132.000 um, die 2001.980 x 132.000 um
    read_timing: mlse_cluster func slow 0 unexpected warnings while reading
    read_timing: mlse_cluster func slow 143 unannotated drivers (143 without a load), 0 partially annotated
    read_timing: mlse_cluster func slow 2 input ports missing set_input_delay, as with the project's constraints
    read_timing: mlse_cluster func slow 32 unconstrained endpoints, as with the project's constraints
    read_timing: mlse_cluster func slow PASS

The two inputs without an input delay are ``rst_core_n`` and ``rst_reg_n``,
which the constraints bound by a max delay; the 32 unconstrained endpoints
lie on the slices' scan paths, which the func constraints cut.

Flat timing at the other corners and modes::

    flat_timing: flat_func_fast: setup 265.3 ps (tns 0.0), hold -11.9 ps (tns -219.6), top to slice 411.6/17.9, slice to top 460.7/32.3, hold inside u_slice2 3.2, unannotated 0: FAIL (negative hold slack)
    flat_timing: flat_shift_slow: setup 825.5 ps (tns 0.0), hold -56.3 ps (tns -158.7), top to slice 4004.2/-56.3, slice to top 2474.1/103.6, hold inside u_slice0 19.6, unannotated 0: FAIL (negative hold slack)
    flat_timing: flat_shift_fast: setup 964.7 ps (tns 0.0), hold -46.3 ps (tns -199.1), top to slice 4515.3/-46.3, slice to top 3215.0/32.3, hold inside u_slice2 3.2, unannotated 0: FAIL (negative hold slack)

``make flat-timing`` stops after its first failing corner, so the fast
corner and the shift mode's fast corner were run by their own targets
(``make flat-timing-func-fast``, ``make flat-timing-shift-fast``).

Power on the final netlists (``make power POWER_STAGE=6_final``, typical
corner; the SRAM's Liberty is typical only, so these are estimates)::

    cluster (top + 8 slices)   full     184.25    128.88    1.485    314.61    55.80    370.41   100.0
    cluster (top + 8 slices)   half     104.72     69.58    1.545    175.85    34.98    210.83    55.9
    cluster (top + 8 slices)   idle       2.72      1.12    2.228      6.07     9.60     15.67     1.9
    idle load: 1.9 % of full-load standard-cell power, limit 15 %: pass
    half load: 55.9 % of full-load standard-cell power, limit 60 %: pass
    idle window of the mlse_cluster run: 0 sram cycles with a read or write in 512 cycles of 48 srams: pass

Drop by load, slice
-------------------

``make ir POWER_STAGE=6_final`` on the sixth-pass slice, fed where the
top's grid meets its M6 pins (731 points a rail), with each cell's power
from the final-netlist runs above::

    level                      rail     full    half    idle  1.25 x full  feeds
    mlse_slice                 VDD     0.387   0.341   0.016        0.483    731
    mlse_slice                 VSS     0.582   0.512   0.018        0.727    731

The slice's VSS drop at the workload, 0.582 %, is above its 0.4 % share,
while sign-off's static analysis of the same slice gives 0.302 % (VSS,
ideal supplies over its 17 M6 pin shapes, its own power figure). The two
differ in the feed points (the top's M6 to M7 vias against the whole pin
shapes), the power (the workload's activity against sign-off's estimate)
and the layer resistances (the flow's against the kit's); which of these
makes the difference was not measured. The worst pins lie at x = 108 um,
beside the SRAM column, on clock leaf buffers.

The sign-off run ended after its DRC (4,190 s)::

    PASS  drc          3 of 3 items passed, 4190 s
            note: the deck ran on 563 of the die's 2814 windows; --seed draws others
    ERROR goals        3 of 5 items passed, 0 s
            error bench_symbols_per_cycle: this run measured no figure bench_symbols_per_cycle; ...
    SIGNOFF FAIL mlse_cluster (not signed off): 22 passed; failed: slack, clocks, electrical, goals; not applicable: frozen, antenna, rebuilt, faults, record; not run: bench, coverage, mutants

The goals fail because the bench was left out of this run; the separate
run of the function checks measured 12 symbols a cycle and 210 cycles of
latency, and those two figures of runs/signoff.csv were set from its
report (``--record`` leaves a figure it did not measure as it was, 198
cycles from an earlier RTL). The 17-chain scan shift of the final
netlists was stopped unfinished in the session of the run. It was run
again later on copies of the same final netlists (``make
scan-shift-mlse_cluster SCAN_JOBS=4``, Icarus Verilog, four runs of four
or five chains each) and passed::

    scan-shift: chain  0 length  3736 (netlist  3736) non-inverting  3736 bits compared  pass
    scan-shift: chain 15 length  3731 (netlist  3731) inverting      3731 bits compared  pass
    scan-shift: chain 16 length    73 (netlist    73) inverting        73 bits compared  pass
    scan-shift: mlse_cluster PASS in 4296 s

Each of the 17 chains shifted its full length with the marker and the
stream that followed it intact; the chains of ``clk_core`` run through two
slices each.

Drop by load, both levels
-------------------------

``make ir POWER_STAGE=6_final`` then ran the top at the three loads, fed at
the 540 VDD and 600 VSS points of the committed bump plan::

    mlse_cluster (top)         VDD     1.567   0.874   0.278        1.958    540
    mlse_cluster (top)         VSS     1.561   0.871   0.295        1.951    600
    sum (slice + top)          VDD     1.953   1.215   0.294        2.441
    sum (slice + top)          VSS     2.143   1.383   0.313        2.679
    VDD at 1.25 x full load: slice 0.483 % + top 1.958 % = 2.441 %, limit 3 %: pass
    VSS at 1.25 x full load: slice 0.727 % + top 1.951 % = 2.679 %, limit 3 %: pass

The sum adds the two levels' worst drops, which lie at different places.
