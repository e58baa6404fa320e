Manatee-MLSE specification
==========================

The Manatee-MLSE cluster is the reduced-state maximum-likelihood sequence
estimator of an 800G coherent DSP. It equalizes one twenty-fourth of a
129.6 GBd dual-polarization 16QAM line. Every core cycle it takes 12 symbols
(six per polarization, 6-bit I and Q) from the carrier-recovery cluster and
returns 12 hard decisions of 4 bits to the FEC decoder. At 900 MHz that is
10.8 Gsymbol/s, which is the cluster's share of 2 x 129.6 GBd.

The cluster is the top level ``mlse_cluster`` and eight copies of the hardened
partition ``mlse_slice``, placed in a strip from west (slice 0) to east
(slice 7). The process is ASAP7. The design is signed off at the slow corner
(SS, 0.63 V, 100 C) at 900 MHz.

Data flow
---------

Each polarization is cut into blocks of 96 delivered symbols, which is 16 bus
words. A block's window adds 16 overlap symbols at each end, so an engine
processes 128 symbols for every 96 that it delivers. Each slice has
``ENGINES`` engines (parameter of ``mlse_slice``, default 2, range 1 to 2).
Engine 0 serves polarization X and engine 1 serves Y, so block *b* of both
polarizations goes to slice *b* mod 8. Each engine gets a new window every
128 cycles and runs its add-compare-select (ACS) recursion at one symbol per
cycle without a gap. The cluster therefore handles ENGINES x 6 = 12 symbols
per cycle. With ``ENGINES`` = 1 a slice has engine 0 only, and the Y half of
its decision word and error-sum words 6 to 11 are zero. That value only shows
that the range elaborates.

An engine is a pipeline of the units below. Only the ACS holds a loop from one
symbol to the next. Every other unit is feed-forward.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Function
   * - capture
     - Writes its polarization's 72 bits of each valid bus word inside the
       window into the window buffer.
   * - window buffer
     - Two 64 x 64 SRAMs written in parallel, lanes 0 to 2 in one and lanes 3
       to 5 in the other (36 bits each). Words 0 to 31 and 32 to 63 are the
       two halves of a double buffer.
   * - post-filter
     - z(k) = c0 r(k) + c1 r(k-1), complex, one symbol per cycle.
   * - branch-metric array
     - For each of the 16 possible previous points p, removes the tail
       h1 p from z(k) and gives the squared distance to the nearest point of
       each of the four subsets, with the index of that point.
   * - ACS
     - Four states. Each state's newest point selects its four metrics, which
       are added, compared and selected.
   * - survivor memory
     - One SRAM. 16 bits of decisions per step, four steps per word, 32 words
       per block, two blocks per SRAM.
   * - traceback
     - Reads one word per cycle from the end of a block, four steps per cycle,
       from the best final state.
   * - output buffer
     - 96 decisions, filled backwards by the traceback and emptied forwards at
       six per cycle in the slice's 16-cycle output slot.
   * - error sums
     - Per block, three complex correlations of the error with the signal,
       sent to the top's LMS as six 16-bit words per engine.
   * - BIST
     - One march controller per slice for its six SRAMs.

The top contains the input stage and wake-up delay, the two broadcast arms,
the sequencer, the two output-merge arms, the LMS, the register port, the
reset synchronizers and slice reset pipeline, the clock-gating control and
the BIST control.

Number formats
--------------

All values are two's complement unless stated. A complex value has a real
(I) and an imaginary (Q) part of the same format.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Quantity
     - Width
     - Format
   * - received symbol r
     - 6
     - integer, unit u (one step of the carrier-recovery output)
   * - taps c0, c1, h1
     - 8
     - six fractional bits, range -2 to 127/64
   * - filtered symbol z
     - 9
     - half units (u/2), saturated to -256 to 255
   * - tail t(p)
     - 9
     - half units
   * - distance d
     - 7
     - half units, saturated to -63 to 63
   * - branch metric
     - 13
     - squared half units, at most 7938
   * - path metric
     - 15
     - squared half units, modulo 2^15
   * - error-sum word
     - 16
     - see `Error sums`_

Constellation and subsets
~~~~~~~~~~~~~~~~~~~~~~~~~

A 16QAM point has a level index on each axis, Iidx and Qidx, from 0 to 3. The
level values are -3, -1, +1 and +3 in units of A = 6 u, which is -36, -12, +12
and +36 in half units. The decision code of a point is the 4-bit value
{Iidx[1:0], Qidx[1:0]}.

Set partitioning splits the 16 points into four subsets of four points. The
subset of a point is j = {Iidx[0], Qidx[0]} and its index within the subset
is {Iidx[1], Qidx[1]}. Within a subset the points are 4A apart on each axis,
so the nearest point is found on each axis separately against one threshold.

.. list-table::
   :header-rows: 1

   * - Subset bit on an axis
     - Low level (index bit 0)
     - High level (index bit 1)
     - High chosen when
   * - 0
     - -36
     - +12
     - u >= -12
   * - 1
     - -12
     - +36
     - u >= 12

Window
------

A window holds 128 symbols r(0) to r(127) and the symbol r(-1) before them.
Indices 0 to 15 are the leading overlap (the last 16 symbols of the previous
valid block), 16 to 111 the block's own symbols and 112 to 127 the trailing
overlap (the first 16 symbols of the next valid block). A window spans 22
valid bus words. Window index i lies in window word (i + 2) div 6, lane
(i + 2) mod 6, and r(-1) is lane 1 of window word 0. Window word 3 is the
block's marker word. Window words 0 to 2 are words 13 to 15 of the previous
valid block and window words 19 to 21 are words 0 to 2 of the next.

A symbol of the window is zero when its word was not captured. That happens
in two cases. The first block after idle has no previous block, so window
words 0 to 2 (with r(-1)) are zero. When traffic ends, every word of the open
window that has not been captured is zero.

Bus word layout
~~~~~~~~~~~~~~~

``sym_data`` carries six symbols of X in bits 71:0 and six of Y in bits
143:72. Lane l of a polarization occupies 12 bits at offset 12 l within its
half, I in the low six bits and Q in the high six bits. ``dec_data`` carries
the six X decisions in bits 23:0 and the six Y decisions in bits 47:24, lane l
at offset 4 l within its half.

