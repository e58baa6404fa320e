Release run: make signoff from a clean checkout
===============================================

Release 1.0 needs one ``make signoff`` from a clean checkout of its commit
with an empty build folder. The candidate is commit ae85e40 (the tenth
pass's flow, and ``make signoff`` running the own checks side by side once
both sign-offs have ended). It was cloned into a cache folder with
``build`` linked to an empty folder beside it, and
``make signoff SIGNOFF_CORES=6`` was started there at 05:50.

The whole run takes longer than one session: about one hour for the
slice, six for the cluster from synthesis to its views, 40 minutes for
the hand-off, then the slice's sign-off (about 26 minutes), the cluster's
(about two hours) and the own checks. Each stage writes its database and
stamp when it ends, so a later ``make signoff`` in the same checkout
resumes from the last stage that ended. A stage that a session's end cuts
off has no line in its level's logs/times.txt; its outputs are removed by
hand before the run is resumed, because the stage databases are kept as
precious targets and a partly written one would otherwise count as built.

Stages that ended
-----------------

Wall times from the checkout's logs/times.txt, beside those of the
working folder's builds, from which the tenth pass's figures come
(runs/eighth_pass.rst, runs/ninth_pass.rst):

.. list-table::
   :header-rows: 1

   * - Level, stage
     - Release run (s)
     - Tenth pass's build (s)
   * - slice synthesis
     - 317
     - 254
   * - slice floorplan, placement
     - 86, 163
     - 65, 131
   * - slice tree, global route
     - 260, 271
     - 238, 237
   * - slice detailed route
     - 4,021
     - 2,755
   * - slice final, views (three corners)
     - 167, 103 to 111
     - 109, 71 to 74
   * - cluster synthesis, floorplan, placement
     - 38, 593, 875
     - 33, 348, 518
   * - cluster tree, global route
     - 2,760, 2,049
     - 2,074, 1,438

The release run's stages ran beside sign-offs of the tenth pass at six
cores, a DRC draw, mutant runs and CI trials, hence the longer times.

The rebuild reproduces the tenth pass's databases. The SHA-256 sums of
these outputs equal those of the working folder's:

- the slice's ``5_route.odb``, ``6_final.def`` and ``6_final.v``, and its
  timing views at the three corners;
- the cluster's ``synth.v``, ``2_floorplan.odb``, ``3_place.odb``,
  ``4_cts.odb`` and ``5_1_grt.odb``.

The slice's SPEF differs only in its ``*DATE`` line. Its GDS has the same
length, and all 1,544 bytes that differ lie in the date fields of the
library's and the 192 structures' header records (BGNLIB, BGNSTR).

Not yet run
-----------

At this record's writing the cluster's detailed route (started at about
09:20, 20.7 GB at its first iteration) was running, and its routed
repair, threshold-voltage and final stages, the hand-off, both sign-offs
and the own checks of the release run had not started. The routed
repair's second stage takes about two hours, longer than the session had
left, so the run is resumed in the next one.
Release 1.0 is not tagged, and the README's figures still come from the
tenth pass's own builds.

Lost with the machine
---------------------

The next session began on a new machine with an empty cache: the release
run's checkout and build folder were gone, with its cluster in detailed
routing or later. Its figures up to the cluster's global route stand as
recorded above. Commit ae85e40 also predates the BIST result mend
(2f657f9), so a release of the current design needs a new run from a
clean checkout of a later commit, which has not been started.
