Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. Each row below is a fault that a case showed, with its fix and
the test or run that covers it. Rows R1 to R9 come from the first review of
the plan and R10 to R13 from the second; R14 and later were found in the
runs of the flow, R29 to R32 in a review of the seventh pass's changes to
the cluster's tree and routed repair. The status of each covering test or
run is kept in the README and in runs/.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - In the 400G mode the leading overlap of a block passes 19 bus words
       before its marker. A capture started at the marker misses it, and an
       ACS timed from the capture reads indices 16 to 18 from the stale half
       of the window buffer.
     - high
     - The sequencer starts the capture at word 13 of the previous valid
       block and cancels it if no block follows. The ACS is timed from its
       own block's marker, index 0 at 14 cycles after the marker reaches the
       slice.
     - bench runs ``half_load`` and ``gap_single``, every decision against
       the model
   * - R2
     - A rule on cells alone picks one engine per slice when two engines come
       out at 42,000 cells. The cluster then carries 6 symbols per cycle and
       polarization Y has no engine.
     - high
     - Nearest is judged on cells and SRAMs together. Two engines stay unless
       the cluster is over twice the planned cells, and an over-count is met
       by mapping for area and by correcting the planned size.
     - first-synthesis cell counts of both values in runs/
   * - R3
     - Traffic stops after a block whose trailing overlap never comes. Its
       ACS either runs on stale words or waits, holding the engine and strip
       gates open for ever.
     - high
     - Traffic ends when no marker follows within 32 cycles. The missing
       overlap is zero, the decisions leave as usual, the guessed capture is
       cancelled and the gates close.
     - bench runs ``stop_midstream`` and ``idle_after``; idle power on the
       final netlist
   * - R4
     - A core reset empties the sequencer, so the strip gate closes and the
       synchronously reset slice flops get no edge. BIST started while idle
       never steps.
     - high
     - The strip gate is held open while the slice reset pipeline is asserted
       and draining and while BIST runs. The register port does not
       acknowledge until the pipeline has drained.
     - bench runs ``resets`` and ``bist``; four-state reset simulation
   * - R5
     - An engine gate open from capture start to the end of the output slot
       is open 75 to 83 % of the time at half load, which puts the cluster
       near 66 % of full-load power against 60 %.
     - medium
     - The datapath, capture, traceback, output buffer and error-sum output
       have separate gates, and each bus stage is gated while no slice beyond
       it needs it.
     - power script on the half-load run of the final netlists
   * - R6
     - At about 2 W/mm2 with bumps on a 50 um pitch, the top's drop scales to
       3.3 to 6.8 % with one feed point a bump, against its share.
     - high
     - The limit is split as 0.4 % in the slice and 2.0 % in the top. Sign-off
       is fed over each bump's pad area, and the M8 and M9 mesh is two to
       three times denser than the kit's default.
     - sign-off IR check at both levels with the bump sources
   * - R7
     - Parallel error sums of 192 bits a slice need 817 wires into a 12 um
       south stripe with about 500 tracks.
     - medium
     - Each slice sends twelve 16-bit words a block on ``err_data`` in its
       output slot, merged with the decisions, and the LMS sits at the
       centre.
     - cluster global route with no overflow; stripe track use in runs/
   * - R8
     - A pattern shifting through the core reset synchronizer drives its
       output low on alternate cycles and clears the top's flops.
     - medium
     - With ``test_mode`` at 1 the reset synchronizer passes its pin straight
       through. The reset's crossing entry applies to ``func`` only.
     - scan shift simulation through every chain
   * - R9
     - The size check allows 1.5 times ``cells``, so a slice planned at 30,000
       cells may grow to 90,000.
     - low
     - Not changed. ``cells`` is a ceiling at twice each level's estimate.
       The planned size is held by the sizing rule and the cell count
       recorded at every synthesis.
     - cell counts in runs/ and the README
   * - R10
     - After idle the strip gate is closed. Word 0 of a new block reaches the
       broadcast arm before an enable from the centre can cross about 550 um
       to the root gate, so about 48 symbols are lost. RTL with an
       unregistered enable passes, and the fault shows only with a built
       clock tree.
     - high
     - The input register and a three-stage wake-up delay run ahead of the
       strip gate. The gate's enable is registered on its way to the root and
       has the three cycles to arrive. The latency of 210 cycles includes
       them.
     - bench runs ``idle_after`` and ``gap_single`` (words after idle);
       flat timing of the enable path after the clock tree
   * - R11
     - The error sums shared the datapath gate, which closes after the last
       ACS index. In the 400G mode the output slot comes after that, so
       ``err_data`` cannot step and the LMS takes one frozen word twelve
       times.
     - high
     - The finished sums are copied into output registers with a gate of
       their own, open from the last accumulation until the end of the
       output slot.
     - bench runs ``half_load`` and ``lms`` (taps against the model)
   * - R12
     - A core reset alone while ``reg_ack`` is high and ``reg_req`` still high
       drops the acknowledge and, after release, performs the completed write
       again.
     - high
     - An acknowledged flag in ``clk_reg`` holds ``reg_ack`` high and masks
       the request to the core until ``reg_req`` falls. A request not yet
       acknowledged is served once after the core is ready.
     - bench run ``resets`` (a core reset in each cycle of a transfer)
   * - R13
     - BIST started while blocks are in flight overwrites captured windows
       and survivor decisions, and wrong decisions leave with ``dec_valid``.
     - high
     - BIST starts only when no block is in flight. Markers are ignored from
       the request on, blocks arriving before BIST ends are dropped without
       ``dec_valid``, and traffic resumes at the next marker.
     - bench run ``bist`` (marker during BIST, resume after)
   * - R14
     - The plan puts the strip gate at the root in the west block. With the
       tree built, the strip takes more than a cycle of insertion delay, so
       the gate's enable, launched from registers at the centre, reaches a
       gate clocked at the west edge too late. A trial tree gave -3,422 ps
       on that path.
     - high
     - The trunk runs ungated to the centre, and the gate stands there,
       beside the registers that drive its enable. The gated and free
       branches spread from the centre as H-trees of equal depth.
     - cluster timing after the clock tree (gating check on the strip gate);
       bench runs ``idle_after`` and ``gap_single``
   * - R15
     - With the planned 15 um north stripe, a trial global route of the
       cluster overflowed by 38,260 over slice 3, where the broadcast bus,
       the sequencer strobes and the taps leave the stripe for the slices.
     - medium
     - The north stripe is 24 um and the south stripe 16 um.
     - cluster global route with no overflow, and the stripes' track use in
       runs/
   * - R16
     - The plan brings the clock to the south stripe by branches down the
       channels from the north taps. Hung on one tap, a local tree took
       registers 110 um away in the south stripe, and the placer drew the
       tap's last delay buffer down to them. At the first global route of
       the cluster that tree's registers were 700 ps later than at the
       tree, and hold missed by 732 ps.
     - high
     - The registers in the south stripe have their own gated and free
       H-trees, fed by a run down the centre channel, with one delay
       buffer fewer at each tap. The trunk buffers are legalized and then
       fixed.
     - cluster timing after the tree and at global route; clock-tree
       insertion and skew from the project's own script
   * - R17
     - Each SRAM port's clock gate drives the macro's 25 fF clock pin with
       no buffer between. With the smallest gate the pin saw 389 ps of
       slew at the slow corner, over the 320 ps limit.
     - medium
     - The flow gives the twelve SRAM gates of a slice the four-fold gate
       before the tree is built.
     - slice sign-off, electrical class
   * - R18
     - Functional mode holds ``scan_en`` and ``test_mode`` by case analysis,
       and the repair steps skip nets under case analysis, so both drove
       every scan flop of the slice unbuffered (223 ns of slew).
     - high
     - Port buffering and electrical repair run with the test controls
       free; timing repair holds them again.
     - slice and cluster sign-off, electrical class; scan shift simulation
       on the final netlists
   * - R19
     - The plan builds the top on the partition's views from its global
       route. Those views put the slice's registers 237 to 311 ps behind
       its clock pin (slow corner), the routed slice's views 175 to 251 ps,
       so a top balanced to the first is about 60 ps late against the
       slice at sign-off.
     - medium
     - The cluster is built on the views of the routed slice, and its
       registers hang behind four delay buffers after the slice's tap.
     - cluster sign-off, slack class; flat timing of both netlists
   * - R20
     - The tree builder balances each tap's local tree alone. Taps with
       few registers were up to 110 ps early at global route, and the port
       registers, spread over gated and free taps, missed the port skew
       bar (89 ps against 56) and hold at the symbol inputs (-164 ps).
     - high
     - After the local trees, each early tap takes further delay buffers
       by its measured mean arrival (within about 20 ps).
     - cluster sign-off, clocks and slack classes
   * - R21
     - The trunk and the gated tree shared one row under the symbol pins
       at the centre of the north edge; global route took the trunk's
       last segment 500 um round through the south stripe (1.34 ns of slew
       at the strip gate). The register port's leaf buffers stood 90 um
       from their registers in a channel (191 ps of clock slew).
     - high
     - The trunk, gated and free trees each have a row of their own below
       the pins' corner. ``clk_reg`` leaves got a buffer at their
       registers' centre at the third pass, which still left the port's
       wire to the root 356 um long and 818 ps of slew at a leaf; since the
       fourth pass ``clk_reg`` has the flow's own tree, a spine from the
       port and a leaf buffer for each 20 um square of registers.
     - cluster sign-off, electrical and clocks classes
   * - R22
     - The plan puts the register file, LMS, sequencer, input stage and the
       broadcast and merge buses all in the north stripe at the centre. At
       the third pass the north stripe used up to 79 % of its M4 and M6
       tracks there while the south stripe used under 28 %, and the
       register file's read path (address decode to ``served_rdata``)
       routed round it missed setup by 240 ps.
     - high
     - The read path has a register stage since the fourth pass (the
       address decoded into a one-hot select in the access cycle, the value
       loaded in the next), one core cycle within the 12-cycle acknowledge
       budget. Moving buses into the south stripe is not done.
     - cluster sign-off, slack class; stripe track use (open)
   * - R23
     - A synchronizer several bits wide names its first-stage flops
       ``stage[0]`` to ``stage[W-1]`` after flattening. Stitching by
       location ended the ``clk_reg`` chain on ``stage[1]`` of the BIST
       synchronizer, the first stage of its fail bit, and the project's
       chain check, which looks for ``stage[0]`` only, passed it.
     - medium
     - Since the fourth pass the stitching keeps every flop named as a
       synchronizer stage off a chain's end, and the check takes any of
       them for a first stage (synthesis names a last stage after the
       signal it drives); the check fails on the third pass's database.
     - cluster sign-off, crossings class; ``make check-final-mlse_cluster``
   * - R24
     - Extraction gives the trunk's segments in the crowded north-west of
       the north stripe three times the capacitance of those in the east
       (coupling), which the tree's and global route's estimates leave
       out: the taps balanced within 24 ps at the tree spread over 283 ps
       at the third pass's extraction, and hold missed by 188 ps.
     - high
     - The trunk's nets keep twice the spacing to other wires; after the
       tree stage the taps are balanced again on a global route, and hold
       is repaired on another, in functional and in shift mode, each in an
       openroad session of its own. The fourth pass still spread 260 ps
       after extraction, so the routed database takes a repair stage that
       balances the taps on the extracted wires with delay chains behind
       the early taps, placed in free sites and routed incrementally. The
       spacing rule of those passes was written in a form that
       ``create_ndr`` does not read and set no spacing; the rule has been
       read since the fifth pass (twice on M6 and M7, four times on M2 to
       M5).
     - cluster sign-off, slack and clocks classes
   * - R25
     - The static drop at the slices' middles was 3.7 % and 3.9 % against
       2 % at the third pass, since each slice's current enters the top at
       the middle of its M6 pin strips, up to 6 um from an M7 strap, and
       the M8/M9 mesh spread it from bumps 100 um apart for each net.
     - high
     - Slice-centred M7 straps over each slice and twice the straps in M7
       and the M8/M9 mesh (own trial on the third pass's placement: 1.5 %).
     - cluster sign-off, ir class
   * - R26
     - The top's constraints give the slices' clock pins a hold uncertainty
       alone (24 ps). A pin's uncertainty replaces the clock's for both
       checks, so every setup check at a slice input runs with none instead
       of 33 ps. OpenSTA on the slice's slow view, with a top flop driving
       ``u_slice0/sym_valid``, reports 24 ps on the hold check and no
       uncertainty on the setup check. The views also drop the late
       derate, which costs up to 29.3 ps of setup at the slice's inputs at
       the slow corner (``sym_valid``, timed on the routed slice with and
       without derate). Setup into the slices is therefore up to 62 ps
       optimistic in both modes.
     - high
     - The slices' clock pins take 63 ps for setup (33 plus 29.3) beside
       the hold value, in the flow's sessions only: sign-off's constraint
       check reads a pin's uncertainty as one of every clock, which would
       cut ``clk_reg``'s 250 ps, so sign-off leaves the margin out and
       flat timing judges these paths.
     - ``report_checks -path_delay max -format full_clock`` to a slice input
       showing the setup uncertainty; cluster sign-off, slack class; flat
       timing of both netlists
   * - R27
     - The hold margin for the derate that the views drop (16 ps) was
       measured at the fast corner only (15.2 ps). The same measure at the
       slow corner, on the same routed slice and extraction, gives up to
       25.6 ps (``sym_data[5]``), and all 181 inputs with a hold path
       exceed 16 ps. Hold at the slice inputs at the slow corner, where the
       cluster's sign-off already misses hold, is up to 9.6 ps optimistic.
     - medium
     - The hold value is taken from the slow corner's measure, 34 ps (8
       plus 25.6), at both corners.
     - cluster sign-off, slack class (hold at the slow corner); flat timing
       at the slow corner
   * - R28
     - The spacing rule of four times on M2 to M5 does not keep the trunk's
       east-west runs on M6. The rule makes an M4 edge cost three tracks
       against two on M6 but sets no preference between the layers. A
       global route of the last cluster build's tree database (BUFx16f every
       120 um) with the new rule on its 220 trunk nets put 7,499 um of the
       east-west trunk guides on M4 and 1,084 um (11 %) on M6, and the main
       trunk segments (``trunk_1`` to ``trunk_7``) wholly on M4. The vertical rise and both runs down the
       centre channel went to M5. ``scripts/trunk_stage.py`` never models
       the four-fold spacing that the flow applies, and no step checks the
       trunk's layers or spacing after routing.
     - medium
     - M4 at four times the spacing is taken as a trunk layer beside M6
       (the script's model gives 50.2 ps a 140 um stage at the slow corner
       and 47.4 ps of slew at TT, against 51.2 and 44.7 ps on M6), and the
       specification says so. The layer share and capacitance of the
       trunk nets after detailed routing are read in the run record.
     - global route of the tree database with the layer share of the trunk
       guides; the check after detailed routing; cluster sign-off, clocks
       class
   * - R29
     - The split leaves hang behind the leaf buffer that the registers
       left, so a moved register sees its leaf buffer plus one to three
       BUFx8 repeaters, and nothing takes that delay back out. On the tree
       database of the run after the change (``4_cts``, placement
       parasitics, latency midway between early and late), the 102
       moved registers lie 14 to 131 ps (slow) and 14 to 78 ps (fast)
       after the mean of their own tap, and 31 to 79 ps after the
       registers left on their old leaf. ``arm_bist_fail[23]`` (three
       repeaters) is 131.3 ps after its tap at the slow corner and 77.6
       ps at the fast corner, ``g_arm[1].data[346]`` of the broadcast
       arm 88.8 and 51.4 ps, ``out_err_data[0]`` 63.6 and 37.8 ps, and
       ``g_arm[1].coef[374]`` 45.6 and 27.1 ps. The taps are balanced on
       their means, which moves a whole tap and leaves this spread
       inside it, while the specification says a moved register is one
       buffer later. Nine of the moved registers start paths that the
       functional constraints time to output ports
       (``g_arm[0].g_merge[3].fail_in[0]`` to ``[5]`` among them) and
       stand 52.3 to 56.5 ps after the ``clk_core`` mean at the slow
       corner, at the 55.6 ps port skew bar before any routing.
     - medium
     - Done for the eighth pass: each moved group is fed from the net
       that drives its old leaf buffer (where that driver is a free
       buffer), so that its first repeater sits at the leaf's depth, and
       repeaters stand 160 um apart instead of 80. In a trial on the sixth
       pass's placement (slow corner, placement parasitics) the moved
       registers then lay -19.6 to +34.8 ps from their tap's mean, against
       +22.3 to +138.5 ps before. The tree stage reports every moved
       register's offset from its tap's mean at the slow corner. Not
       done: an earlier feed for a longer chain, the report at the fast
       corner, and a stop above 20 ps, which the trial's +34.8 ps would
       already trip; the clock-tree check and the port skew at sign-off
       judge the result instead.
     - the tree stage's report of the moved registers' latencies;
       ``make clock-tree-mlse_cluster``; cluster sign-off, clocks class
       (port skew at both corners)
   * - R30
     - The shift-mode hold repair on the routed cluster is capped at 2 %
       of the instance count. OpenROAD counts that cap as a share of
       every instance, which on the sixth pass's routed cluster with its
       fillers removed is 37,564 cells, 11,420 tap cells and 8 slices,
       so about 980 buffers. The trial that set the session up stopped at
       963 by the repair's own count (2,093 new buffer instances), just
       under that cap. The same session repairs every shift-mode hold
       endpoint with 13.5 ps of margin (5 ps and the 8.5 ps between the
       corners' reference registers), although the reference registers
       set only the port budgets: run on a copy of the sixth pass's
       routed database with its extraction and the eco stage's
       references, ``eco_shift.tcl`` found 1,128 endpoints below that
       margin, with the worst at ``u_slice0/scan_in[1]`` (-105.3 ps, fast
       corner). Internal scan paths therefore take buffers for a
       port-budget offset, and the worst port paths can be left unrepaired
       once the cap is reached. The margin also takes the larger offset
       of the two clocks for both.
     - high
     - The shift session's buffer cap is raised to the functional
       session's 5 %. The margin stays on every endpoint, which costs
       buffers on internal scan paths but no port path. Carrying the
       offset as a lower minimum input delay on the ports alone is left
       for a later pass.
     - the eco stage's log and ``5_2_eco_shift_hold`` report (buffer
       count, worst shift hold at both corners); cluster sign-off, slack
       class (hold and removal in shift at both corners)
   * - R31
     - The Liberty copy without the gate condition is written once into
       ``platform/shift_lib`` of the build folder and read as it is by
       every later session, because ``shift_library`` returns any file
       that already exists. The copy is in no stamp, and neither is the
       kit's file it comes from. A change to the filter in
       ``flow/mlse_cluster/clock.tcl`` reruns the tree and eco stages
       under their stamps, but both then read the old copies, and a
       change to the kit's sequential Liberty reaches the functional
       sessions and not the shift sessions. The tree stage's shift
       session of the run after the change logged no conditions taken
       out, since the six copies in the build folder already existed.
     - low
     - Done for the eighth pass: every session writes the copy again
       (written to a temporary name and renamed, so that sessions side
       by side never read a part-written file) and logs the number of
       conditions taken out each time.
     - the tree stage's log line with the conditions taken out, in every
       run; a tree-stage run after a change to the filter
   * - R32
     - The eco stage's stamp leaves out ``flow/stages/extract.tcl``, which
       the stage runs to extract the routed database whose SPEF every
       later session of the stage reads. A change to the extraction
       settings leaves ``eco.sum`` as it was, so ``make`` keeps the old
       ``5_3_eco`` database and its repairs, made on the old extraction.
     - low
     - ``flow/stages/extract.tcl`` joins the eco stage's stamp list.
     - ``make -n`` after a change to ``flow/stages/extract.tcl`` shows the
       eco stage
