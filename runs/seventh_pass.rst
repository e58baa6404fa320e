Seventh pass: clock leaves, shift-mode timing in the flow, routed shift repair
============================================================================

The seventh pass rebuilds the cluster from its tree stage at commit
9307ad3, on the sixth pass's placement and the sixth pass's slice (its
views unchanged, SIGNOFF PASS). It works on three causes that the sixth
pass's sign-off named: clock slew at 27 register pins, hold and removal in
shift mode, and the coefficient paths that the routed repair left at +0.4
ps and the re-route took to -21.1 ps.

Causes and fixes
----------------

**Stretched clock leaves.** The 27 slow clock pins did not come from
registers moved by the repairs, as the sixth pass's record supposed: the
registers stand where placement left them in 3_place, 4_cts and the final
database alike. The tree builder does not keep its 30 um leaf diameter
where a tap's registers are few and scattered, and on the sixth pass's
tree 50 of 561 clock nets spanned more than 50 um. The worst were::

    span   191.9    1 trunk_free_northwww_tap_1_clk_delay_4_clk        BUFx4_ASAP7_75t_L
    span   171.8    7 clknet_leaf_23_trunk_gated_northewe_tap_1_clk_delay_4_clk  BUFx8_ASAP7_75t_L

(largest distance from the driver to a load in um, loads, driver). The tree
stage now moves every register whose clock pin lies more than 40 um from
its driver to a leaf buffer of its own 20 um square, fed from the same net
with a repeater every 80 um, before the taps are balanced. In this pass it
moved 102 registers of 28 nets onto 50 buffers::

    clock: 102 registers on 28 stretched leaves moved to 50 split buffers

**clk_reg leaf.** A 20 um square of the register file held 43 registers on
one leaf, above the 40 of the project's clock-tree check. Squares are now
dealt onto leaves of at most 24 registers::

    clock: clk_reg leaf 3 at (763.2, 110.2) um with 22 registers
    clock: clk_reg leaf 5 at (768.4, 107.6) um with 21 registers

**Shift mode untimed in the flow.** In shift mode ``test_mode`` holds the
strip gate's SE input at 1, and OpenSTA then passes no clock edge through
the kit's ICG cells, whose falling CLK-to-GCLK arc carries the condition
(ENA) + (!ENA * SE). Sign-off times these registers; the flow did not. A
flow session in shift mode on the sixth pass's final database reported
6,930 unconstrained endpoints, among them every scan input of the slices
and the SI pins of the gated registers, and found no path from
``scan_in[1]`` at all, where sign-off had measured -79.0 ps of hold. The
flow's shift sessions now read the sequential Liberty through a copy
without that condition (10 arcs a file). With it, the same database read
in the flow as in sign-off::

    fast corner, min paths
    asynchronous                          -35.0
    clk_core                             -105.3

(sign-off: removal -35.0 ps, hold -79.0 ps; the flow's hold adds 26 ps of
uncertainty at the slices' clock pins for the derate that the views drop).

**Shift mode after routing.** The routed repair treated the functional
mode only. It now starts with a session of its own in shift mode
(``flow/stages/eco_shift.tcl``), with the budgets counted from the fast
corner's reference register and a hold margin of 5 ps plus the slow
corner's distance from it. A trial on the sixth pass's routed database
inserted 2,093 hold buffers at 963 places and took shift hold from -105.3
to +13.5 ps at the fast corner (removal +20.1 ps), in about 20 minutes.

**Setup after the re-route.** The routed repair now aims setup 20 ps above
zero, the loss that the sixth pass's re-route of 1,119 touched nets showed
on the same paths (+0.4 ps in report 5_2_eco_setup, -21.1 ps in report
6_final and at sign-off). Its slew repair keeps the 10 % margins of the
stages before it (one pin was 0.2 ps over the limit at sign-off).

Tree and global route
---------------------

The tree stage ran 2,393 s. Its shift session, which now sees the gated
registers, repaired 380 endpoints with 681 buffers (the sixth pass's: 94
endpoints)::

    0 |       0 |       0 |            0 |    +0.0% | -220.654 | -3960.076 | u_reset_control.u_core_sync.stage[0]$_DFF_PN0_/RESETN
    final |       0 |     681 |            0 |    +0.0% |   5.017 |   0.000 | u_input_stage.data_q[246]$_DFFE_PP_/SI

.. list-table::
   :header-rows: 1

   * - Stage
     - Sixth pass
     - Seventh pass
   * - tree (4_cts), setup SS / hold FF
     - +2.9 / +3.3 ps
     - -0.5 / +1.8 ps
   * - global route after repair, setup SS (TNS)
     - -55.4 ps (-1,184.5)
     - -56.4 ps (-445.8)
   * - global route after repair, hold FF
     - -27.1 ps
     - -38.9 ps (``sym_data[75]``)
   * - global route overflow
     - 0
     - 0

Detailed routing, cut off
-------------------------

Detailed routing started from that global route with no overflow. Its
violation count fell over the iterations as follows (the route stage's
log, as read while it ran)::

    17,581   2,370   1,563   85   36   28   25   25

(the sixth pass's route ended ... 17, 17, 0). The machine was shut down
during the last iterations, before the route stage ended, and the build
folder went with it: the seventh pass has no routed database, no routed
repair, no final database and no sign-off. The shift-mode and setup
changes of the routed repair were therefore not run on this pass's
routing. The eighth pass (runs/eighth_pass.rst) rebuilds both levels from
synthesis on a new machine, with the tree's split leaves changed after
design review R29.