Post-filter
-----------

For window index k from 0 to 127::

    zr_full = c0r*r(k).I - c0i*r(k).Q + c1r*r(k-1).I - c1i*r(k-1).Q
    zi_full = c0r*r(k).Q + c0i*r(k).I + c1r*r(k-1).Q + c1i*r(k-1).I
    z.I = sat9((zr_full + 16) >>> 5)
    z.Q = sat9((zi_full + 16) >>> 5)

``>>>`` is an arithmetic shift, so the sum of 16 rounds half up. sat9 limits
to -256 to 255.

Branch-metric array
-------------------

The previous point p has level values PI and PQ in units of A (-3, -1, 1, 3).
Its tail, in half units, is::

    tr = h1r*PI - h1i*PQ
    ti = h1r*PQ + h1i*PI
    t.I = (12*tr + 32) >>> 6
    t.Q = (12*ti + 32) >>> 6

For each of the 16 points p and each axis, u = z - t(p) on that axis. For
each subset bit a of that axis, the high level is chosen by the threshold of
the table above, and d = sat63(u - level), where sat63 limits to -63 to 63.
The metric for point p and subset j = {a, b} is::

    bm(p, j) = dI(a)^2 + dQ(b)^2

with the point index {index bit of I for a, index bit of Q for b}. The array
gives 64 metrics and 64 point indices each cycle.

Add-compare-select
------------------

The state is the subset of the newest decided point. Each state s keeps a path
metric pm(s) and its newest point p(s), which always lies in subset s. Before
index 0, every pm(s) is 0 and p(s) is the point of subset s with index 0
(Iidx = {0, s[1]}, Qidx = {0, s[0]}).

At index k, for each new state j and each predecessor s, the candidate is
pm(s) + bm(p(s), j) modulo 2^15. The new path metric of j is the least
candidate and the winner is its predecessor. The comparison is modular: a is
less than b when bit 14 of (a - b) modulo 2^15 is 1. Candidates are compared
in pairs, s = 0 with 1 and 2 with 3, and then the two winners. On equal
metrics the lower predecessor index wins, so the result is the lowest index
among the least candidates.

The modular comparison is exact because the path metrics never spread by more
than the largest branch metric. Each new pm(j) lies between the old minimum m
and m + 7938, so the candidates lie within 2 x 7938 = 15876 of one another,
which is below 2^14.

The decision of state j at index k is 4 bits, {s[1:0], point index[1:0]},
where s is the winner and the point index is that of bm(p(s), j). The newest
point of j becomes the point of subset j with that index. The survivor word of
a step holds the four decisions, state j at bits 4j+3:4j.

Traceback
---------

After index 127 the best state is the one with the least path metric, by the
modular comparison, the lowest index winning a tie. From the best state j at
k = 127 down to k = 0, the decision {s, n} of state j at step k gives the
point of step k, code {n[1], j[1], n[0], j[0]}, and the state at k - 1 is s.
The decisions of indices 16 to 111 are delivered in order.

Error sums
----------

At each index the tentative decision is taken from the state j* with the
least new path metric (lowest index on a tie). Its winning branch gives the
error e(k) = (dI, dQ), the two saturated distances of that branch, which is
z(k) - x(k) - h1 x(k-1) in half units, with x(k) the point chosen for j* and
x(k-1) the newest point of its predecessor. For k from 16 to 111 the engine
accumulates three complex sums in 20 bits::

    S0 += e * conj(r(k))       re: eI*rI + eQ*rQ    im: eQ*rI - eI*rQ
    S1 += e * conj(r(k-1))
    S2 += e * conj(X(k-1))

where r is the window symbol in units and X(k-1) is x(k-1) in half units
(-36, -12, 12, 36 on each axis). A sum's word is S >>> 4, which fits in 16
bits: every term is at most 63 x 36 x 2 = 4536, and 96 terms give 435456,
which is 27216 after the shift. The six words of engine 0 are S0.re, S0.im,
S1.re, S1.im, S2.re and S2.im, followed by the six of engine 1. A slice sends
them on ``err_data`` in the first 12 cycles of its output slot.

LMS adaptation
--------------

The top keeps a 16-bit accumulator with 14 fractional bits for each real and
imaginary part of c0, c1 and h1 of each polarization. A tap is the
accumulator rounded to 8 bits: sat8((acc + 128) >>> 8).

When the LMS is enabled (CONTROL.lms_enable), the twelve words of each block
update the accumulators once all twelve have arrived, with g = CONTROL.gain::

    c0 = sat16(c0 - (S0 >>> g))
    c1 = sat16(c1 - (S1 >>> g))
    h1 = sat16(h1 + (S2 >>> g))

for the real and imaginary parts of each polarization. The signs follow the
gradient of ``|e|^2`` with respect to each tap.

Tap timing
~~~~~~~~~~

Block timing is counted from cycle t_v, the cycle in which block v's marker
word is on the ``sym_`` pins. Block v processes its whole window with the taps
that the tap registers hold in cycle t_v + 4. The accumulators take block u's
update in cycle t_u + 222, so the new taps are held from t_u + 223 on. Block
v therefore uses exactly the updates of the blocks u with
t_u + 223 <= t_v + 4. A register write to a tap takes effect in the same way,
from the cycle after the core domain performs it.

Block schedule
--------------

The sequencer counts valid bus words (``sym_valid`` = 1) from each accepted
marker. ``sym_marker`` is only sampled with ``sym_valid``. The marker word is
word 0 of its block. The stream continues across invalid cycles, so a window
can span a gap, as it does in the 400G mode, where ``sym_valid`` is high on
alternate blocks.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Event
     - Sequencer action
   * - marker with no traffic
     - Traffic starts. The block goes to the next slice in turn, as a first
       block with zero leading overlap.
   * - valid word 13 of a block
     - The next slice in turn starts capturing the next window (window
       word 0), before that block's marker is known.
   * - marker at valid word 16
     - The block is accepted. Its window was started at word 13 of the
       previous block.
   * - marker at valid word 1 to 15 (early)
     - Ignored and counted in MARKER_ERRORS.early. The word counts as an
       ordinary word of the open block.
   * - marker at valid word 17 or later (late)
     - Counted in MARKER_ERRORS.late. Traffic ends as below, and this marker
       starts new traffic as a first block.
   * - no marker in the 32 cycles after a marker
     - Traffic ends in the 33rd cycle. The open window closes, its uncaptured
       words are zero, its decisions leave as usual, and the capture started
       at word 13 is cancelled.

