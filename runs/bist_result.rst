BIST result at the register port after resets
=============================================

Two faults of the BIST result at the cluster's pins were mended in commit
2f657f9. Both lie in the crossing of the core's done and fail levels to
``clk_reg``.

Stale result after a port reset
-------------------------------

The port reset cleared the two-stage synchronizer of the result. After the
release it synchronized the core's done level again, which still held the
previous run's result, and drove it onto ``bist_done`` from edge R + 3, the
first edge at which the port takes a request (R is the first ``clk_reg``
edge that samples ``rst_reg_n`` high). A host that raised ``bist_start``
then saw the previous result as its own.

The synchronizer now runs without the port reset, and a flag that the port
reset sets keeps the result it finds off the pins until the core has
cleared done for a new run. The cluster bench's ``bist`` run gained two
requests after ``rst_reg_n``, by ``bist_start`` first sampled at R + 3 and by
a BIST_CONTROL write first sampled at R + 1, and fails when ``bist_done``
rises less than a march (408 core cycles) after the request. On the RTL
before the mend (scratch copies of 85f3e1c with the new bench, each
scenario alone)::

    BENCH FAIL bist: bist_start just after rst_reg_n: bist_done rose 8.0 ns after the request, before its march could end
    BENCH FAIL bist: BIST_CONTROL just after rst_reg_n: bist_done rose 28.0 ns after the request, before its march could end

On 2f657f9 the bench passes 16 of 16 items.

Done and fail out of order
--------------------------

Done and fail crossed on separate synchronizer flops, each path bounded
only by the 1,111 ps maximum delay, so one level could arrive up to a core
cycle after the other. The core cleared both on the same edge at a core
reset, and set fail only one cycle ahead of done at the end of a run. A
``clk_reg`` edge between the two arrivals gave ``bist_done`` high with
``bist_fail`` low for a run that had failed.

``bist_control`` now changes each level only while the other has been
steady for two core cycles: fail takes the result and done rises two cycles
later, and fail is cleared, for a new run or by a reset, two cycles after
done has fallen. Done therefore rises one core cycle later than before.

A zero-delay run of the whole cluster cannot show the fault, so
``make bist-result`` simulates ``bist_control`` and ``register_port`` alone
in Icarus Verilog with the done or the fail level held back by one core
cycle ahead of the synchronizer, over 16 phases of ``clk_reg``, for a core
reset after a failing run, a new request after a failing run and a request
just after a port reset.

============================================  =====================  ==========
case                                          before (85f3e1c RTL)   2f657f9
============================================  =====================  ==========
core reset after a failing run, done trails   2 errors               0
core reset, no lag or fail trailing           0                      0
new request after a failing run, any lag      0                      0
request just after a port reset, each lag     64 errors              0
============================================  =====================  ==========

The first error before the mend::

    bist-result: core reset after a failing run, lag 1: bist_done high with bist_fail 0, the run's result is 1 at 57368.370 ns

The bench's ``bist_fault`` run now also asserts ``rst_core_n`` alone after a
failing run and fails on ``bist_done`` high with ``bist_fail`` low once a run
has failed. It passes on both RTLs, since the two levels fall together
without delays.

Timing of the pins after each reset, measured on 2f657f9 with a Verilator
run of ``mlse_cluster`` over 16 reset phases each (outside the repository):
after ``rst_core_n`` alone both pins are low from the second ``clk_reg`` edge
after the second ``clk_core`` edge of the reset, in all 16; after
``rst_reg_n`` alone, from the first ``clk_reg`` edge of the reset, in all 16,
and they stay low for 40 cycles after the release. A run in progress at a
port reset shows its result at its end.

Not checked at this record's writing: the cluster's netlists of the new
RTL, which is synthesized (its early sign-off passes) but not yet laid out,
so the gate-level runs and the crossing check have not seen it. The crossing check of sign-off judges the synchronizer
structure only, and the ordering rule rests on the maximum delay of 1,111 ps
that the SDC sets on both paths.

The lag and the constraints
---------------------------

``make bist-crossing`` (scripts/bist_crossing_check.py) ties the bench's
lag of one core cycle to the constraints that bound it. On the committed
SDC files it passes: the ``clk_core`` to ``clk_reg`` crossing is bounded
to 1,111 ps in the functional and the shift SDC, within the bench's lag
of 1,111 ps, and the functional ``clk_core`` period is the bench's core
period. It fails on each of the four bad inputs in
tests/cases/bist_crossing (a bound of 1,500 ps, no bound, a bound in a
form that it does not read, a bench core period of 1.000 ns), and with
the script's verdict forced to pass, the target failed ("a bad case
passed").
