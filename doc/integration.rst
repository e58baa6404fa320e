Manatee-MLSE integration
========================

``mlse_cluster`` is a hard block of 2,002 x 132 um in ASAP7, built for
900 MHz at the slow corner (SS, 0.63 V, 100 C). It is placed between the
carrier-recovery cluster on its north edge and the FEC decoder on its south
edge, and holds eight hardened ``mlse_slice`` partitions in a row from west
(slice 0) to east (slice 7). The block is delivered as GDS, LEF, Liberty per
corner, netlist, SPEF and SDC (``make handoff``). What is seen at the ports
and registers is given in the interface description, and the function
behind it in the specification.

**The cluster is not signed off.** The misses are listed under `Open
items`_.

Outline and pins
----------------

The origin is the south-west corner of the die. The die is 2,001.98 um
long, made of a west block of 30 um, eight slices of 237.6 um and seven
channels of 10 um, with a margin of 1.08 um at the core's edge. It is
132 um high, with the south stripe (16 um), the slices (92 um) and the north
stripe (24 um) from south to north. Signals route on M1 to M7 inside the
outline and the supply mesh covers it on M8 and M9. The abstract blocks
every occupied layer over the whole outline, so no chip wire crosses the
cluster.

Every signal pin is a piece of wire 0.032 um wide and 0.256 um long that
touches the edge, in the layer's own direction, centred on the nearest
track (64 nm on M6 and M7). The pins of a row are spread evenly from the
first position to the last, in the order given. Positions are in um from
the origin, before the snap to the track.

North edge, M7, from west to east:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Pins
     - x (um)
     - Pitch (um)
   * - ``sym_valid``
     - 900.99
     -
   * - ``sym_marker``
     - 902.37
     -
   * - ``sym_data[0]`` to ``sym_data[71]`` (X)
     - 903.75 to 1,001.68
     - 1.379
   * - ``sym_data[72]`` to ``sym_data[143]`` (Y)
     - 1,003.06 to 1,100.99
     - 1.379

South edge, M7, from west to east:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Pins
     - x (um)
     - Pitch (um)
   * - ``dec_valid``
     - 985.99
     -
   * - ``dec_data[0]`` to ``dec_data[47]``
     - 986.62 to 1,015.99
     - 0.625

West edge, M6, from south to north:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Pins
     - y (um)
     - Pitch (um)
   * - ``scan_in[0]`` to ``scan_in[16]``
     - 4.00 to 33.09
     - 1.818
   * - ``scan_out[0]`` to ``scan_out[16]``
     - 34.91 to 64.00
     - 1.818
   * - ``clk_core``
     - 66.00
     -
   * - ``clk_reg``, ``rst_core_n``, ``rst_reg_n``, ``scan_en``,
       ``test_mode``
     - 68.00 to 72.00
     - 1.000
   * - ``bist_done``, ``bist_fail``, ``bist_start``, ``reg_ack``
     - 74.00 to 76.00
     - 0.667
   * - ``reg_addr[0]`` to ``reg_addr[11]``
     - 76.67 to 84.00
     - 0.667
   * - ``reg_rdata[0]`` to ``reg_rdata[31]``
     - 84.67 to 105.33
     - 0.667
   * - ``reg_req``
     - 106.00
     -
   * - ``reg_wdata[0]`` to ``reg_wdata[31]``
     - 106.67 to 127.33
     - 0.667
   * - ``reg_write``
     - 128.00
     -

The east edge has no pins. The symbol pins are registered at the centre of
the north stripe, each pin driving one register input without an enable.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period in ``func``
     - Period in ``shift``
     - Setup / hold uncertainty
   * - ``clk_core``
     - ``clk_core``
     - 1.111 ns (900 MHz)
     - 10 ns
     - 33 ps / 8 ps
   * - ``clk_reg``
     - ``clk_reg``
     - 8 ns (125 MHz)
     - 10 ns
     - 250 ps / 8 ps