Valid words are counted from the last accepted marker, the marker word being
word 0, and the count goes on past 16 while no marker comes. An early marker
does not restart the 32-cycle count. The end of traffic takes effect first in
its cycle, so the valid word of the 33rd cycle is not captured by the old
windows, and a marker in that cycle starts a first block without being
counted as late. A late marker's own word is captured only as window word 3
of its new first block. The end of traffic closes every window still
capturing, which in the 400G mode includes the previous block's trailing
overlap. BLOCKS counts every accepted block, first blocks included. The LMS
uses the lms_enable and gain that stand in the cycle of the update.

The slice pointer moves on by one for every block and never resets except by
the core reset, so the slice that takes the first block of new traffic is the
one whose guessed capture was cancelled. That slice is always free: its last
block started 128 cycles before the next one would have, as at full load.

Each engine's ACS is timed from its own block's marker. The engines start
a block BLOCK_WAIT = 12 cycles after the marker word is in the slice's input
register. Window index 0 is processed 26 cycles after the marker word reaches
the slice's pins, and index i follows i cycles later. Index 112 is then
processed 138 cycles after the marker, while its word arrives 16 cycles after
the marker at full load and 32 in the 400G mode.

The wait is set by the latest word that a window can still capture. Counted
from the marker word at the slice's pins (cycle 0), a valid word may come as
late as cycle 32, the last cycle before traffic ends. It is in the input
register in cycle 33, written to the window buffer in cycle 34 and counted as
captured from cycle 35. The window reader decides whether to fetch each half
of a window word from that count. It decides for lanes 0 to 2 of window word
j at 6 j cycles after the block start and for lanes 3 to 5 three cycles
later, and the block start is in cycle 1 + BLOCK_WAIT. The tightest case is
window word 4 (the word after the marker word) arriving in cycle 32. Its first
decision falls in cycle 25 + BLOCK_WAIT, which must not come before cycle 35,
so BLOCK_WAIT must be at least 10. Later window words are fetched 6 cycles
apart and cannot arrive later than cycle 32, so they have more slack. The
value of 12 leaves two cycles over that minimum. A word that arrives after
the end of traffic is never captured and reads as zero, as stated above.

Cluster timing
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Cycle of the marker word
   * - on the ``sym_`` pins
     - t_v
   * - in the input register
     - t_v + 1
   * - leaves the wake-up delay
     - t_v + 4
   * - at the ``sym_`` inputs of a slice k stages out
     - t_v + 4 + k
   * - word 0 of the block's decisions on the ``dec_`` pins
     - t_v + 210

Slices 3 and 4 are one broadcast stage from the centre, slices 2 and 5 two,
slices 1 and 6 three and slices 0 and 7 four. The sequencer starts each
slice's output slot early by twice its stage count, so every block leaves
exactly 210 cycles after its marker, whatever its slice. Word w of a block's
decisions leaves in cycle t_v + 210 + w, with the decisions of window indices
16 + 6w to 21 + 6w. ``dec_valid`` is high in those 16 cycles only.
``dec_data`` is zero whenever ``dec_valid`` is low. Every symbol has the same
latency of 210 cycles from the pins to the pins, below the limit of 300.

The latency splits as 4 cycles of input stage and wake-up delay, up to 4 of
broadcast, 1 of the slice's input register, 12 of block wait, 13 + 127 of
ACS, 4 of survivor flush, 32 of traceback, and the output slot and merge.
The slot strobe reaches a slice k stages out 203 - 2k cycles after the
marker word reaches that slice, between 195 and 201 cycles, so the traceback
has finished in every slice.

Slice interface timing
~~~~~~~~~~~~~~~~~~~~~~

All ``seq_`` strobes travel with the broadcast word that they refer to, so a
slice sees them in the same cycle as that word on its ``sym_`` inputs. The
slice registers every input at its pins before use, so no path from a stripe
flop of the top crosses into the slice's logic. The cycles below are those at
the slice's pins.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Strobe
     - Meaning at the slice
   * - ``seq_capture``
     - This valid word is window word 0 of a new window for this slice.
   * - ``seq_first``
     - With ``seq_capture``: the window has no leading overlap and this word
       (its marker word) is window word 3.
   * - ``seq_block``
     - This valid word is the marker word of a block for this slice. The ACS
       processes index 0 26 cycles later. The taps on ``coef_data`` in this
       cycle are loaded for the block and held until the slice's next
       ``seq_block``.
   * - ``seq_cancel``
     - The window started by the last ``seq_capture`` is discarded. Its half
       of the buffer is used by the next window.
   * - ``seq_close``
     - Traffic has ended. The open window takes no more words. Sent only to
       a slice whose window is open, and never with ``seq_capture`` or
       ``seq_cancel``.
   * - ``seq_slot``
     - The output slot of the slice's oldest finished block starts. The slice
       drives word 0 on ``dec_data`` and ``err_data`` two cycles later and
       words 1 to 15 in the cycles after that.

After ``seq_capture`` the capture writes every valid word until the window
holds window word 21 or until ``seq_close`` or ``seq_cancel``. A word
carrying ``seq_close`` is not captured. ``err_valid`` is high with the first
12 words of the slot, and ``err_data`` is zero while ``err_valid`` is low.
Outside its slot a slice drives ``dec_valid`` and ``dec_data`` at zero.

The first strobe after a reset is sampled no earlier than the 16th rising
edge of ``clk_core`` after the slice's ``rst_core_n`` rises. From the second
rising edge after its ``rst_core_n`` falls, and while it stays low, a slice
drives ``dec_valid``, ``dec_data``, ``err_valid``, ``err_data``,
``bist_done`` and ``bist_fail`` at zero.

Memories
--------

