Mutants
=======

``signoff run --only mutants`` was run at both levels on the 12-run bench
(the slice tested where it stands in the cluster). The draw changes with the
RTL's text, so the figures below are from several runs on the RTL of the same
day.

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - All modules
     - Control logic
   * - ``mlse_slice``
     - 10 runs
     - passed
     - 12 of 20 (60 %)
   * - ``mlse_slice``
     - 11 runs, with ``bist_fault``
     - passed
     - 13 of 20 (65 %)
   * - ``mlse_slice``
     - 12 runs, with ``lms_step``
     - passed
     - 12 to 13 of 20
   * - ``mlse_slice``
     - 12 runs, slice inputs registered (commit c0ca3ab)
     - 25 of 30 (83 %)
     - 12 of 20 (60 %)
   * - ``mlse_cluster``
     - 10 runs
     - 22 of 30 (73 %)
     - passed
   * - ``mlse_cluster``
     - 12 runs
     - 22 to 23 of 30 (73 to 77 %)
     - passed
   * - ``mlse_cluster``
     - 12 runs, commit c0ca3ab
     - 22 of 30 (73 %)
     - passed

The first survivors led to two better tests. ``slice_bist.check`` stuck at 0
and the march's read phase survived because no run made the march fail, so
the SRAM model was given a stuck-at-1 cell on request (``+sram_fault``) and
the ``bist_fault`` run checks that exactly that SRAM is flagged. The error
sums' ``accumulate_first`` stuck at 1 survived because the LMS gains of the
cases moved the rounded taps too little, so ``lms_step`` sends isolated blocks
at gain 0, where every slice's error words move the next block's taps. In
the later draws the BIST mutants (``check`` stuck at 0 and at 1, the read
phase) were caught by ``bist_fault``. The ``accumulate_first`` mutant was not
drawn again, so whether ``lms_step`` catches it is not shown.

Most of the remaining survivors lie where the design absorbs the change:

* the leading-overlap path (``lead_load``, the first-window flag of the
  capture, the reader's word-0 read, the tail rounding of single points),
  whose effect on the delivered decisions the 16 overlap symbols remove;
* redundant address loads (``read_b`` in the reader's address mux reloads the
  address that ``read_a`` already set);
* power-only enables (``wen`` stuck at 1 in the capture, which rewrites the
  next word until the valid word overwrites it, and the strip gate's
  ``not_ready`` and reset value, which only keep the clock running);
* reset values of the half selector, where either half serves.

signoff's proof that a mutant changes no output does not finish at this
size, so these count as survivors. The shortfalls stand in signoff/pending.
Not tried: a case with a strong channel tail and full-scale leading overlap,
which could make some overlap-path mutants visible.
