Manatee-MLSE interface
======================

This is the description of the cluster as seen at its ports and registers.
The function behind it, and the rules for markers, windows and latency, are in
the specification.

Cluster ports
-------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 12 48

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 900 MHz, 100 MHz in shift.
   * - ``clk_reg``
     - in
     - 1
     -
     - Register-port clock, 125 MHz, 100 MHz in shift. Asynchronous to
       ``clk_core``.
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Core reset, low active.
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - Register-port reset, low active.
   * - ``sym_valid``
     - in
     - 1
     - ``clk_core``
     - The word on ``sym_data`` is valid.
   * - ``sym_marker``
     - in
     - 1
     - ``clk_core``
     - The valid word carries the first symbol of a block.
   * - ``sym_data``
     - in
     - 144
     - ``clk_core``
     - Six symbols of X (bits 71:0) and six of Y (bits 143:72), lane l at
       offset 12 l, I in bits 5:0 and Q in bits 11:6 of a lane.
   * - ``dec_valid``
     - out
     - 1
     - ``clk_core``
     - The word on ``dec_data`` is valid.
   * - ``dec_data``
     - out
     - 48
     - ``clk_core``
     - Six X decisions (bits 23:0) and six Y decisions (bits 47:24), lane l
       at offset 4 l, code {Iidx, Qidx}. Zero while ``dec_valid`` is low.
   * - ``reg_req``
     - in
     - 1
     - ``clk_reg``
     - Request of the four-phase handshake.
   * - ``reg_write``
     - in
     - 1
     - ``clk_reg``
     - 1 for a write, 0 for a read. Stable while ``reg_req`` is high.
   * - ``reg_addr``
     - in
     - 12
     - ``clk_reg``
     - Byte address, stable while ``reg_req`` is high.
   * - ``reg_wdata``
     - in
     - 32
     - ``clk_reg``
     - Write data, stable while ``reg_req`` is high.
   * - ``reg_ack``
     - out
     - 1
     - ``clk_reg``
     - Acknowledge of the handshake.
   * - ``reg_rdata``
     - out
     - 32
     - ``clk_reg``
     - Read data, valid while ``reg_ack`` is high after a read.
   * - ``bist_start``
     - in
     - 1
     - ``clk_reg``
     - A rising edge requests BIST.
   * - ``bist_done``
     - out
     - 1
     - ``clk_reg``
     - High from the end of a BIST run until the next request or reset.
       After ``rst_core_n`` it stays low until a later run ends. After
       ``rst_reg_n`` it shows a run that was running at the reset or ended
       during it, and keeps a result that was already there off the pin
       until a later run ends (specification, Resets).
   * - ``bist_fail``
     - out
     - 1
     - ``clk_reg``
     - With ``bist_done``: some SRAM failed. Low while ``bist_done`` is
       low.
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable.
   * - ``test_mode``
     - in
     - 1
     -
     - Test mode: clock gates transparent, reset synchronizers bypassed.
   * - ``scan_in``
     - in
     - 17
     -
     - Chain inputs, 0 to 15 on ``clk_core``, 16 on ``clk_reg``.
   * - ``scan_out``
     - out
     - 17
     -
     - Chain outputs.

Symbol and decision streams
---------------------------

A block is 16 valid words on ``sym_data``, the first carrying
``sym_marker``. Its 16 decision words leave on ``dec_data`` in 16 consecutive
cycles, starting exactly 210 core cycles after the cycle in which its marker
word was on the pins. Blocks leave in the order in which they arrived. The
port has no backpressure: every word on ``sym_data`` with ``sym_valid`` high
is taken in its cycle.

Register port handshake
-----------------------

#. The host drives ``reg_addr``, ``reg_write`` and ``reg_wdata`` and raises
   ``reg_req`` in the same or a later ``clk_reg`` cycle.
#. The access is performed once in ``clk_core``.
#. ``reg_ack`` rises. After a read, ``reg_rdata`` holds the data while
   ``reg_ack`` is high.
#. The host lowers ``reg_req``.
#. ``reg_ack`` falls. Only then may the host raise ``reg_req`` again.

When the core is ready, ``reg_ack`` rises within 12 ``clk_reg`` cycles of
``reg_req`` rising and falls within 12 cycles of ``reg_req`` falling.
``reg_rdata`` is zero while ``reg_ack`` is low and after a write. Unaligned
addresses are unlisted addresses, and the write-only BIST_CONTROL reads as
zero.

``reg_req`` is ignored while ``rst_reg_n`` is asserted. A request that had
not been acknowledged when ``rst_reg_n`` was asserted is repeated by the host
after the release. A request still high at the release is taken as a new
request, so a host that keeps ``reg_req`` high through the reset must keep its
address and data too.

A core reset does not repeat a request whose ``reg_ack`` reached the pin
before ``rst_core_n`` was asserted. For a request acknowledged during the
reset either outcome is allowed.

Once ``rst_core_n`` is asserted, the decision word due at the next rising
edge of ``clk_core`` still leaves, and ``dec_valid`` and ``dec_data`` are zero
from the edge after it.

Registers
---------