Every SRAM is the kit's 64 x 64 register file with one read and one write
port, behind the wrapper ``sram_1r1w_64x64``. A slice has six.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Contents
     - Access
   * - window buffer A, per engine
     - lanes 0 to 2 of each window word, bits 35:0; words 0 to 21 (half 0)
       or 32 to 53 (half 1)
     - one write per captured word, one read per three symbols
   * - window buffer B, per engine
     - lanes 3 to 5, same addresses
     - as A
   * - survivor memory, per engine
     - survivor words of steps 4w to 4w+3 at word w, step 4w+m in bits
       16m+15:16m; words 0 to 31 for even blocks of the engine and 32 to 63
       for odd ones
     - one write per four steps, one read per traceback cycle

The read data of a window half is used from the block's ``seq_block`` until
its last ACS index, while the capture of the engine's next window writes the
other half. The write mask of every SRAM is all ones. Read and write enables
are low in every idle cycle, and each SRAM port's clock is gated by its
enable.

Resets
------

``rst_core_n`` and ``rst_reg_n`` are asserted asynchronously and released
through a two-stage synchronizer in their own clock domain. The released core
reset reaches each slice as a synchronous reset through a pipeline of two
registers in the west block and one per broadcast stage. The input stage,
sequencer, output stage, LMS and the strip gate's enable registers at the
centre of the strip take the core reset
through one more register, so they enter and leave reset one cycle after the
west block. This register keeps the 900 um from the west block out of the
reset's fan-out. The register file and the BIST control take the core reset
through a register of their own in the same way, placed among their loads.
Every flip-flop other than the synchronizers has a synchronous reset or
none.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Reset
     - Minimum length
     - Effect of this reset alone
   * - ``rst_core_n``
     - 32 ``clk_core`` cycles with the clock running
     - Every core register, the LMS taps and all blocks in flight are
       cleared, so ``dec_valid`` stays low until new traffic. The core is
       ready from the 16th rising edge of ``clk_core`` after ``rst_core_n``
       rises. Until then markers are ignored and register requests are held.
       A ``bist_start`` edge that ``clk_reg`` samples before the core is
       ready requests nothing, and every edge sampled from then on is a
       request. A register request that was acknowledged before the reset
       keeps ``reg_ack`` high until ``reg_req`` falls and is not performed
       again. A request not yet acknowledged is performed once after the
       core is ready. ``bist_done`` and ``bist_fail`` are low from the
       second ``clk_reg`` edge after the second ``clk_core`` edge of the
       reset, and stay low until a BIST run ends.
   * - ``rst_reg_n``
     - 4 ``clk_reg`` cycles with the clock running
     - ``reg_ack`` goes low and the register port ignores ``reg_req`` until
       3 ``clk_reg`` cycles after the release. ``bist_done`` and
       ``bist_fail`` are low from the first ``clk_reg`` edge of the reset
       until the third ``clk_reg`` edge after the release. A result that
       ``bist_done`` shows at the first edge of the reset, or that an
       earlier port reset keeps off the pins, stays off the pins until a
       later run ends. A run that is running at the reset, or ends while it
       is asserted, shows its result as usual, but not before the third
       ``clk_reg`` edge after the release. STATUS keeps the earlier result.
       A ``bist_start`` edge during the reset, or first sampled by one of the
       first three ``clk_reg`` edges after the release, requests nothing, and
       a pin still high then needs a new edge. Traffic and the core
       registers are not affected. A request in progress is either
       performed once or not at all, so the host repeats it.

Thirty-two core cycles cover the two synchronizer stages, the six-stage slice
reset pipeline and the two ``clk_reg`` cycles (18 core cycles) that the
acknowledge path needs to settle. Both resets may be asserted together, in any
order and overlap.

Register port
-------------

The register port is a four-phase handshake in ``clk_reg``. The host sets
``reg_addr``, ``reg_write`` and ``reg_wdata`` and raises ``reg_req``. The
request crosses to ``clk_core`` through a synchronizer, where the registers
live, and the access is performed there exactly once. ``reg_ack`` then
rises, with ``reg_rdata`` valid for a read. The host lowers ``reg_req`` and
the port lowers ``reg_ack``. The host raises a new request only after ``reg_ack`` has
fallen. The register map is in the interface description.

Because the address registers, the LMS and the sources of the counters
stand apart in the strip, the core side of an access is pipelined. A write to CONTROL,
MARKER_ERRORS or BIST_CONTROL takes effect in the access cycle. A tap write
is registered in the register file and again beside the LMS accumulators,
so the accumulator is loaded at the end of the second cycle after the access
cycle, before ``reg_ack`` rises. A read decodes the address into a
one-hot select in the access cycle, takes the selected value in the next
cycle and copies it into the register that the port reads in the cycle
after that. The early and late marker pulses and the end of each delivered
block are registered once before their counters, so MARKER_ERRORS and BLOCKS
count an event one cycle after the sequencer or the output stage flags it.
With cycles counted as in `Tap timing`_ from the cycle of the word on the
pins, STATUS.traffic changes 4 cycles after the marker that starts traffic
and 4 cycles after the cycle in which traffic ends. MARKER_ERRORS holds a
marker error from 6 cycles after its marker word, and BLOCKS holds a block
from 2 cycles after its last decision word (t_v + 227).
A clearing write to MARKER_ERRORS in the cycle in which a registered marker
error reaches its counter wins.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Setup / hold uncertainty
   * - ``clk_core``
     - 1.111 ns
     - 10 ns
     - 33 ps / 8 ps
   * - ``clk_reg``
     - 8 ns
     - 10 ns
     - 250 ps / 8 ps

The clocks are asynchronous. The SDC bounds each synchronized crossing by
``set_max_delay`` and cuts nothing else between them. In ``shift``
``scan_en`` and ``test_mode`` are 1.

Clock gating
------------

Every gate is an ICG cell behind the wrapper ``clock_gate``, transparent when
``test_mode`` is 1. The bus stages of the top have no gate of their own. Their
registers load only while the condition in the table holds, so synthesis maps
them to flip-flops with an enable.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Gate or enable
     - Open while
   * - strip gate, at the centre of the strip
     - a valid word is in the input stage or wake-up delay, a block is in
       flight, the slice reset pipeline is asserted or draining, or BIST
       runs. It stops every slice and both bus arms.
   * - broadcast stage (enable)
     - a slice beyond the stage is capturing or starting a block
   * - merge stage (enable)
     - a slice beyond the stage is in its output slot
   * - engine datapath (post-filter, metrics, ACS)
     - from the engines' block start, 12 cycles after the registered
       ``seq_block``, to the block's last ACS index
   * - capture, traceback, output buffer, error-sum output
     - each only while it works
   * - SRAM read and write clocks
     - each port's enable

