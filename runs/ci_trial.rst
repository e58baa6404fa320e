CI trial
========

``.ci/run`` was run on a fresh clone outside the working checkout, with an
empty HOME, at commit a7e0fa1. It took about 25 minutes, most of it the
cluster's mutants (1,347 s) running beside the slice's flow.

It failed in the floorplan check::

    FAIL no cell inside the 2.0 um sram halos                         86 cells
    check_floorplan: 1 failed on build/mlse_slice/3_1_global.odb

Global placement spreads cells over the SRAM halos, and only legalization
keeps them out. The CI stage now legalizes after global placement and writes
that database. The same targets then passed in a separate build folder
(``make ci-flow BUILD_ROOT=build/ci``)::

    check_floorplan: passed on build/ci/mlse_slice/3_1_global.odb

Every other step passed or was open as listed: lock N/A (a clone has no
locked folder beside it), design, bench and coverage passed at both levels,
mutants open at both, and the early runs passed.

A second trial at commit c0ca3ab took about 24 minutes (the cluster's
mutants 1,374 s). Design, bench and coverage passed at both levels, and the
cluster's mutants were open as listed. It failed on the slice's mutant item
``all`` (25 of 30 caught against 26), which the registered slice inputs had
moved and which had no pending row::

    FAIL  mutants      0 of 2 items passed, 295 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

The row was added, and the slice's function checks then ended OPEN. Make
stopped the flow part of that trial after the failure, so it was run again
on its own in a fresh build folder (``make ci-flow BUILD_ROOT=build/ci2``).
That run passed every step::

    ci-place: passed
    SIGNOFF PARTIAL mlse_slice (not signed off): 5 passed
    SIGNOFF PARTIAL mlse_cluster (not signed off): 4 passed; not applicable: placement
    check_floorplan: passed on build/ci2/mlse_slice/3_1_global.odb

No full trial of the final commit was run, so CI as a whole has not been seen
to pass in one run.

Third trial, one run of the whole CI
------------------------------------

``.ci/run`` on a fresh clone of commit 71eb0e8 with an empty HOME and only
PATH, FLOW_HOME and PDK_ROOT in the environment, while other runs shared the
machine, passed in 18 min 28 s (user time 74 min). The function checks ended
PARTIAL at the cluster and OPEN at the slice, whose control mutants are
listed in signoff/pending; the flow part passed with the chain walk in the
floorplan check::

    OPEN  mutants      1 of 2 items passed, 200 s
    ci-place: passed
    check_floorplan: passed on build/mlse_slice/3_1_global.odb

The lock check is not applicable in a clone that has no locked folder beside
it.

Trial of the third pass
-----------------------

``.ci/run`` on a fresh clone of commit 704ea1c with an empty HOME and only
PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE in the environment, while the
cluster's sign-off and own checks shared the machine, ran from 21:07 to
about 21:32 (about 25 minutes) and ended without a failing target; the
function checks ended PARTIAL at both levels and the flow part passed::

    check_floorplan: passed on build/mlse_slice/3_1_global.odb

Later commits change documents, run records, signoff/pending,
runs/signoff.csv and one comment in the cluster's clock script, none of
which the CI's checks read apart from the pending list.

