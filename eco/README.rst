Functional ECO of the cluster
=============================

The routed cluster is built from the RTL of commit e3f2eef, and the changes
to the top's RTL since then come in as a functional ECO on its routed
database. ``mlse_cluster.rtl.patch`` holds the first set of changes,
written by ``git diff e3f2eef e4afe7a -- rtl/``, and
``mlse_cluster.port_reset.patch`` the second, written by ``git diff
e4afe7a -- rtl/`` in the commit that brought them in. The flow synthesizes
the cluster's layout netlist from a copy of ``rtl/`` with both patches
taken back out, so that the layout stages see the RTL that they were run
on, and synthesizes ``rtl/`` itself as sign-off's netlist
(``build/mlse_cluster/eco_synth``).

``mlse_cluster.functional.tcl`` brings the routed database
(``5_route.odb``) to ``rtl/`` in gates, the first patch and then the
second, and writes ``5_route_functional.odb``:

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
   * - (second patch) the register port hides a result that the pins
       showed at the edge at which ``port_reset_q`` rose, so that only
       ``port_reset_q`` samples the reset's assertion
     - the scan register ``shown_q`` (D from the ``bist_done`` gate,
       stitched after ``port_reset_q``), and an OR2 of the two registers'
       QN in place of the NAND2 as ``result_hidden``'s set term

Its cells go into free sites beside the registers that they serve. The
routed repair that follows (``eco_prepare``, ``eco`` and ``vt`` in
flow/flow.mk) repairs timing on the changed database and routes every
signal net again, and its ``eco`` stage fails if the router's report
lists any violation (flow/lib/router_report.tcl, tested by ``make
router-report``).

The cluster's sign-off compares the final netlist with the synthesis of
``rtl/`` (equivalence), and its ``[frozen]`` table holds the ports, pin
shapes and outline of ``5_route.odb``. A layout run from the current RTL
needs none of these files; the patches and the script then leave the
build.

``mlse_cluster.port_reset.tcl`` is not part of the build. It brings the
second patch in on the repaired database (``5_4_vt.odb``) instead, with a
route of its own, and runs in the flow of commit 2471639 (``make
port-reset-eco-mlse_cluster`` there), where the final stage read its
database ``5_5_port_reset.odb``. Its route takes the clock tree's
non-default rules off the nets that it leaves as they are, so a wire that
its repair passes lay beside one of those clock wires is held to the
LEF's spacing from it, not to twice that.