The input register and the wake-up delay are clocked ahead of the strip gate.
The input register takes ``sym_valid``, ``sym_marker`` and ``sym_data`` in
every cycle, without an enable, so each pin drives one register input. The
registered ``sym_valid`` then qualifies the marker and moves the data into
the wake-up delay, which keeps the input stage at 4 cycles.
The wake-up delay gives the strip gate's enable three cycles before the first
word leaves for the broadcast. The enable is registered at the centre and
again beside the gate. The sequencer, LMS and registers run on the core clock
ahead of the strip gate.

Clock tree
----------

``clk_core`` enters at the middle of the west edge. One trunk of buffers
carries it along the north stripe to the centre of the strip, where the strip
gate stands. From there a gated and a free branch each spread as a one-sided
H-tree to a tap over the middle of every slice, so that every tap has the same
wire length and buffer depth. The trunk, the gated tree and the free tree
each run in a row of their own in the north stripe (118, 122 and 114 um),
below the corner where the symbol pins enter at the north edge. A tap drives
its slice's clock pin directly. The top's registers near the slice hang
behind four further buffers and a local tree, because the routed slice's
timing view places its own registers 175 to 251 ps behind its clock pin at
the slow corner. The registers in the south stripe have trees of their own:
from the gate, and from the free branch, a run of buffers goes down the
channel at the centre of the strip to the south stripe, and a one-sided
H-tree there reaches a tap under the middle of every slice. Each south tap
drives three delay buffers instead of four, since the run down adds about one
trunk stage and the south trees are smaller. A local tree thus stays within
one stripe. The free branch serves the input stage, sequencer, LMS, output
stage and registers and has taps only where these lie. Its first two buffers
stand in for the delay of the strip gate. The trunk buffers are fixed in
place once legalized.

The tree builder balances each tap's local tree alone, so a tap with few
registers reaches them earlier than a full one. Once the local trees are
built, each tap whose registers' mean arrival lies more than half a delay
buffer before the latest tap's takes as many more delay buffers as the
difference holds, which brings the taps' means within about 20 ps of each
other. The port registers, spread over gated and free taps, then share one
latency within the port skew bar. After the tree stage the design is
routed globally and the taps are balanced once more against those wires,
this time to the taps' median, a tap later than the median giving up delay
buffers down to its first: at the third pass the tap means, within 24 ps at
the tree, spread over 100 ps at global route. Hold is then repaired on a
second global route, in functional and in shift mode.

The trunk's stage length and driver follow from the wire's resistance and
capacitance and the buffers' delay (``scripts/trunk_stage.py``, which reads
the extraction rules, the tech LEF and the NLDM tables of the PDK). A stage
is a repeater driving its wire and the next repeater's input; its delay is
the buffer's delay at that load plus the wire's Elmore delay, and the slew
at the next input must stay within 60 ps at the typical corner. The path
from the pin to an outermost tap is about 1,930 um. Between neighbours at
the rule's spacing, at the slow corner:

.. list-table::
   :header-rows: 1

   * - Layer and spacing
     - r (ohm/um)
     - c (fF/um)
     - Best stage
     - ps per stage
     - Pin to end tap (ps)
   * - M4, minimum
     - 18.0
     - 0.224
     - BUFx12f, 90 um
     - 55.2
     - 1,227
   * - M4, twice
     - 18.0
     - 0.134
     - BUFx12f, 110 um
     - 51.0
     - 950
   * - M6, minimum
     - 11.9
     - 0.217
     - BUFx12f, 110 um
     - 55.3
     - 1,026
   * - M6, twice
     - 11.9
     - 0.123
     - BUFx12f, 140 um
     - 51.2
     - 753
   * - M6, twice
     - 11.9
     - 0.123
     - BUFx16f, 150 um
     - 56.3
     - 774

The trunk therefore uses ``BUFx12f_ASAP7_75t_L`` every 140 um, routed on M4
or M6 for its east-west runs (M5 and M7 are vertical), which gives about 750 ps
from the pin to the end taps and, with the delay buffers and a local tree
behind a tap, about 990 ps at the registers at the slow corner. Twice the
width is not a legal width on M4 to M7, so the rule widens only the
spacing. The trunk's nets, from the port to the last delay buffer of every
tap, keep twice the minimum spacing on M6 and M7 and four times on M2 to
M5. The global router chooses each net's layers, since a layer range
applies to every clock net alike, and a trial global route with this rule
put most of the east-west runs on M4. At four times the spacing there the
same model gives 50.2 ps a 140 um stage at the slow corner and 47.4 ps of
slew at the typical one, against 51.2 and 44.7 ps on M6, so either layer
was taken to serve. On the routed cluster M4 does not. The grid's via
stacks from the M2 rails to the M5 straps end 0.085 um from the trunk's
M4 track, inside the rule's 0.096 um, so the router drops the run to M2
under each one, and an M4 stage of about 125 um carries about 100 vias.
Those stages take 59 to 75 ps at the slow corner with the derate and
leave 92 to 122 ps of slew at the next buffer, against 47.5 ps for the
stage routed on M6 (runs/tenth_pass.rst). The model leaves out the vias,
including the stacks at each end of a stage. Keeping the trunk off M4
is open.

Coupling on the trunk is the reason for the spacing rule. At the third
pass a trunk segment of 113 um in the crowded north-west of the north
stripe read three times the capacitance of one in the east after
extraction, and the north-west taps came 300 ps after the south ones,
which neither the tree's nor the global route's estimates show, since they
leave coupling out. The rule of the third and fourth passes was written
in a form that ``create_ndr`` does not read (a multiplier must lead with
the asterisk); it only warned and left every spacing at zero, so those
trunks had no spacing rule at all.