The two clocks are asynchronous to each other in both modes and may come
from unrelated sources. Inside the cluster every crossing between them
passes a two-stage synchronizer or is held stable by the register port's
handshake, and each is bounded to 1,111 ps by ``set_max_delay``.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Use
   * - ``func``
     - 0
     - 0
     - normal operation and BIST
   * - ``shift``
     - 1
     - 1
     - scan shift, both clocks at 100 MHz

Each mode holds ``scan_en`` and ``test_mode`` by case analysis. With
``test_mode`` at 1 every clock gate is transparent and the reset
synchronizers are bypassed.

Clock at the pin
~~~~~~~~~~~~~~~~

The chip delivers each clock at its pin with the period above and the
constraints' default waveform (50 % duty cycle). The clock uncertainty is
the only allowance for the clock's jitter at the pin, so jitter and any
margin of the chip's own must stay within 33 ps (setup) and 8 ps (hold) on
``clk_core`` and 250 ps and 8 ps on ``clk_reg``. Every input, the clocks
included, is taken as driven by a ``BUFx4_ASAP7_75t_R``.

``clk_core`` enters at the middle of the west edge and reaches the strip
through one trunk along the north stripe to the strip gate at the centre.
The port budgets below count from the mean clock arrival at the cluster's
registers, so the chip's tree must bring ``clk_core`` to the pin earlier
than to the neighbours' facing registers by the cluster's insertion delay.
The hand-off Liberty views (slow, fast and typical, from the ``func``
constraints) include that delay in their arcs. They carry no on-chip
derate, because ``write_timing_model`` removes it before it characterizes,
so the chip's timing must add its own margin at the cluster's clock pins.
The measured insertion delays:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
     - Run
   * - ``clk_core`` pin to the top's registers
     - 1,239.6 to 1,412.6 ps (mean 1,304.8 ps)
     - 859.5 to 976.9 ps (mean 896.0 ps)
     - sixth pass, ``make clock-tree-mlse_cluster``
   * - ``clk_core`` pin to the slices' clock pins
     - 1,088.7 to 1,097.4 ps
     - 762.0 to 769.8 ps
     - sixth pass, ``make clock-tree-mlse_cluster``
   * - ``clk_reg`` pin to its registers
     - 89.1 to 454.7 ps
     - 53.5 to 329.4 ps
     - sixth pass, ``make clock-tree-mlse_cluster``

Port budgets
~~~~~~~~~~~~

An input delay is the part of the cycle that lies outside the cluster,
counted from the mean clock arrival at the cluster's registers at each
corner. With a maximum of 500 ps and a minimum of 0 on ``sym_*``, data
launched on that edge must reach the pin between 0 and 500 ps after it. An
output delay is the time left outside the cluster, so ``dec_*`` reaches its
pins at most 1,111 - 445 = 666 ps after the edge, and changes no earlier than
the edge itself. Every output is loaded with 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 44 12 22 22

   * - Ports in ``func``
     - Clock
     - Input delay, min / max
     - Output delay, min / max
   * - ``sym_valid``, ``sym_marker``, ``sym_data``
     - ``clk_core``
     - 0 / 500 ps
     -
   * - ``dec_valid``, ``dec_data``
     - ``clk_core``
     -
     - 0 / 445 ps
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``,
       ``bist_start``
     - ``clk_reg``
     - 0 / 4,000 ps
     -
   * - ``reg_ack``, ``reg_rdata``, ``bist_done``, ``bist_fail``
     - ``clk_reg``
     -
     - 0 / 4,000 ps
   * - ``scan_en``, ``test_mode``, ``scan_in[15:0]``
     - ``clk_core``
     - 0 / 555.5 ps
     -
   * - ``scan_out[15:0]``
     - ``clk_core``
     -
     - 0 / 555.5 ps
   * - ``scan_in[16]``
     - ``clk_reg``
     - 0 / 4,000 ps
     -
   * - ``scan_out[16]``
     - ``clk_reg``
     -
     - 0 / 4,000 ps
   * - ``rst_core_n``, ``rst_reg_n``
     - none
     - at most 1,111 ps from the pin, no hold check
     -