Addresses are byte addresses. Unlisted addresses read as zero, ignore writes
and are acknowledged. Unlisted bits read as zero.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 10 54

   * - Address
     - Register
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4D4C5345
     - Constant.
   * - 0x004
     - CONTROL
     - RW
     - 0x00000060
     - bit 0 lms_enable, bits 7:4 gain g (LMS step 2^-g).
   * - 0x008
     - STATUS
     - RO
     - 0
     - bit 0 traffic (from the marker that starts traffic until traffic
       ends, and not cleared by a late marker), bit 1 bist_busy (from the
       request until the run ends), bit 2 bist_done (from the end of a run
       until the next request or core reset), bit 3 bist_fail. bist_busy
       falls in the core cycle in which bist_done rises, so no read between
       a request and the end of its run returns both bits low.
   * - 0x00C
     - MARKER_ERRORS
     - RW
     - 0
     - bits 15:0 early markers, bits 31:16 late markers, each counting
       modulo 2^16. A write of any value clears both.
   * - 0x010
     - BIST_CONTROL
     - WO
     - 0
     - bit 0 start: a write with bit 0 set requests BIST.
   * - 0x014
     - BIST_FAIL_LO
     - RO
     - 0
     - bits 23:0 fail flags of slices 0 to 3, six per slice, slice s at
       bits 6s+5:6s. Within a slice: window A, window B and survivor of
       engine 0, then the same for engine 1.
   * - 0x018
     - BIST_FAIL_HI
     - RO
     - 0
     - bits 23:0 fail flags of slices 4 to 7, in the same order.
   * - 0x01C
     - BLOCKS
     - RO
     - 0
     - Blocks delivered, modulo 2^32.
   * - 0x100
     - TAP_X_C0
     - RW
     - 0x00000040
     - bits 7:0 real part, bits 15:8 imaginary part, six fractional bits.
   * - 0x104
     - TAP_X_C1
     - RW
     - 0
     - as TAP_X_C0
   * - 0x108
     - TAP_X_H1
     - RW
     - 0
     - as TAP_X_C0
   * - 0x110
     - TAP_Y_C0
     - RW
     - 0x00000040
     - as TAP_X_C0
   * - 0x114
     - TAP_Y_C1
     - RW
     - 0
     - as TAP_X_C0
   * - 0x118
     - TAP_Y_H1
     - RW
     - 0
     - as TAP_X_C0

A tap read returns the rounded tap. A tap write sets the accumulator to the
written value with the 8 fractional bits below it cleared.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - tap write in the core cycle of an LMS update of that polarization
     - The write wins for the written tap. The other taps take the update.
   * - tap read in the cycle of an LMS update
     - Returns the value before the update.
   * - write to MARKER_ERRORS in the cycle of a marker error
     - The counters are cleared and that error is not counted.
   * - BIST requested while blocks are in flight
     - The blocks in flight finish and leave. BIST then starts.
   * - marker during a BIST request or run
     - Ignored, not counted. The block is dropped. Its words are ordinary
       valid words for windows still open.
   * - ``bist_start`` edge and a BIST_CONTROL write together
     - One BIST run.
   * - BIST requested while BIST runs
     - Ignored.
   * - register request while the core is in reset or not ready
     - Held, then performed once when the core is ready.

Slice ports
-----------

The slice ``mlse_slice`` has parameter ``ENGINES`` (default 2). Every port
is on ``clk_core``. The ``seq_`` strobes are described in the specification.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk_core``
     - in
     - 1
     - Slice clock, from the strip gate.
   * - ``rst_core_n``
     - in
     - 1
     - Synchronous reset, low active, from the slice reset pipeline.
   * - ``sym_valid``
     - in
     - 1
     - Broadcast valid.
   * - ``sym_marker``
     - in
     - 1
     - Broadcast marker.
   * - ``sym_data``
     - in
     - 144
     - Broadcast symbols.
   * - ``seq_capture``
     - in
     - 1
     - Start of a window capture.
   * - ``seq_first``
     - in
     - 1
     - The window has no leading overlap.
   * - ``seq_block``
     - in
     - 1
     - Marker word of this slice's block.
   * - ``seq_cancel``
     - in
     - 1
     - Discard the window being captured.
   * - ``seq_close``
     - in
     - 1
     - End of traffic.
   * - ``seq_slot``
     - in
     - 1
     - Start of the output slot.
   * - ``coef_data``
     - in
     - 96
     - Taps, X in bits 47:0 and Y in bits 95:48, each as c0.re, c0.im,
       c1.re, c1.im, h1.re, h1.im from bit 0 up, 8 bits each.
   * - ``dec_valid``
     - out
     - 1
     - Decision word valid.
   * - ``dec_data``
     - out
     - 48
     - Decisions, as at the cluster.
   * - ``err_valid``
     - out
     - 1
     - Error-sum word valid.
   * - ``err_data``
     - out
     - 16
     - Error-sum word.
   * - ``bist_start``
     - in
     - 1
     - One-cycle pulse that starts the slice's march.
   * - ``bist_done``
     - out
     - 1
     - High from the end of the march until the next start.
   * - ``bist_fail``
     - out
     - 6
     - Fail flag of each SRAM, valid with ``bist_done``.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable.
   * - ``test_mode``
     - in
     - 1
     - Test mode.
   * - ``scan_in``
     - in
     - 4
     - Chain inputs.
   * - ``scan_out``
     - out
     - 4
     - Chain outputs, driven low in the RTL and connected when the chains
       are stitched.