At the fourth pass's extraction the north-west
trunk's stages still took 60 to 95 ps against 42 to 47 ps in the east and
south, and the north-east and south taps reached their registers 135 to
237 ps before the north-west ones at the slow corner (117 to 199 ps at the
fast corner). The cluster's routed database therefore takes a repair stage
before the final one. The fifth pass put chains of delay buffers behind
the early taps there; aimed at the latest taps, they moved the slices and
the south stripe 90 to 175 ps later and took setup from -72.9 to -132.5
ps, so from the sixth pass on the routed stage leaves the taps as they are
and repairs the failing paths instead. It measures each corner's
reference register for the port budgets in a session of its own, as
sign-off does. It repairs hold and removal in shift mode in a session of
its own first, then, on that database, slew, setup with 20 ps of margin
and hold in functional mode. It gives the clock buffers whose registers
see more than 70 ps of slew at the slow corner a stronger cell.
Every new cell goes into a free site near where it is wanted, so no placed
cell moves and only the touched nets are routed again. The repairs time
the extracted wires: the flow's repair commands need estimated
parasitics and drop read ones without them, so each routed session makes
placement estimates first and reads the extraction over them; a net that
a repair makes or changes is then timed on its placement estimate until
the final extraction (runs/ninth_pass.rst).

The cells that this repair adds need the detailed router again, and at
the ninth pass the full re-route took about 10 ps of setup back. The last
picoseconds are therefore closed by a third routed stage that only
changes a cell's threshold-voltage flavour, which keeps its outline and
pin shapes and so every wire (runs/tenth_pass.rst). On the extraction of
the re-routed database it moves the clock buffer of a port register that
lies more than 50 ps from the mean arrival one flavour slower or faster,
and the clock buffer of a register with a hold miss one flavour faster,
each only where setup and hold at that buffer's registers keep their
guards; then it speeds up the slowest stage of each path with less than
10 ps of setup, and the driver of each pin within 30 ps of the slew limit.

The slice has one routed stage of the same kind, for hold alone. On the
extraction of the routed slice, each path that misses hold gives one data
cell, nearest its endpoint first, the next slower flavour, where setup
through that cell keeps 10 ps at the slow corner (runs/eleventh_pass.rst).

The gate sits at the centre rather than at the west edge because the strip
takes more than a cycle of insertion delay. The gate's enable comes from the
sequencer and the input stage at the centre, and from there a path back to a
gate clocked at the west edge would have to cross that insertion delay within
one cycle. The enable register stands beside the gate on the delayed clock
like any other register; its path to the gate, whose clock is taken from the
trunk's end, met setup by 40 ps at the slow corner in the third pass's
sign-off. Clocked from the tap itself, in a trial of the tree stage its scan
output reached the next register of its chain 270 ps early.