.. list-table::
   :header-rows: 1
   :widths: 44 12 22 22

   * - Ports in ``shift``
     - Clock
     - Input delay, min / max
     - Output delay, min / max
   * - ``sym_*``, ``rst_core_n``, ``scan_en``, ``test_mode``,
       ``scan_in[15:0]``
     - ``clk_core``
     - 0 / 4,000 ps
     -
   * - ``dec_*``, ``scan_out[15:0]``
     - ``clk_core``
     -
     - 0 / 4,000 ps
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``,
       ``bist_start``, ``rst_reg_n``, ``scan_in[16]``
     - ``clk_reg``
     - 0 / 4,000 ps
     -
   * - ``reg_ack``, ``reg_rdata``, ``bist_done``, ``bist_fail``,
       ``scan_out[16]``
     - ``clk_reg``
     -
     - 0 / 4,000 ps

Sign-off holds the registers that face the ports of one clock within
55.6 ps of the mean (5 % of the core period), so one budget holds for every
port of a group. After the routed repair that skew was 32.5 ps on
``clk_core`` at the slow corner. The symbol inputs have the narrowest
window. On about 1.5 ns of insertion delay, 5 % OCV takes about 75 ps from
each side, so the input budget of 0 to 500 ps is met only with the input
registers at the pins or a shorter tree.

Resets
------

Both resets are active low. Each is asserted asynchronously and released
through a two-stage synchronizer in its own clock domain, so the chip may
release it at any time. The released core reset reaches the slices as a
synchronous reset through a pipeline of two registers in the west block and
one per broadcast stage.

.. list-table::
   :header-rows: 1
   :widths: 14 12 20 54

   * - Reset
     - Domain
     - Minimum length
     - Effect of this reset alone
   * - ``rst_core_n``
     - ``clk_core``
     - 32 ``clk_core`` cycles with the clock running
     - Every core register, the LMS taps and all blocks in flight are
       cleared, and ``dec_valid`` stays low until new traffic. The core is
       ready from the 16th rising edge of ``clk_core`` after ``rst_core_n``
       rises. Until then markers are ignored and register requests are
       held. A ``bist_start`` edge that ``clk_reg`` samples before the core
       is ready requests nothing, and every edge sampled from then on is a
       request. ``bist_done`` and ``bist_fail`` are low from the second
       ``clk_reg`` edge after the second ``clk_core`` edge of the reset, and
       stay low until a BIST run ends.
   * - ``rst_reg_n``
     - ``clk_reg``
     - 4 ``clk_reg`` cycles with the clock running
     - ``reg_ack`` goes low and ``reg_req`` is ignored until 3 ``clk_reg``
       cycles after the release. ``bist_done`` and ``bist_fail`` are low
       from the first ``clk_reg`` edge of the reset until the third
       ``clk_reg`` edge after the release. A result that ``bist_done`` shows
       at the first edge of the reset stays off the pins until a later run
       ends. A run that is running at the reset, or ends during it, shows
       its result as usual, at the second ``clk_reg`` edge after its end,
       but not before the third ``clk_reg`` edge after the release. STATUS
       keeps the earlier result. A ``bist_start`` edge during the reset, or first
       sampled by one of the first three ``clk_reg`` edges after the
       release, requests nothing, and a pin still high then needs a new
       edge. Traffic and the core registers are not affected.

Thirty-two core cycles cover the synchronizer, the slice reset pipeline and
two ``clk_reg`` cycles for the acknowledge path. Both resets may be
asserted together, in any order and with any overlap. Once ``rst_core_n``
is asserted, the decision word due at the next rising edge of ``clk_core``
still leaves, and ``dec_valid`` and ``dec_data`` are zero from the edge after
it. The host's duties around each reset (a request repeated or kept stable)
are given in the interface description, Register port handshake, and the
specification, Resets.

In ``func`` the path from each reset pin is bounded to one core cycle with
no hold check. With ``test_mode`` at 1 each synchronizer passes its reset
pin straight through, so that a pattern shifting through a synchronizer
does not clear its domain. In ``shift`` the resets are therefore timed as
data against the shift clocks (see `Port budgets`_).

