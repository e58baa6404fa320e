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