Fourth pass: ``.ci/run`` on clean clones of this repository with an empty
HOME ended with exit status 0 at 42ccabb (23:10 to 23:29), 9f1431f (01:34
to 01:54, at nice 19 beside the cluster's detailed route) and f225931
(03:42 to about 04:02). The one later commit before landing changes
documents and pending rows only.

Repair stage: ``.ci/run`` on a clean clone of 61994c5 with an empty HOME
and only PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE in the environment, at
nice 15 beside the cluster's repair-stage routing, ran in 20 min 17 s
(user time 81 min) and ended without a failing target; the function checks
ended PARTIAL at both levels and the flow part passed with the chain check.

New machine: ``.ci/run`` on a clean clone of e08a900 with an empty HOME
and only PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE in the environment, at
nice 15 beside the slice's rebuild (tree, global route and detailed route
stages), ended with exit status 0 after 1,086 s. Design, bench, coverage
and mutants passed at both levels (the cluster's mutants 1,084 s), the
early runs passed at both levels, and the flow part passed with the chain
check.

Fifth pass: ``.ci/run`` on a clean clone of 0084f97 with an empty HOME and
only PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE in the environment, at nice
5 beside the cluster's detailed routing on 12 threads, ended with exit
status 0 after 1,077 s. Design, bench, coverage and mutants passed at both
levels (the slice's mutants 208 s, the cluster's 1,074 s), the early runs
passed at both levels and the flow part passed with the chain check. The
trial before it, on dcb6b0b, failed the cluster's early run: its
constraint check read the slices' pin uncertainty as ``clk_reg``'s setup
uncertainty (``fail uncertainty/func: clk_reg setup: 0.063 ns (above 0
and at least 0.25)``), which 0084f97 keeps to the flow.

Sixth pass: ``.ci/run`` on a clean clone of 5b08c62 (the cluster's
constraints with the flow-only reference branch) with an empty HOME, at
nice 19 beside the cluster's routed repair on 12 threads, ended with exit
status 0 after 1,621 s. Design, bench, coverage and mutants passed at both
levels (the cluster's mutants 1,618 s), the early runs passed at both
levels (the cluster's constraint checks ``sdc``, ``constrained`` and
``exceptions`` included) and the flow part passed with the chain check.

Eighth pass, new machine: ``.ci/run`` on a clean clone of 53c64c8 (the
tree's split leaves fed beside their leaf buffer) with an empty HOME and
only PATH and HOME in the environment, at nice 19 beside the slice's
rebuild (synthesis to detailed routing), ended with exit status 0 after
1,195 s. Design, bench, coverage and mutants passed at both levels (the
slice's mutants 269 s, the cluster's 1,192 s), the early runs passed at
both levels and the flow part passed with the chain check.

Ninth pass: ``.ci/run`` on a clean clone of 6b25130 with an empty HOME
and only PATH and HOME in the environment, at nice 19 beside the
cluster's routed repair, ended with exit status 0 after 1,185 s; on a
clean clone of 7819c57 (the ninth pass's records and README), beside the
cluster's sign-off, with exit status 0 after 1,248 s.

Tenth pass: ``.ci/run`` on a clean clone of dc67a1d (the threshold-voltage
stage and the tenth pass's records) with an empty HOME and only PATH and
HOME in the environment, at nice 19 beside the cluster's sign-off and
scan shift, ended with exit status 0 after 1,428 s (the cluster's mutants
1,424 s). On a clean clone of 6d15e0b (the
tenth pass's records, README and scan-shift row) in the same way, beside
two DRC draws, it ended with exit status 0 after 1,390 s.

Release run's session: ``.ci/run`` on a clean clone of daf6eff (the
release run's first record) with an empty HOME and only PATH and HOME in
the environment, at nice 19 beside the release run's cluster tree stage
and a DRC draw, ended with exit status 0 after 1,207 s.
On a clean clone of 3003d8b (the new ``resets`` check) in the same way,
at nice 19 beside the release run's detailed routing on 12 threads and a
DRC draw, it ended with exit status 0 after
2,554 s (the cluster's mutants 2,549 s, the longest part).

New machine, BIST result mend: ``.ci/run`` on a clean clone of b40010d
(the BIST result mend, the power window, ``make bist-result`` in
``make test`` and the slice grid change) with an empty HOME and only PATH,
HOME, FLOW_HOME, PDK_ROOT and PYTHON_EXE in the environment, at nice 19
beside the slice's detailed routing on 8 threads, ended with exit status 0
after 1,253 s. ``bist-result`` passed (144 trials, 0 errors), design,
bench and coverage passed at both levels, mutants passed at both (slice
378 s, cluster 1,248 s), the early runs and the floorplan and chain check
passed.
On a clean clone of 455ccb2 (the slice's hold stage and the eleventh
pass's records and README) in the same way, at nice 19 beside the
cluster's tree stage, it ended with exit status 0 after 1,262 s.

Cluster global-route options: ``.ci/run`` on a clean clone of 3d3306d (the
cluster's global-route options, the specification's paragraph on them
and the eleventh pass's route record) with an empty HOME and only PATH,
HOME and FLOW_HOME in the environment, beside the cluster's detailed
routing on 12 threads, ended with exit status 0 after 1,243 s:
``bist-result`` passed (144 trials, 0 errors); design, bench, coverage
and mutants passed at both levels; the early runs and the floorplan and
chain check passed.

Functional ECO and the BIST mends of 3e5edf2 and e4afe7a: ``.ci/run`` on a
clean clone of 8be3ed0 with an empty HOME and only PATH, HOME, FLOW_HOME,
PDK_ROOT and PYTHON_EXE in the environment, at nice 5 beside the cluster's
full re-route on 12 threads, ended with exit status 0 after 1,773 s.
``bist-result`` passed (810 trials, 0 errors); design, bench and coverage
passed at both levels (cluster 99.5 % lines, 97.6 % branches); mutants
passed at both (cluster 27 of 30 and 16 of 20, with the survivors 3, 28,
29, 90, 93, 95 and 102 of runs/mutants.rst); the cluster's early run on
the synthesis of ``rtl/`` (``eco_synth``), the slice's early run and the
floorplan and chain check passed.

Sign-off records of the cluster after the functional ECO: ``.ci/run`` on a
clean clone of 19d1c86 with an empty HOME and only PATH, HOME, FLOW_HOME,
PDK_ROOT and PYTHON_EXE in the environment, with nothing else running,
started at 21:12:53 and ended with exit status 0 at 21:33:58 (1,265 s).
``bist-result`` passed (0 errors in 80,826 ``clk_reg`` edges); lock was
not applicable without the lead's copy; design, bench, coverage and
mutants passed at both levels, and the early runs and the floorplan and
chain check passed.

Second functional ECO and the register port's mend of 97c5515: ``.ci/run``
on a clean clone of a7a39e5 with an empty HOME and only PATH, HOME,
FLOW_HOME, PDK_ROOT and PYTHON_EXE in the environment, at nice 12 beside
the cluster's incremental route on 12 threads, ended with exit status 0
after 2,351 s. ``bist-result`` passed (0 errors in 114,946 ``clk_reg``
edges); lock was not applicable without the lead's copy; design, bench
and coverage passed at both levels (cluster 99.5 % lines, 97.6 %
branches); mutants passed at both (cluster 27 of 30 and 16 of 20); the
early runs and the floorplan and chain check passed.

Records of the second functional ECO: ``.ci/run`` on a clean clone of
ca5a622, in the same way, at nice 12 beside the ECO's third route on 12
threads, ended with exit status 0 after 2,244 s, with the same results as
on a7a39e5 (``bist-result`` 0 errors in 114,946 ``clk_reg`` edges; design,
bench, coverage and mutants at both levels; the early runs and the
floorplan and chain check).

Second functional ECO with repair passes: ``.ci/run`` on a clean clone of
2471639, in the same way, ended with exit status 0 after 1,523 s.

Records of the finished route of the second functional ECO: ``.ci/run`` on
a clean clone of 707fa47, in the same way, at nice 12 beside the slice's
rebuild (placement to detailed route), ended with exit status 0 after
1,247 s: ``bist-result`` 0 errors in 114,946 ``clk_reg`` edges; design,
bench, coverage and mutants passed at both levels; the early runs and the
floorplan and chain check passed.

The second patch in the functional ECO and ``make router-report`` in
``make test``: ``.ci/run`` on a clean clone of 137e237, in the same way,
at nice 12 beside the cluster's global route on 4 threads, ended with
exit status 0 after 1,074 s: ``router-report`` passed (6 cases),
``bist-result`` 0 errors; design, bench, coverage and mutants passed at
both levels; the early runs and the floorplan and chain check passed.

``make bist-crossing`` in ``make test``: ``.ci/run`` on clean clones of
81985fa and 169896d, in the same way, side by side with nothing else
running, ended with exit status 0 after 1,150 s and 1,165 s. On 169896d
``bist-crossing`` passed on the committed files and each of its four bad
cases failed, ``router-report`` passed (6 cases), ``bist-result`` passed;
design, bench, coverage and mutants passed at both levels; the early runs
and the floorplan and chain check passed. Commit 58ddd79 after it changed
only the integration notes.

``.ci/run`` on a clean clone of 5056c3d, in the same way, with nothing
else running, ended with exit status 0 after 1,067 s; the commits after it
change only run records.

``make signoff-inputs-check`` in ``make test``: ``.ci/run`` on a clean
clone of 865adeb, in the same way, beside the slice's rebuild (synthesis
to tree, at nice 10), ended with exit status 0 after 1,209 s:
``signoff-inputs-check`` found all 11 files that sign-off reads among the
targets of its dry run (90 in all) and each of its three bad cases failed;
``router-report`` passed (6 cases), ``bist-crossing`` passed with its four
bad cases failing, ``bist-result`` 0 errors in 114,946 ``clk_reg`` edges;
design, bench, coverage and mutants passed at both levels; the early runs
and the floorplan and chain check passed.