The slice has one tree from its clock pin at the middle of its north edge,
through the engines' gates to the flip-flops and the SRAMs' gated clocks.
``clk_reg`` has a small tree of its own, built by the flow rather than the
tree builder. Its registers lie between the west edge, where its port is,
and the register file several hundred um east in the north stripe. A
buffer at the port drives a spine of trunk buffers along one row of the
north stripe, and the registers are grouped by squares of 20 um, each group
under a leaf buffer at its centre that hangs on the spine segment above it.
A square with more than 24 registers is dealt west to east onto as many
leaves as it needs (at the sixth pass one square held 43 registers on one
leaf, above the 40 that the project's clock-tree check allows a leaf net).
The tree builder's tree of the third pass left the port's wire to its root
356 um long with no buffer, and gave one leaf registers 360 um apart.

The tree builder does not keep its leaf diameter where a tap's registers
are few and scattered. At the sixth pass one leaf buffer drove six
registers spread over 243 um and a free tap's last delay buffer drove its
one register 192 um away; 50 of 561 clock nets spanned more than 50 um, and
sign-off found 27 register clock pins at up to 256 ps of slew at the
typical corner, against 60 ps. The registers had not moved since
placement. The tree stage therefore checks every clock net once the local
trees are built: a register whose clock pin lies more than 40 um from its
driver moves to a leaf buffer of its own 20 um square. Where the leaf's
driver is a buffer of the tree builder, the square is fed from that
buffer's input net, beside it, so that the moved registers stay at the
leaf's depth; a leaf driven by a trunk cell or a clock gate feeds the
square from the leaf net itself. Repeaters stand every 160 um on the way,
so a square within 160 um of its leaf has one. Fed from the leaf net with
repeaters every 80 um (the seventh pass), the moved registers lay 14 to
131 ps after their tap's mean at the slow corner; fed beside the leaf
buffer, in a trial on the sixth pass's placement, -19.6 to +34.8 ps. The
taps are balanced after this step, on all their registers, and the stage
reports each moved register's offset from its tap's mean.

In shift mode ``test_mode`` holds the strip gate's SE input at 1, and the
timer then passes no clock edge through the kit's ICG cells, whose falling
CLK-to-GCLK arc carries the condition (ENA) + (!ENA * SE). The flow's shift
sessions therefore read the kit's sequential Liberty through a copy without
that condition, made in the build folder; without it, the gated branch and
the slices had no clock in the flow's shift mode (6,930 unconstrained
endpoints on the sixth pass's final database), and hold at the slices'
scan inputs went unrepaired.

Scan
----

Every flip-flop is on a scan chain and no chain mixes clock domains. The
scan flop of the kit inverts, so a chain passes an odd or even number of
inversions, which the scan shift simulation counts. A slice has four chains,
stitched by location after placement, each from ``scan_in[k]`` to
``scan_out[k]`` on the west edge.

The cluster has 16 chains on ``clk_core`` and one on ``clk_reg``.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Chain
     - Order
   * - 0
     - ``scan_in[0]``, core reset synchronizer, chain 0 of slice 0, chain 0
       of slice 1, top flops, ``scan_out[0]``
   * - 4p + k (1 to 15)
     - ``scan_in[4p+k]``, chain k of slice 2p, chain k of slice 2p + 1, top
       flops, ``scan_out[4p+k]``
   * - 16
     - ``scan_in[16]``, ``clk_reg`` reset synchronizer, top ``clk_reg``
       flops, ``scan_out[16]``

The RTL connects the slices and the synchronizers in this order, and the
flow stitches the top's flops by location behind them. The kit has no scan
flop with an asynchronous clear, so each reset synchronizer has a
multiplexer ahead of its first stage that takes ``scan_in`` while
``scan_en`` is 1. When ``test_mode`` is 1 each reset synchronizer passes its
reset pin straight through, so that a pattern shifting through a
synchronizer does not clear its domain. No chain ends on the first stage of
a synchronizer. Since a synchronizer's stages are one packed vector, a
first-stage bit of a synchronizer several bits wide is named ``stage[1]``
and up as well as ``stage[0]``, so the stitching keeps every flop named as
a synchronizer stage off the end of a chain.

Each slice chain ends in a lockup latch (``DLLx1``, open while ``clk_core``
is low) ahead of ``scan_out[k]``, because the next register of the chain
lies on another branch of the top's tree, either in the next slice or in
the top. The next register then sees a new bit half a cycle after the
slice's clock edge, so hold across the boundary in shift mode holds for
any skew between the branches below half the shift period. The latch adds
no shift cycle. The paths from the ``scan_in`` ports into the slices'
first flops have no such latch, since the tester drives them, and take
hold buffers in the top.

Timing views of the slice
-------------------------

The top times each slice through Liberty views, written one corner a
session from the routed slice. They are characterized on the final
extraction, read back from SPEF in the view session, because
``extract_parasitics`` alone leaves the timer with pin loads only: the
views of the fourth pass and the routed repair were written so, and gave
hold at the slice's inputs about 41 ps short and a clock tree of 150 ps
for 196 at the fast corner. ``write_timing_model`` also removes every
timing derate before it characterizes, so the views carry nominal internal
delays. The flow's sessions therefore give the slices' clock pins the
clock's uncertainty plus the largest derate of the slice's input checks:
63 ps for setup (33 plus 29.3 at the slow corner) and 34 ps for hold (8
plus 25.6 at the slow corner, 15.2 at the fast one). A pin's uncertainty
replaces the clock's for both checks, so both are set. Sign-off's
constraints leave this margin out, because its constraint check reads a
pin's uncertainty as one of every clock and ``clk_reg`` must keep 250 ps
of setup uncertainty. Sign-off thus times the slices' inputs through the
views without the derate, and flat timing of both netlists, which derates
the slices' paths itself, is the check of those paths.

BIST
----

A BIST request comes from a rising edge on ``bist_start`` or a write of 1 to
BIST_CONTROL.start. A write makes the request in its access cycle. A
``bist_start`` edge makes it in the ``clk_core`` cycle that begins at the
second ``clk_core`` edge after the ``clk_reg`` edge that samples it.

Marker words on the pins from two cycles before the request on are ignored,
which for ``bist_start`` means from the word sampled by the first
``clk_core`` edge after the ``clk_reg`` edge that samples the pin. Their
blocks are dropped without ``dec_valid``. ``bist_done`` falls at the second
``clk_reg`` edge after the request cycle. That is two ``clk_reg`` cycles after
the edge that samples ``bist_start``, and for a write it is before the
write's ``reg_ack`` rises.

BIST starts in the second cycle after the request or in the cycle in which
the last accepted block has its last decision word on the pins, whichever is
later. It runs the march below on all 48 SRAMs at once. The march ends 407
core cycles after BIST starts, and the fail level holds the result from that
cycle on. The BIST control stays in its FINISH state for that cycle and the
next, and the run ends in the cycle after them, 409 cycles after BIST
starts. In that cycle STATUS.bist_busy falls and STATUS.bist_done rises, so a
STATUS read between a request and the end of its run shows the run as busy
or as done, never as neither. Markers are ignored until that cycle, which at
the pins means that marker words are taken again from three cycles before
the end, and traffic resumes at the first of them as a first block.
``bist_done`` rises at the second ``clk_reg`` edge after the end, with
``bist_fail`` high if any SRAM failed.

The two result levels cross to ``clk_reg`` through separate synchronizer
flops, and their maximum delay lets one arrive up to a core cycle after the
other. Each level therefore changes only while the other has been steady for
two core cycles. The fail level takes the result two cycles before the done
level rises, and it is cleared, for a new run or by ``rst_core_n``, two
cycles after the done level has fallen. ``bist_done`` and ``bist_fail``
then change together at the pins in every case.

The march is ascending w0; ascending r0 w1; ascending r1 w0; descending r0 w1;
descending r1 w0; ascending r0, with all-zero and all-one words.

Floorplan
---------

The die is a strip. From 30,000 cells at about 0.14 um2 each, with 15 %
growth through scan, repair and the tree, a slice needs about 4,800 um2 of
cells and 1,404 um2 of SRAM (six of 8.36 x 28.0 um). At 54 % utilization that
gives a core of about 11,500 um2, first taken as 125 x 92 um. The cluster is
then a north stripe of 15 um for the broadcast bus, the slices, a south stripe
of 12 um for the merge, 10 um channels between slices and a 30 um west block,
about 1,105 x 124 um with a ratio of about 8.9. The outline is fixed at RTL
freeze from the slice's measured utilization.

The first synthesis gave 70,300 cells for the slice, 9,150 um2 with scan
flops, so the planned size is corrected to the measured one. At 54 % the slice
then needed a core of (9,150 + 1,404) / 0.54 = 19,540 um2. The height of 92 um
is kept for the SRAM column, which gave a die of 215 x 92 um for the first
pass to GDS.

A trial global route of the cluster with the planned 15 um north stripe
overflowed where the bus leaves the stripe for the slices, so the stripes are
24 um north and 16 um south. The cluster of the first pass is 30 um of west
block, eight slices of 215 um and seven channels of about 10 um, 1,821 x
132 um with a ratio of 13.8.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

After the clock tree and the repairs at global route, the slice holds
10,011 um2 of cells and 1,404.5 um2 of SRAM in a core of 19,077 um2, which is
59.8 %. At 54 % the core must be (10,011 + 1,404.5) / 0.54 = 21,140 um2. With
the core 89.84 um high (a 92 um die with 1.08 um margins), it is 235.3 um wide,
and the die is taken as 237.6 x 92 um, a whole number of M5 pitches and
placement sites. The cluster then measures 30 + 8 x 237.6 + 7 x 10 + 1.2 =
2,002 um by 16 + 92 + 24 = 132 um, a ratio of 15.2 with channels of 10 um.
The die areas proposed for the freeze are 0.0219 mm2 for the slice and
0.264 mm2 for the cluster. The first pass to GDS still uses the 215 um slice.

Inside a slice the six SRAMs stand in a double column at the centre, three
high with 2 um halos. Engine 0's SRAMs have their pins facing west and engine
1's are mirrored to face east. The window buffers are at the top of the
column and the survivor SRAMs at the bottom, following the data from the
north edge to the south. The broadcast pins of the slice are on its north
edge, and its decision and error pins on its south edge.

Slices route signals on M1 to M6 and the top on M1 to M7. M8 and M9 carry
power only.

The cluster's global route gives the worst 5 % of nets by slack first claim
on the tracks and weighs wire resistance in their layer assignment. The
core reset runs about 940 um from its synchronizer at the west pins to the
reset control at the centre of the north stripe within one core cycle.
With the router's default assignment that wire lay on M2, at more than twice
the resistance of M4, and its last branch went round the crowded centre of
the north stripe by way of the south stripe: at the eleventh pass's global
route the path missed setup by 283.8 ps at the slow corner, and with the
option it met with 6.2 ps to spare.

Power plan
----------

The slice grid has M1 and M2 rails and M5 and M6 straps, with its supply pins
on M6. The M5 straps stand every 5.4 um, where the rows beside the SRAM
column would end about 4.3 um past their last via stack, because the next
strap position falls in the SRAM halo. A second set every 21.6 um therefore
puts a VSS and VDD pair 0.2 um inside the west row ends and 0.35 um inside
the east row starts. The top adds M7 straps over the slices and the stripes, and an M8 and
M9 mesh fed from bumps on a 50 um pitch, VDD and VSS alternating. The limit
of 3 % static drop at 1.25 times full load is 2.4 % at the full-load workload,
shared as 0.4 % inside the slice and 2.0 % in the top.

In the analysis at the top a slice draws its current at the middle of each
of its M6 pin strips. Over each slice the top's M7 straps are therefore the
slice's own, 5.4 um apart, with a VDD and a VSS strap centred 0.432 um on
either side of that middle; elsewhere M7 straps stand 5.4 um apart too. The
M8 and M9 mesh has a VDD and a VSS strap of 1.6 um every 5 um. At the third
pass, with M7 straps 10.8 um apart over the slices as elsewhere and the mesh
every 10 um, the drop was 3.7 % (VDD) and 3.9 % (VSS): up to 6 um of pin
strip carried each strip's current to the nearest strap, and the mesh
spread it from bumps that stand 100 um apart for each net along a row.

Power by load
~~~~~~~~~~~~~

Power is taken at the typical corner on the final netlists and extracted
wires, with each cell's activity from a gate-level run of the bench's
workload (``make power POWER_STAGE=6_final``). Full load is the workload
case, half load the case with valid data on alternate blocks, and idle the
clock running without valid data. An SRAM counts 3 mW when active and 0.2
mW when disabled, from the runs' enable counts, and no SRAM is enabled in
the idle window. The SRAM has a typical Liberty view only, so every figure
is an estimate. The figures below come from the final databases of the
eleventh pass (the cluster after its functional ECO and re-route), run
with commit 281c466.

.. list-table::
   :header-rows: 1

   * - Load
     - Slice cells (mW)
     - Top cells (mW)
     - SRAMs (mW)
     - Cluster (mW)
     - Cells, % of full load
     - Limit
   * - full
     - 36.64
     - 21.97
     - 55.80
     - 370.92
     - 100
     -
   * - half
     - 19.91
     - 16.94
     - 34.98
     - 211.21
     - 55.9
     - 60 %
   * - idle
     - 0.27
     - 3.92
     - 9.60
     - 15.67
     - 1.9
     - 15 %

The cluster's figure counts eight slices at slice 3's cell power.

The static drop per rail at each load comes from ``make ir``: each cell
draws its power from the runs above, the slice is fed where the top's M7
straps meet its M6 pins and the top at the points of the committed bump
plan, and the drop at 1.25 times full load is 1.25 times that at full load,
since the grid is linear. The wires take each metal's resistance from the
kit's extraction rules and the vias the flow's values, since the rules give
none. The levels' drops add. The figures come from the eleventh pass's
final databases (the cluster after its functional ECO and re-route) with
the analysis of commit 281c466 (``make ir``).

.. list-table::
   :header-rows: 1

   * - Rail
     - Level
     - Full
     - Half
     - Idle
     - 1.25 x full
     - Limit
   * - VDD
     - slice
     - 0.234 %
     - 0.128 %
     - 0.015 %
     - 0.293 %
     -
   * - VDD
     - top
     - 1.568 %
     - 0.875 %
     - 0.210 %
     - 1.960 %
     -
   * - VDD
     - sum
     - 1.802 %
     - 1.003 %
     - 0.225 %
     - 2.253 %
     - 3 %
   * - VSS
     - slice
     - 0.207 %
     - 0.121 %
     - 0.017 %
     - 0.259 %
     -
   * - VSS
     - top
     - 1.563 %
     - 0.872 %
     - 0.322 %
     - 1.953 %
     -
   * - VSS
     - sum
     - 1.770 %
     - 0.993 %
     - 0.338 %
     - 2.212 %
     - 3 %

The sum meets the limit on both rails by this count, in which an SRAM
draws 3 mW only in the cycles in which it is enabled (55.8 mW for the 48
at full load); with all 48 active at 3 mW, as the requirements' full load
has them, the SRAMs draw 144 mW, 88.2 mW more, and this analysis does not
show the limit met. Sign-off judges each level at full load, on the workload's
steady traffic, the slice fed over its whole pin shapes and the top at
the bump plan's points, with each slice at the power of its own sign-off
run (61.08 mW). It puts the eleventh pass's slice at 0.27 % (VDD) and
0.26 % (VSS), within its 0.4 % share, and the top at 2.40 % (VDD) and
2.42 % (VSS) on 511 mW, over its 2.0 % share: in that analysis each
slice's current enters the top's grid along one line at the slice's
middle, and the drop there rises with the line's distance from the
nearest bump column. The two levels then add to 2.68 % at full load and
3.35 % at 1.25 times full load, against the 3 % limit; this is an open
miss of the design (signoff/pending).
