First full sign-off of the slice
================================

``signoff run signoff/mlse_slice.toml -j 4`` on the routed slice of
runs/slice_route.rst (flow and RTL as at commit 0a5e0cd, the database without
the ECO stage). The run took about 29 minutes. Verdict::

   SIGNOFF FAIL mlse_slice (not signed off): 22 passed; failed: structure, ir,
   slack, electrical, record; open: mutants; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults

Passed: lock, design, bench, coverage, gatesim (24 runs on the synthesized
and final netlists), size, equiv, rtl, crossings, placement, macros, grid,
routing (0 router violations), lvs, drc (0 violations beyond the stock
markers), power, parasitics, corners, constrained, exceptions, sdc and
clocks.

.. list-table:: Failures by class
   :header-rows: 1
   :widths: 15 45 40

   * - Check
     - Tool's line
     - Cause and next step
   * - slack
     - ``setup/func/SS: -0.027035 ns ... z[2]$_SDFF_PN1_/QN to
       distance_q[106]$_DFF_P_/D; 21 of 14328 endpoints miss``
     - The fan-out of one branch-metric register, which synthesis buffered
       as a chain of ten buffers. Repair on the routed database (the ECO
       stage) or a tree in place of the chain before placement.
   * - electrical
     - ``slew/func/SS: 6960 pins over; worst ... /SE 223.5 ns (at most
       0.32)``, the same in every mode and corner
     - ``scan_en`` and ``test_mode`` are held constant by case analysis in
       the flow's constraints, so repair leaves them unbuffered. The flow must
       buffer them with the case lifted.
   * - ir
     - ``drop/VDD: 0.75257 % (at most 0.4), 5.27 mV at
       g_engine[0].g_present.u_engine.u_survivor.u_macro``; VSS 0.68 %
     - The slice's share of 0.4 % needs denser M5 and M6 straps than the
       5.4 um pitch of this grid.
   * - structure
     - ``unread_input: ... sym_marker``
     - The slice is timed by the sequencer's strobes and never reads the
       marker. The port is now listed under ``[[allow]]`` with that reason.
   * - record
     - ``runs/signoff.csv has no row for mlse_slice``
     - No figures are recorded from a failing run.
   * - mutants (open)
     - ``control: 65 % (at least 70), 13 of 20 caught``
     - runs/mutants.rst

Figures from this run: 12 symbols per cycle and 198 cycles of latency, 73,254
cells synthesized and 77,640 placed, 59.8 % utilization, setup slack -27.0 ps
(SS), hold slack +2.5 ps (FF), clock latency 299 ps and skew 57 ps (SS), port
skew 33 ps, clock slew 34 ps, 380,607 um of wire, power 38.0 mW at the
workload (21.2 mW of it the SRAMs' 3 mW each, 3.2 mW clock), 0.75 % IR drop.
Paths through the SRAM rest on its typical-only view and are estimates, and
so are the power and IR figures.

The cluster's full sign-off was not run in this session: its databases were
still in global route when the session's time for runs ran out.
