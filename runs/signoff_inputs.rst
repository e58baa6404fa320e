Sign-off inputs: the files that make signoff builds
====================================================

The cluster's sign-off configuration names, as its synthesised netlist,
``build/mlse_cluster/eco_synth/synth.v``: the synthesis of ``rtl/`` that
the final netlist, after the functional ECO, is proved equal to. The
sign-off items ``size``, ``equiv`` and ``gatesim`` (``synth/build``) read
it. From 865adeb, ``make signoff`` depends on ``make signoff-inputs``: the
hand-off and every build file that the two configurations name, listed by
scripts/signoff_inputs.py. ``make signoff-inputs-check``, in ``make
test``, runs make's dry run of ``signoff-inputs`` in a scratch build
folder and fails unless every listed file is among the targets that make
would remake.

Dry runs
--------

In an empty build folder, make's dry run with ``--debug=b``:

.. list-table::
   :header-rows: 1

   * - Commit, target
     - Targets remade
     - ``eco_synth`` targets remade
   * - cecd8af, ``handoff`` (then the only prerequisite of ``signoff``)
     - 88
     - ``eco_synth/synth.sum`` only
   * - 865adeb, ``signoff-inputs``
     - 90
     - ``eco_synth/synth.sum`` and ``eco_synth/synth.v``

At 865adeb, ``make signoff-inputs-check`` passes on the two committed
configurations (11 files, 90 targets in the dry run, 4 s for the check and
its three bad cases). Each bad case fails, and for the reason meant:

- ``tests/cases/signoff_inputs/no_rule.toml``: make stops with "No rule to
  make target ... eco_synth/synth_mapped.v, needed by 'signoff-inputs'";
- ``tests/cases/signoff_inputs/unparsed.toml``: scripts/signoff_inputs.py
  reports "Expected ']' at the end of a table declaration" and make stops;
- make building for the slice's configuration alone, checked against the
  cluster's: "make signoff would not build 1 of the 9 files that sign-off
  reads", ``eco_synth/synth.v``.

The items on a built netlist
----------------------------

``make build/mlse_cluster/eco_synth/synth.v`` took 47 s. The cluster's
items also need the slice's timing views, so the slice was built from
synthesis to its views with the flow of 865adeb (``make
views-mlse_slice``), for those views only: it was not signed off, and the
README's slice figures still come from the slice sign-off at 340ce16.
Stage wall times: synthesis 328 s, floorplan 83 s, placement 224 s, tree
392 s, global route 370 s, detailed route 6,083 s, hold swaps 198 s, final
223 s, views 129, 113 and 152 s. The detailed route, at the flow's 8
threads, ended with 24,983, 3,654, 2,643, 55, 3, 3 and 0 violations, the
eleventh pass's figures (runs/port_reset_eco.rst gives the different
figures of the rebuild at 340ce16).

``signoff run signoff/mlse_cluster.toml --only size,equiv,gatesim -j 4``
on that build, with no cluster layout present:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - size
     - passed 2 of 2: no unmapped cell type; 20,287 cells, buffers and ties
       aside (at most 51,000; 34,000 planned); 21,822 cells and 4,387
       registers in all; cells inside ``mlse_slice`` are not counted
   * - gatesim
     - 12 of 13 items passed: all 12 ``synth`` tests (workload, half_load,
       idle_after, stop_midstream, gap_single, lms, lms_step, markers,
       regport, resets, bist, bist_fault) pass from three random starts
       and from all ones; ``final/build`` failed, since
       ``build/mlse_cluster/6_final.odb`` does not exist
   * - equiv
     - failed, since ``build/mlse_cluster/6_final.odb`` does not exist

Not run
-------

``equiv`` and the final netlist's ``gatesim`` need the cluster's final
database, which this build does not have (the cluster from synthesis
takes about 12 hours to its final database). A whole ``make signoff`` from
a clean checkout of 865adeb or later has not been run, so whether those
two items pass in it has not been seen.