Power
-----

``VDD`` and ``VSS`` are pins on M9, the top metal. The grid below them has
M1 and M2 rails, M5 and M6 straps every 5.4 um for the top's own cells, M7
straps every 5.4 um over the whole strip (over each slice a VDD and a VSS
strap of its own either side of its M6 pin strips), and an M8 and M9 mesh
with a 1.6 um VDD and VSS strap every 5 um. The slices bring their supply
up on M6.

Supply enters from bumps over the cluster, VDD and VSS alternating along
rows and columns with VDD at the south-west corner. The committed bump plan:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - pitch
     - 50 um
   * - pad
     - 16 x 16 um
   * - grid
     - 40 columns x 3 rows, centred on the die, rows at y = 16, 66 and
       116 um
   * - bumps
     - 120 (60 VDD, 60 VSS)
   * - feed points in the IR analysis
     - 540 VDD and 600 VSS, on M9 over each pad

The plan is generated by ``make bump-sources`` from the final database,
and ``make signoff`` fails if it differs from the committed one.

IR drop
~~~~~~~

The limit is 3 % static drop per rail at 1.25 times full-load power, which
is 2.4 % at the full-load workload. The drops of the two levels add, so the
whole of it is shared between the slice (0.4 %) and the top (2.0 %). The
analysis holds every bump pad at the nominal supply, so nothing of the 3 %
is left for the chip, and the drop in the package and above the pads must
come out of the chip's own budget.

.. list-table::
   :header-rows: 1

   * - Level
     - Limit
     - VDD
     - VSS
     - Run
   * - slice
     - 0.4 %
     - 0.27 %
     - 0.26 %
     - slice rebuilt from synthesis, sign-off at 340ce16
   * - top
     - 2.0 %
     - 2.40 %
     - 2.42 %
     - eleventh pass after the functional ECO, cluster sign-off at
       281c466
   * - sum
     - 2.4 %
     - 2.67 %
     - 2.68 %
     -

