Functional ECO of the cluster
=============================

The routed cluster is built from the RTL of commit e3f2eef, and the changes
to the top's RTL since then come in as a functional ECO on its routed
database. ``mlse_cluster.rtl.patch`` holds those changes, written by
``git diff e3f2eef e4afe7a -- rtl/``. The flow synthesizes the cluster's
layout netlist from a copy of ``rtl/`` with the patch taken back out, so
that the layout stages see the RTL that they were run on, and synthesizes
``rtl/`` itself as sign-off's netlist (``build/mlse_cluster/eco_synth``).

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
routed repair that follows routes every signal net again. The cluster's
sign-off compares the final netlist with the synthesis of ``rtl/``
(equivalence), and its ``[frozen]`` table holds the ports, pin shapes and
outline of ``5_route.odb``. A layout run from the current RTL needs neither
file; the patch and the script then leave the build.
