Functional ECO of the cluster
=============================

The routed cluster is built from the RTL of commit e3f2eef, and the changes
to the top's RTL since then come in as two functional ECOs on its routed
database. ``mlse_cluster.rtl.patch`` holds the first ECO's changes, written
by ``git diff e3f2eef e4afe7a -- rtl/``, and ``mlse_cluster.port_reset.patch``
the second's, written by ``git diff e4afe7a -- rtl/`` in the commit that
brought them in. The flow synthesizes the cluster's layout netlist from a
copy of ``rtl/`` with both patches taken back out, so that the layout
stages see the RTL that they were run on, and synthesizes ``rtl/`` itself
as sign-off's netlist (``build/mlse_cluster/eco_synth``).

``mlse_cluster.functional.tcl`` brings the routed database
(``5_route.odb``) to the patched RTL in gates:

.. list-table::
   :header-rows: 1

   * - Change
     - Cells
   * - BIST control holds FINISH until ``finish_q`` is set
     - one AO21 on the D input of each state bit
   * - register port takes ``result_hidden`` at the first edge of a port
       reset only
     - the scan register ``port_reset_q``, stitched after
       ``result_hidden``, a NAND2 and an AOI21 in place of the old OAI21
   * - ``bist_done`` and ``bist_fail`` held low by ``port_reset_q``
     - AND3 and AND4 in place of the pins' AND2 and AND3

Its cells go into free sites beside the registers that they serve, and the
routed repair that follows routes every signal net again.

``mlse_cluster.port_reset.tcl`` then brings the repaired database
(``5_4_vt.odb``, after the routed repair and the threshold-voltage swaps)
to the second patch and writes ``5_5_port_reset.odb``, which the final
stage reads:

.. list-table::
   :header-rows: 1

   * - Change
     - Cells
   * - the register port hides a result that the pins showed at the edge
       at which ``port_reset_q`` rose, so that only ``port_reset_q``
       samples the reset's assertion
     - the scan register ``shown_q`` (D from the ``bist_done`` gate,
       stitched after ``port_reset_q``), and an OR2 of the two registers'
       QN in place of the first ECO's NAND2 as ``result_hidden``'s set term

Its cells go into free sites beside the registers, and the nets that it
changes lose their wires. The router then runs in single steps: one pass
in its incremental mode, which keeps every wire that it finds and routes
the nets without one, then up to twelve passes in its repair mode, which
work where a violation lies and may move the wires beside it. For the
route the clock tree's non-default rules (twice the LEF's spacing) are
taken off the nets that the ECO leaves as they are, and put back after
it, so a wire that the repair passes lay beside one of those clock wires
is held to the LEF's spacing from it, not to twice that; sign-off's
routing check holds every wire to the LEF's rules, and no check measures
how many such places there are. The stage fails if the router's report
lists any violation.

The cluster's sign-off compares the final netlist with the synthesis of ``rtl/``
(equivalence), and its ``[frozen]`` table holds the ports, pin shapes and
outline of ``5_route.odb``. A layout run from the current RTL needs none of
these files; the patches and the scripts then leave the build.