Sign-off takes each level at full load, on the workload's steady traffic;
it counts each slice in the top at the power of the slice's own run
(61.08 mW), 511 mW for the cluster. The top misses its share, and the sum
at 1.25 times full load is 3.34 % (VDD) and 3.35 % (VSS) against 3 %: an
open miss (signoff/pending). In that analysis each slice's current enters
the top's grid along one line at the slice's middle; the drop there rises
with the line's distance from the nearest bump column (1.53 % to 2.42 %),
while the top's own cells drop at most 1.16 %. The project's own analysis
(``make ir``, the specification's Power plan) counts each SRAM at 3 mW
only in its enabled cycles, 370.92 mW in all, and gives 2.25 % (VDD) and
2.21 % (VSS) at 1.25 times full load; with every SRAM active, as the
requirements' full load has it, that count does not hold.

Scan
----

Every flip-flop is on one of 17 chains and no chain mixes clock domains.
Chains 0 to 15 shift on ``clk_core`` and chain 16 on ``clk_reg``, each
from ``scan_in[k]`` to ``scan_out[k]``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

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

The core chains hold 3,731 to 3,736 flops and chain 16 holds 75 (the
eleventh pass's routed cluster after its functional ECO). The slices have
chains of 1,731 and 1,732 flops.

During shift ``scan_en`` and ``test_mode`` are held at 1 and both clocks
run at 100 MHz through their functional pins. Every slice chain ends in a
lockup latch (``DLLx1``, open while ``clk_core`` is low) ahead of the
slice's ``scan_out[k]``, so hold across the slice boundary holds for any
skew below half the shift period. The paths from the ``scan_in`` pins
into the slices have no latch and take hold buffers in the top. The kit's
scan flop inverts, so the polarity at each ``scan_out`` must be taken from
the netlist. The constraints time ``func`` and ``shift`` only, so a capture
cycle with ``test_mode`` at 1 and ``scan_en`` at 0 is not timed.

BIST
----

BIST runs a march on all 48 SRAMs at once, in ``func`` on ``clk_core``. A
rising edge on ``bist_start`` or a write of 1 to BIST_CONTROL.start requests
it. Both together give one run, and a request while BIST runs is ignored. A
write makes the request in its access cycle, and a ``bist_start`` edge in the
``clk_core`` cycle that begins at the second ``clk_core`` edge after the
``clk_reg`` edge that samples it.

#. Marker words on the pins from two cycles before the request on are
   ignored, and their blocks are dropped without ``dec_valid``.
   ``bist_done`` falls at the second ``clk_reg`` edge after the request
   cycle.
#. BIST starts in the second cycle after the request or in the cycle in
   which the last accepted block has its last decision word on the pins,
   whichever is later. The march ends 407 core cycles after BIST starts,
   and the run ends two cycles later, 409 cycles after BIST starts.
#. In the cycle in which the run ends, STATUS.bist_busy falls and
   STATUS.bist_done rises, so STATUS shows a requested run as busy until it
   shows it as done. ``bist_done`` rises at the second ``clk_reg`` edge
   after the end, with ``bist_fail`` high if any SRAM failed. Both stay
   until the next request or reset, and change together at the pins.
#. Marker words on the pins are taken again from three cycles before the
   end, and traffic resumes at the first of them as a first block.

``bist_start``, ``bist_done`` and ``bist_fail`` are on ``clk_reg``. The same
result is read from STATUS (``bist_busy``, ``bist_done``, ``bist_fail``) and
per SRAM from BIST_FAIL_LO and BIST_FAIL_HI (interface description,
Registers). The march is given in the specification, BIST.

Register port
-------------

The register port is a four-phase request and acknowledge handshake on
``clk_reg`` with a 12-bit byte address and 32-bit data.

#. The host drives ``reg_addr``, ``reg_write`` and ``reg_wdata`` and raises
   ``reg_req``, holding them stable while ``reg_req`` is high.
#. The access is performed once in ``clk_core``.
#. ``reg_ack`` rises, with ``reg_rdata`` valid after a read.
#. The host lowers ``reg_req``, and then ``reg_ack`` falls.

When the core is ready, ``reg_ack`` rises within 12 ``clk_reg`` cycles of
``reg_req`` rising and falls within 12 cycles of ``reg_req`` falling. A new
request may start only after ``reg_ack`` has fallen. Unlisted addresses read
as zero, ignore writes and are acknowledged. The register map and the
outcome of requests that meet are in the interface description, Registers
and Requests that meet.

Open items
----------

Figures come from the slice's sign-off at commit 340ce16 on the slice
rebuilt from synthesis (runs/port_reset_eco.rst), and from the cluster's
sign-off at commit 281c466 on the final database of the eleventh pass
after the functional ECO and its re-route (runs/functional_eco.rst), with
the project's own checks on the same databases. The cluster's sign-off
passes every check but the top's static drop, which is a listed miss.
That cluster has the register port of e4afe7a, whose fault the RTL of
97c5515 mends (a BIST result can come back on the pins after a port
reset); no cluster with the mend has been laid out and signed off.

.. list-table::
   :header-rows: 1
   :widths: 22 14 44 20

   * - Item
     - Limit
     - Latest figure
     - Run
   * - cluster sign-off, static drop of the top (listed miss)
     - 2.0 % at full load
     - 2.40 % (VDD), 2.42 % (VSS) at the slices' current entry lines;
       3.35 % with the slice's share at 1.25 times full load, against 3 %
     - cluster sign-off at 281c466
   * - flat timing of both netlists
     - 0 ps or more
     - ``func``: setup -11.6 ps (SS, TNS -262.1 ps) at the symbol-input
       registers; hold passes in both modes (+1.9 ps at FF); the paths
       between the levels pass
     - ``make flat-timing``, ``make flat-timing-shift`` on the databases
       of 281c466's sign-off

The hold at the symbol inputs, a listed miss at the tenth pass, passes
on this database (+7.2 ps at FF in both modes), as do setup (+11.1 ps at
SS), the port skew of ``clk_core``, signal and clock slew, shift-mode hold
into the slices and removal in shift.
