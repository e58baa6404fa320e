Verification
============

The cluster is verified by one self-checking testbench, ``mlse_cluster_tb``,
against a bit-exact reference model. The slice is tested where it stands,
as the eight instances of the cluster.

Reference model
---------------

The model (model/mlse.py) follows the specification cycle by cycle at the
level of the pins: the sequencer rules, windows, post-filter, branch metrics,
modular ACS, traceback, error sums, LMS with its tap timing, and the cycle of
every decision word. ``make vectors`` runs model/gen_cases.py, which writes
each case into tests/cases as three files.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - File
     - Contents
   * - stim.hex
     - One line per core cycle: {2'b00, valid, marker, data[143:0]}.
   * - expect.hex
     - One line per decision word: {cycle[31:0], dec_data[47:0]}, the cycle
       in which ``dec_valid`` is high with that word.
   * - config.hex
     - Stimulus and word counts, CONTROL and the six taps written before
       cycle 0, the taps, MARKER_ERRORS and BLOCKS expected after the drain,
       and the drain length.

``make model-check`` runs model/selfcheck.py: the modular comparison against
a plain minimum over random metrics within the spread bound, the bounds of the
error-sum words, one step worked by hand, noise-free decoding with nominal
taps, and the sequencer's marker rules. Each of these was seen to fail on a
deliberately wrong input.

Workload
~~~~~~~~

The lowest specified OSNR is taken as 23.7 dB in 0.1 nm, which is an SNR of
13.5 dB at the cluster input for 129.6 GBd. The line model passes random
16QAM through (1 + h D)/(1 - a D) with noise coloured by the same pole, so
the post-filter (1 - a D) leaves x + h x(k-1) and white noise. The symbols
are rounded to 6 bits with clipping.

.. list-table::
   :header-rows: 1

   * - Polarization
     - a
     - h
     - Nominal c0, c1, h1 (LSB of 1/64)
   * - X
     - -0.50 + 0.10j
     - 0.42 - 0.06j
     - 62, 31 - 6j, 26 - 3j
   * - Y
     - -0.45 - 0.12j
     - 0.40 + 0.10j
     - 62, 28 + 7j, 25 + 6j

Over 480,000 symbols per polarization (``python3 -m model.channel --blocks
5000``) the model's symbol error rate is 1.9e-2 (X) and 2.3e-2 (Y), against
8.9e-2 and 6.5e-2 for a plain slicer.

Testbench
---------

The testbench drives the stimulus on the falling edge of ``clk_core`` and
compares every ``dec_data`` word and its cycle with expect.hex. In every
other cycle ``dec_valid`` must be low and ``dec_data`` zero. The register host
follows the four-phase handshake and a monitor checks the handshake rules,
``reg_rdata`` and the BIST outputs on every ``clk_reg`` edge. A watchdog ends
every run.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it checks
   * - ``workload``
     - Full-rate traffic of 64 blocks with every engine and SRAM active.
       Prints ``FIGURE symbols_per_cycle`` over whole 128-cycle periods in
       steady state and ``FIGURE latency_cycles``, both measured at the pins.
   * - ``half_load``
     - The 400G mode, valid on alternate blocks (R1, R11).
   * - ``idle_after``
     - Traffic, then 640 idle cycles (R3, R10).
   * - ``stop_midstream``
     - Traffic that stops after word 7 of a block (R3).
   * - ``gap_single``
     - A single block after a gap, and a block of full-scale symbols between
       invalid words with random contents (R1). Then, each after a core
       reset, the ``overlap`` case, in which the leading and trailing
       overlap reach the delivered decisions, the three late-word cases, and
       ``late_reuse``, in which a late marker starts new traffic in a slice
       that still fetches the trailing overlap of its previous window.
   * - ``lms``
     - LMS from detuned taps at gain 2, at 400G spacing with a few gaps
       shortened, so that block pairs lie 218 and 219 cycles apart, either
       side of the tap-timing limit of the specification.
   * - ``lms_step``
     - Isolated blocks at gain 0 from detuned taps, so that every block's
       error words move the taps of the next. The last block's Y error has
       one sign throughout, so the Y error words show in the final taps to
       a few LSB.
   * - ``markers``
     - Early, late and missing markers in mid-traffic.
   * - ``regport``
     - Reset values and access rules of every register, unlisted addresses,
       accesses held over a core reset, and two requests that meet. A write
       to MARKER_ERRORS is swept over an early marker, and a TAP_X_H1 write
       over the LMS update of the ``tap_race`` block.
   * - ``resets``
     - Each reset alone in mid-traffic, an access in the first cycle after
       each reset, each reset at its minimum length, both together, a random
       start, a core reset swept over every cycle of one register
       transfer (R4, R12), and a marker at the 15th and at the 16th rising
       edge after ``rst_core_n`` rises, of which only the second starts a
       block.
   * - ``bist``
     - BIST from idle by register and by pin, markers during BIST dropped,
       traffic resumed after it, a request while blocks are in flight, and
       a request by pin and by register in the first cycle that the port
       takes it after ``rst_reg_n``, whose ``bist_done`` may rise only a
       march after the request (R4, R13). Last, ``rst_reg_n`` is asserted
       for 13 ``clk_reg`` cycles from 370 core cycles after a request, so
       that the march ends inside it, and ``bist_done`` must be low at the
       first two ``clk_reg`` edges after the release and high at the third.
   * - ``bist_fault``
     - One SRAM with a stuck-at-1 cell (``+sram_fault``): the march fails
       and flags exactly that SRAM, a failing march that ends inside
       ``rst_reg_n`` shows ``bist_done`` and ``bist_fail`` at the third
       ``clk_reg`` edge after the release, and ``rst_core_n`` alone then
       clears the result. Once a run has failed, ``bist_done`` high with
       ``bist_fail`` low fails the run.

The SRAM model takes ``+sram_fault=PART,...`` and gives the instance whose
path contains every part a stuck-at-1 cell at word 37, bit 41. No other run
uses it.

Mutants
-------

signoff draws its mutants at each level and counts one as caught when a run
fails or hangs. The slice's draw is fixed by its frozen RTL. Most survivors
of the first draws were faults whose effect the 16 overlap symbols absorb,
because the trellis forgets index 0 within a few steps and the traceback
settles within a few steps of index 127. The ``overlap`` case removes that
forgetting. With zero symbols and a tail of -1, every state's best
predecessor is itself at a branch metric of zero, while any other
predecessor costs at least 24^2 = 576 (50 and 362 on X, whose tail is
-1 + j/8). The path metrics set at index 0 then reach index 16 nearly
unchanged, and the best state at index 127 is the state at index 111. A
fault that changes r(-1), r(0) or r(127), or the tail or metric of one
point, then changes delivered decisions. The ``lms_step``
case makes a fault in the error sums show in the taps, which otherwise
hide the low eight bits of each error word. Because the engines start 12
cycles after the marker word, the first window of traffic that a late
marker starts is captured while the same engine still fetches indices 118
to 127 of its previous window. ``late_reuse`` gives those indices random
symbols behind a zero word, so a new window that takes the previous
window's half instead of the cancelled one changes delivered decisions.

The remaining survivors change no port in any stimulus that the sequencer
can produce, or change only power: SRAM enables in active or idle cycles,
the strip gate held open, a half selector whose two values are symmetric,
a redundant address load, and a register access repeated inside its own
handshake. The run record Mutants lists each one with its reason.

Not covered by the testbench
----------------------------

The testbench cannot see the clock gates. Whether the strip gate closes after
traffic is judged by the idle power of the final netlist.

The core cycle in which the port performs an access is not visible at the
pins either, so the sweeps of the requests that meet are judged by their
outcomes alone. Each sweep moves the request in steps of one core cycle from
30 cycles before the event to 10 after it, on a ``clk_reg`` edge at the same
phase of the core clock in every trial, so that one trial performs the access
in the cycle of the event. Both outcomes that the interface description allows
must be seen, and every other value fails. The tap sweep accepts the final tap
with its real part raised by 5 (write before the update) or exactly the
written value, while TAP_X_C1 must take the update in every trial. The
MARKER_ERRORS sweep follows an earlier early marker, so a write that is lost
or performed too early reads 2 and fails.

Checks of the project's own
---------------------------

Each level's sign-off reads the slice through its timing view, so the cluster
is also timed flat in OpenSTA. ``make flat-timing`` reads both final netlists,
links ``mlse_cluster`` with its eight slices and reads the cluster's SPEF and
the slice's SPEF for each copy (``read_spef -path u_sliceN``). It applies the
cluster's constraints with propagated clocks at the slow and fast corners, one
session each, and ``make flat-timing-shift`` does the same for the shift mode.
A run fails on a missing input, a constraint that matches nothing, more than
10 loaded drivers without parasitics, an unconstrained endpoint or unclocked
register, or negative setup or hold slack. It reports the worst paths through
the slice inputs and outputs and the worst hold inside each copy. In shift
mode ``test_mode`` is left free with its own paths cut, because OpenSTA passes
no rising edge through a clock gate whose test enable is held at 1.

``make clock-tree-LEVEL`` reports, per clock and corner, the sink count and
the minimum, mean and maximum arrival at register, SRAM and slice clock pins.
The mean is the insertion delay and the spread is the skew. The report also
gives OpenSTA's worst skew of timed paths. It fails on a clock without sinks
or a database whose sinks hang on unbuffered nets.

Power is measured by ``make power`` on the netlists of one flow stage, the
final ones for sign-off, at the typical corner. The testbench runs the
``workload``, ``half_load`` and ``idle_after`` cases with the slice's netlist
in place of ``u_slice3``, and again with the top's netlist around RTL slices.
It dumps the gate-level activity over four steady 128-cycle periods of each
case. OpenROAD reads each dump into the level's database with its parasitics
and reports the standard-cell power. The cluster figure is the top plus eight
times slice 3, which holds because every slice serves the same blocks in each
window, as the SRAM access counts of all eight slices show. Each SRAM counts
3 mW in a cycle with a read or write and 0.2 mW otherwise. The run fails when
idle or half load exceeds the specification's limits, or when a dump, report
or count is missing or does not span its window. Glitch power is left out,
because the netlists are simulated without delays.

``make bist-result`` simulates the BIST control, the register port and the
register file alone in Icarus Verilog, in five modes: with no lag; with the
done or the fail level held back by one core cycle on its way to the port,
as far as the crossing's maximum delay allows; and with a port reset's
assertion held back by one ``clk_reg`` edge on its way to one of the two
port registers that read it, ``port_reset_q`` or ``result_hidden``. The
asynchronous assertion can reach one register's input just before an edge
and another's just after it; at the reset's first edge the register held
back takes the value that its input gives with ``rst_reg_n`` still high.
A model of the slices ends each march about 415 core cycles after its
``bist_start`` edge. ``make bist-crossing`` ties the lag to the
constraints: it fails unless each of the cluster's SDC files bounds the
``clk_core`` to ``clk_reg`` crossing by one ``set_max_delay`` no longer
than the bench's core period, and that period is the functional SDC's
``clk_core`` period; it must also fail on each of four bad inputs in
tests/cases/bist_crossing. Each scenario but the last is run in every mode, and
the last with no lag.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Scenario
     - Trials
   * - core reset after a failing run
     - 16 phases of ``clk_reg``
   * - request after a failing run
     - 16 phases
   * - request just after a port reset
     - 16 phases, a request in the first cycle that the port takes one
   * - march ending in a port reset
     - ``rst_reg_n`` asserted for 12 to 15 ``clk_reg`` cycles from 340 to
       400 core cycles after the request, 16 trials. The trial fails unless the
       march ends while the reset is asserted, and ``bist_done`` must show
       the run's result within four ``clk_reg`` cycles of the release.
   * - port reset across the end of a run
     - ``rst_reg_n`` for 4 ``clk_reg`` cycles, asserted in 56 steps of a
       core cycle from 24 cycles before the slices finish. A result that
       ``bist_done`` shows at the edge at which the pins fall (the reset's
       first, or its second when ``port_reset_q`` sees the reset late) must
       stay off the pins until a later run ends, and any other must show
       after the release. The sweep must reach both cases in every mode.
   * - STATUS across the end of a run
     - 90 runs at each ``clk_reg`` period from 8.0 to 8.8 ns in steps of
       0.2 ns, requested by pin or by BIST_CONTROL, with STATUS read back
       to back across the end. From run to run the first read waits whole
       ``clk_reg`` cycles and one ``clk_reg`` phase stretched by 0 to 8 core
       cycles, so that reads are taken in every cycle around the end. Each
       period must give at least one read taken in the last cycle before
       STATUS.bist_done rises.

Throughout, the pins must never show ``bist_done`` with a ``bist_fail``
other than the run's, ``bist_fail`` without ``bist_done``, either of them
high while ``rst_reg_n`` is asserted (from its second edge when
``port_reset_q`` sees the reset late), or ``bist_done`` after a port reset
before a new run has ended. A STATUS read must never return bist_busy and
bist_done both low between a request and the end of its run, nor both high,
and in every core cycle the same holds for the levels that STATUS reads. A
zero-delay run of the whole cluster cannot show a level that trails the
other. The check is part of ``make test``.

``make reset-x`` simulates the cluster's RTL in Icarus Verilog from an
all-unknown state, releases both resets after their minimum lengths and checks
that no control signal of the cluster and its slices is unknown afterwards,
and that the strip clock and the slices' gated clocks toggle while the slice
reset pipeline is asserted (R4). The strip clock's window opens when
``slice_rst_n``, the reset of the first register on the strip clock
(broadcast stage 1), falls. Until the fourth pass it opened one core cycle
earlier, at ``slice_first_n``, a ``clk_core`` register in the west block,
and since the strip gate's enable was given the centre's reset (which is
one cycle later, on purpose) the check counted that edge as missed (39 of
40) and failed, while no strip register had a reset to take there. With the
window at ``slice_rst_n`` it passes on the committed RTL (39 of 39), and it
was seen to fail on two altered copies of the RTL: the enable's reset taken
from ``slice_rst_n`` (one edge late: 38 of 39) and the enable held closed
during reset (0 of 34). Icarus rejects one constant assignment to a
bit of a variable that ``always_ff`` writes (``broadcast_stage``), which the
standard allows, so the check compiles a copy of the RTL in which that bit is
driven from ``always_comb``.

``make late-words`` runs two cases on the RTL in the testbench, outside the
twelve runs that sign-off allows. In both, the last block's marker word is
followed by invalid cycles and then by symbols in every lane of window word 4,
which the specification keeps and the model decodes. ``late_words_lanes`` has
23 invalid cycles after the marker. ``late_words_limit`` has 31, so that
window word 4 arrives in cycle 32 after the marker, the last cycle before
traffic ends. Both cases pass on the RTL. The ``gap_single`` run plays the
``late_words`` case, the same block as ``late_words_lanes`` with lanes 0 to 2
of window word 4 at zero.

The margin of the block wait (BLOCK_WAIT, derived in the specification's
Block schedule) was measured on copies of the repository in which the wait
was shortened, with the sequencer's slot delays, the model's decision and
update cycles and the testbench's latency lowered by the same number of
cycles and the cases regenerated. ``late_words_limit`` passes with a wait of
12, 11 and 10 cycles and fails with 9 and 8, where the last block's
decisions differ from the model (``BENCH FAIL late_words_limit:
late_words_limit cycle 256`` at 9).
``late_words_lanes`` passes at every one of these values. The wait of 12
therefore has two cycles of margin over the minimum of 10.

``make scan-shift`` simulates the gate-level netlists in Icarus Verilog with
the kit's cell models, in shift mode with ``scan_en`` and ``test_mode`` at 1
and both clocks at 100 MHz. For each chain it measures the length with a
marker, holds it to the number of scan flops that the netlist threads from
``scan_in`` to ``scan_out``, and compares a pseudo-random pattern at the
output, with the chain's inversions counted. A chain whose output never
shows the pattern, an unknown on ``scan_out``, a length that differs from the
netlist or a mismatch fails the run. At the cluster the slices' netlists are
linked in, so each core chain is checked through both of its slices. The
trace that finds a chain passes buffers and inverters, hold buffers between a
scan input and a reset synchronizer's bypass mux included, and fails when a
synchronizer on a chain is not reached from that chain's scan input (seen on
a copy of the fourth pass's netlist with that path cut).
