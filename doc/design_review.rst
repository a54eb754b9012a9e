WINCANTON-AFF design review
===========================

The plan was reviewed against the requirements before any design work, by
working concrete cases through it: area and pins against the floorplan, timing
budgets across boundaries and corners, the clock and power plans, and the
design's own hazards. Every finding below was shown with a failing case and
fixed in the plan, and the specification carries the fix. A second review of
the fixed plan added Cases 1 to 3, and the models and the flow added the rows
M-1, M-2 and P-1 to P-4. The review of the revised partition floorplan
added FR-1 to FR-3, and a review of the first full pass R-1 to R-7. The
review of release 1.1's smaller outline added OR-1 to OR-6, and the review of
release 1.2's ECO plan EC-1 to EC-15. Release 1.3 mends three faults that
failing tests showed (FX-1 to FX-3), and the review of the mended plan added
MR-1 to MR-9. Two costs of those mends that failing tests showed are CX-1 and
CX-2, and the review of their fix, on the requirements and the plan alone,
added RV-1 to RV-10. The reviews of the ECO plan and of the mended plan were made on
the requirements and the plan alone, by a reviewer with no part in the plan.
A cost of the last mend that a failing input showed is CX-3, and its mend
also closes RV-4. MR-3 and RV-6 to RV-8 are not fixed; their rows give the
reasons.

Each row names the bench run (by its plusargs), the model or the flow run
that covers it. A row stays open until that run exists and passes. The status
below is that of the bench, model and flow runs recorded in the README's
results table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 18 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - Map write and next read on one bank. With reads in S1 and the write in
       S3, event n's write and event n+1's reads fell on one edge: an ON event
       on row 10 (bank 2) taken in cycle 0 and an event on row 11 taken in
       cycle 2 read and wrote bank 2 at once. Three of four random pairs
       collide.
     - serious
     - Reads sampled on odd edges at the end of S1, writes on even edges at
       the end of S4 from a write register at the pin edge, so exactly one
       write is in flight at each S3 and is forwarded.
     - map pipeline model; ``+test=hazards``
     - closed
   * - DR-2
     - 90 Hz rejected. With an 11.1 ms maximum period, a 90 Hz period
       (11.111 ms, 1388 to 1389 map steps) always failed the age check and
       the region never locked.
     - serious
     - Maximum period 12.0 ms (1500 steps), leaving a 4.38 ms alias window.
     - ``+test=flicker``
     - closed
   * - DR-3
     - Aging stopped in quiet bands. Aging against the latest event time let
       an entry alias after 5.28 ms of quiet, and an idle sweep short enough
       to prevent that erased a 100 Hz sign in a quiet band.
     - serious
     - Local microsecond time per partition, reloaded by each event; the
       scrubber ages against it, with no idle sweep.
     - ``+test=aging``
     - closed
   * - DR-4
     - Scrub read-modify-write lost an event update. The scrubber read word W
       before event A wrote it and wrote back afterwards, restoring A's pixel
       to its old time.
     - moderate
     - The scrub write is cancelled when the write in flight during its S3
       is to the same word, and event writes clear the word's expired
       entries themselves.
     - map pipeline model; ``+test=hazards``
     - closed
   * - DR-5
     - Scrubber starved under sustained ON traffic. With every odd slot
       carrying an event write, a scrubber limited to free slots never wrote,
       and an entry aged past 16.384 ms read as 616 us old.
     - moderate
     - Per-bank scrub pointers, any bank that the slot's event leaves free,
       and a taken input slot once a bank has waited 42 us (CX-2), every
       forward movement of its wait paid for (CX-3). A full pass takes at
       most 40.3 ms of the wait time, which with the scrub time's lag
       allowance and an event up to 8191 us early stays within the 53.5 ms
       that the word epoch allows.
     - map pipeline model; ``+test=aging``
     - closed
   * - DR-6
     - AHB access lost in the first cycle after ``hresetn``. A two-flop
       release kept the slave in reset while the master's first NONSEQ
       completed with OKAY.
     - serious
     - ``hresetn`` resets the slave directly and is timed as an hclk input.
       Only its effect on the core side crosses a synchronizer.
     - ``+test=resets``
     - closed
   * - DR-7
     - Cross-domain reset corrupted a register. ``hresetn`` cleared core-side
       handshake flops inside a register's setup window and left it with any
       mix of old and new bits.
     - moderate
     - Each bridge side is reset by its own reset alone. The core's reset
       state crosses as a synchronized level, an access ends with ERROR while
       the core is in reset, and both handshakes return to idle.
     - register bridge model; ``+test=resets``
     - closed
   * - DR-8
     - Top grid could not be drawn. Both rails ran on TopMetal2 over the
       partitions, where they cross, and cutting them stranded a rail over two
       thirds of partition 0.
     - serious
     - TopMetal2 straps run north-south over the partitions above same-rail
       TopMetal1 straps, 5 um apart, joined to the taps by TopMetal1 buses in
       the top strip and the south margin.
     - top grid and IR drop in sign-off with the six taps; own TopMetal2
       spacing and EM checks
     - closed: drop 0.273% VDD, 0.261% VSS with the six taps, TopMetal2 check passes (run 029); EM open on one Metal1 segment in the strip (row P-4)
   * - DR-9
     - Merge hop rule broke the latency. One registered hop per partition
       width added a register for bands 0 and 3 (T7 to T8 up to 1.9 mm), so
       the latency became 11 cycles.
     - moderate
     - A wire budget of about 0.5 ns per mm at slow replaces the hop rule,
       and T7 to T8 is one cycle.
     - placed timing of the top at slow; ``+test=latency``
     - closed: top setup +0.081 ns at slow on the routed partition's views (run 026), latency 10 cycles
   * - DR-10
     - Partition clock and reset pins on two edges. ``core_clk`` and
       ``core_rst_n`` sat on the south edge while the trunk reached the
       north edge, costing a 4 mm route down a channel.
     - moderate
     - ``core_clk``, ``core_rst_n`` and ``band_index`` on the partition's
       north edge.
     - floorplan check (pin sides)
     - closed
   * - DR-11
     - A read address register at the pin edge added a cycle. The bank then
       sampled at the end of S2, forwarding moved to S4 and the output to 11
       cycles.
     - serious
     - No read address register at the pin edge. The bank's input latch is
       the S1 register, with hold buffers.
     - ``+test=latency``; placed timing of the S0 to bank path
     - closed
   * - DR-12
     - Phase compare range too small. With 14-bit time, ``t - E`` spans
       ``-P`` to ``+P`` only for periods up to 8.19 ms, and an edge one period
       stale at 100 Hz gave the same code as an event 3.6 ms after the edge.
     - moderate
     - All phase arithmetic in 16-bit local time, and the local table
       advances a stale edge by whole periods.
     - ``+test=flicker``
     - closed
   * - Case 1
     - Local time reload near a timestamp wrap. A timestamp a few
       microseconds behind the local time, reloaded just after the local
       time's low 14 bits wrapped, kept the incremented wrap count and moved
       the time 16.384 ms ahead.
     - serious
     - The event time is the local time plus the signed 14-bit difference of
       the timestamp and the local time's low bits (section Local time).
     - ``+test=aging``
     - closed
   * - Case 2
     - Scrubber misses the 4.38 ms window. Under all-ON traffic on rows of one
       residue mod 4, three banks are read in every slot, and a scrubber that
       must visit every word within 4.38 ms falls behind.
     - serious
     - A word epoch extends every stored time to 16 bits, so a word need only
       be rewritten within 53.5 ms, and per-bank scrub pointers bring a full
       pass under 36.5 ms (sections Pixel map and Scrubber).
     - map pipeline model; ``+test=aging``
     - closed
   * - Case 3
     - A reset of one domain cleared bridge data that the other was about to
       sample. A core reset cleared the read data after acknowledge had
       reached the first hclk synchronizer flop, and the slave returned 0
       with OKAY. ``hresetn`` could clear a held address or write data as
       the core sampled it.
     - serious
     - The held address, write flag, write data and read data have no reset,
       and each side loads them only while its handshake is idle (section
       Register port).
     - register bridge model; ``+test=resets``
     - closed
   * - M-1
     - Found by the map pipeline model. A cancelled scrub that holds its
       pointer retries the same word, so events that write that word just
       before each of the bank's scrubs stall the bank's pass for good, and
       its other words alias.
     - serious
     - A cancelled scrub advances its pointer, because the event write has
       already renewed the word (section Scrubber).
     - map pipeline model; ``+test=hazards``
     - closed
   * - M-2
     - Found by the register bridge model. An acknowledge synchronizer that
       samples through ``hresetn`` delivers the aborted request's
       acknowledge after the next request is loaded. A request withdrawn for
       a core reset that no hclk edge sees is taken by the core after its
       reset while the next request is loaded.
     - serious
     - ``hresetn`` sets the acknowledge synchronizer high, and the hclk side
       loads nothing until it reads low. The core's reset state reaches the
       hclk side through a synchronizer that ``core_rst_n`` sets, and at
       least one hclk edge falls within every core reset (section Register
       port).
     - register bridge model; ``+test=resets``
     - closed
   * - P-1
     - Found by the partition's detailed routing. About 1,030 nets cross the
       spine between the write in flight and channel B, since the pipeline
       is stretched over the spine's height, against 846 vertical tracks in
       a 203 um spine. Detailed routing had 2,748 markers after 3.5 hours.
     - serious
     - The spine is 300 um wide (1,250 tracks) and the north band is cut to
       the table, so the partition is 1,105.44 x 1,837.08 um. Utilization
       falls to 48.5% against 56%, which stands in the pending list.
     - runs 022 and 023 (detailed routing to no marker)
     - closed; the utilization miss closed by the turned floorplan (row R-2)
   * - P-2
     - Found by the partition's sign-off. The tree builder spread each bank
       write gate's leaves over up to 1,148 um of channel and spine: 63
       clock pins at up to 379 ps of slew at typical (limit 150 ps), and a
       port register 0.61 ns before the registers' mean (limit 0.5 ns).
     - moderate
     - The clock tree stage rebuilds every gated branch whose leaves span
       over 150 um as clustered groups of eight within 60 um, and balances
       it by buffers ahead of the gate; clock crossings between bands end
       on a buffer beside their registers.
     - partition sign-off, clocks group (run 027)
     - closed: clock slew 67 ps at typical, port skew 0.336 ns (run 027)
   * - P-3
     - Found by the partition's sign-off. 75 ports met logic with no buffer
       between, so the partition's timing at its pins followed the top's
       wires.
     - moderate
     - Global placement buffers every port at its pin; later stages keep
       the buffers.
     - partition sign-off, electrical group (run 027)
     - closed: every port buffered, electrical passes (run 027)
   * - P-4
     - Found by the project's EM check. The top strip's rails ran 133 um
       between via stacks in the channels between partitions, and one Metal1
       segment beside the trunks' delay buffers carried 1.47 times the EM
       bar.
     - moderate
     - Strip straps of each rail fill every gap of over 80 um at a pitch of
       50 um at most, cut back to the strip and linked on TopMetal2 to the
       north buses.
     - EM check on the top's sign-off currents (runs 028 and 029)
     - closed: 0.967 of the bar on the new layout (run 034); 1.34 in run 029, from the IR solver's lumping (row R-4)
   * - FR-1
     - Found by reading the revised partition floorplan. With a central
       select and the write register at a far bank's pins, a bit at the far
       end of a far bank runs about 1.45 mm to the select and back, 2.9 mm in
       S3, against 1.12 mm in run 023, whose forwarding path was already the
       worst.
     - serious
     - The forwarding select and the write register sit together in the
       centre band, so S3 is one leg of at most about 0.94 mm; the write
       reaches the banks in S4. Forwarding per bank stays the fallback.
     - global-route and sign-off timing of the turned partition at slow,
       forwarding paths listed (runs 031, 032, 033)
     - closed: ``forward_word`` is the worst endpoint at global route
       (+0.24 ns, run 031); sign-off's worst setup path, from
       ``s2_forward`` to a bank's write register, meets by +0.288 ns
       (run 034)
   * - FR-2
     - Found by reading the revised partition floorplan. A reordered column
       at 56% leaves 166 um of band for the pipeline once the table and the
       pin strips are in, so about 6,500 cells go back into a 200 um spine
       with 833 vertical tracks, fewer than the 846 that did not converge.
     - serious
     - The reordered column is set aside; the banks are turned in a 2 x 2
       around a centre column, every pin edge facing it.
     - crossing counts at each bank's height against the column's tracks,
       at global route (runs 031, 032)
     - closed: at most 595 crossings against 1,144 tracks, overflow 0
       (run 032)
   * - FR-3
     - Found by reading the revised partition floorplan. An outline of
       1,000 x 1,920 um leaves 864,216 um2 beside the banks, so the cells
       fill 53.1%, not 56%.
     - moderate
     - The outline is derived from the core that 56% needs: 497 rows of
       986.88 um, die 1,000.32 x 1,893.78 um.
     - utilization of the final partition (floorplan check) and the
       die-area goal of sign-off (run 034)
     - closed: see R-2
   * - R-1
     - Noted after the first full pass: the partition's output FIFO was
       said to hold seven events under long stalls, one fewer than its
       eight entries.
     - moderate
     - None needed in the RTL: the credit counts an accepted event from
       acceptance until it leaves, and ``ev_ready`` is formed from that
       count a cycle ahead, so eight are held. The specification (section
       Output FIFO) now states what a band holds under a stall, 10 to 13
       events counted at the ports, which is where seven was misread.
     - ``+test=stall`` (five stall rounds, eight events per band counted
       at the ports and their order); it fails on three broken RTL copies
       (credit at seven, head counted twice, seven-entry FIFO)
     - closed
   * - R-2
     - The column floorplan routed only at 49.2% utilization and
       2,030,782 um2 of die, against 56% within one point and at most
       1,935,000 um2.
     - serious
     - The turned 2 x 2 floorplan (rows FR-1 to FR-3). Its first try
       overflowed in a north band of 54 rows (run 030); 68 rows route.
     - floorplan check and sign-off of the partition (run 034)
     - closed: 55.6%, 1,894,386 um2, SIGNOFF PASS (run 034)
   * - R-3
     - The top had to follow the new partition: channels, the six taps per
       rail, trunks and the die-area goal of 9,480,000 um2.
     - moderate
     - The top's floorplan and grid are derived from the partition's
       abstract; channels of 39.84 um, taps at the straps nearest 1/6, 1/2
       and 5/6 of the width. The strip stays 300 um, since at 260 um global
       routing did not converge.
     - channel, trunk and TopMetal2 checks of the top flow; top sign-off
       (run 034)
     - closed: 39.84 um channels, 9,255,662 um2, SIGNOFF PASS (run 034)
   * - R-4
     - The top's worst EM segment carried 0.119 mA at 1.0 times into a node
       inside a flop's supply finger, far more than the flop draws.
     - moderate
     - The IR solver joins every supply pin rectangle of a cell to one node
       by edges that its per-segment current file leaves out; rail current
       crosses a cell in those edges and re-enters at a finger. The EM
       check also judged a rail segment over a finger at the finger's
       length, which is fixed (box judged by its narrower side).
     - EM check on sign-off's currents; its self-test ``em_rail_finger``
     - closed: on the new layout the top's worst is 0.967 of the bar, a
       Metal1 finger segment of the same kind (run 034); the solver's
       lumping stays a known weakness
   * - R-5
     - Flat timing read -0.020 ns setup on a partition path that the
       partition alone met by +0.205 ns, and -0.003 ns hold at fast.
     - moderate
     - The flat check read the kit's later Liberty revision in place of the
       platform's, which the flow and sign-off read; every stage was 1 to
       6% slower. Fixed in the check.
     - flat timing check (runs 027 and 029 data, then run 034)
     - closed: setup +0.315 ns, hold +0.018 ns (run 034)
   * - R-6
     - The top's ECO database left 13 clock trunk nets open, so the top was
       signed off before its ECO.
     - moderate
     - The router dropped pieces of the trunks' routed wide-rule wires; the
       ECO now takes every trunk's wire off with the changed nets and routes
       the trunks afresh under their rule. The GDS, views and sign-off take
       the ECO database.
     - top sign-off of the ECO database (run 034)
     - closed: SIGNOFF PASS, setup +0.425 ns, hold +0.111 ns (run 034)
   * - R-7
     - ``make signoff`` had never run from a clean checkout in one go.
     - moderate
     - Run once on a clean checkout, both levels from the RTL to GDS with
       their ECOs, the whole sign-off run of each with ``--record``, and
       every own check.
     - runs 033 (stopped at the top's sign-off) and 034
     - closed: both levels SIGNOFF PASS (run 034)
   * - OR-1
     - The 1.1 outline's 280 um strip was argued from the rows under the
       estimator SRAMs, but the 260 um attempt's overflow reached y 2,167 um,
       over the SRAM itself, where Metal5 is the only horizontal signal layer
       and the strip's height changes nothing.
     - moderate
     - The strip was judged at global route before the outline was fixed:
       280 um routed without overflow on the 1.0 partition (4,161 um wide)
       and on the 1.1 partition (4,008 um wide).
     - top global route trials on both partitions (runs 037 and 038)
     - closed: overflow 0 at both
   * - OR-2
     - The fallback strip of 290 um would miss the 8,900,000 um2 goal, where
       a 288.96 um strip (die height 2,220.54 um on the track grid) still
       meets it.
     - minor
     - The fallback became 288.96 um (285.18 um on run 040's 500-row
       partition, 281.40 um on the release's 501-row partition); it was not
       needed.
     - top floorplan (run 038)
     - closed
   * - OR-3
     - The block height of 2,211.6 um lies off the 0.42 um track grid.
     - minor
     - The floorplan snaps it up to 2,211.72 um (strip 280.14 um), 4,007.52 x
       2,211.72 um = 8,863,512 um2; on run 040's 500-row partition,
       2,215.50 um and 8,878,660 um2, and on the release's 501-row partition
       2,219.28 um and 8,893,809 um2.
     - top floorplan (runs 038, 040 and 043)
     - closed
   * - OR-4
     - The column's 997 vertical tracks mixed two bases. The 1.0 figure of
       1,144 counts the whole 313.96 um column.
     - minor
     - On the same basis the 275.56 um column has 1,004 tracks (949 without
       the halos), against at most 595 crossing nets in 1.0. The
       specification gives 1,004.
     - partition global route (run 036)
     - closed: overflow 0
   * - OR-5
     - The forwarding loop was said to grow by two rows; the rows go into the
       north band, above the loop, and the farthest read register stands
       about 802 um from the centre band, not 790 um.
     - minor
     - No change to the design: the loop is about 0.93 mm, 19 um shorter
       than in 1.0.
     - partition sign-off timing (run 036)
     - closed
   * - OR-6
     - The area of the four banks is 1,055,785 um2, so the core less the banks
       is 733,257 um2; the north pins do not lie at the column's north end
       but reach 110 um over the west bank.
     - minor
     - Figures corrected in the specification. The north band is full width,
       so the pin span needs no change.
     - partition floorplan check (run 036)
     - closed

   * - EC-1
     - The lock flag's new logic (two comparators, the sweep term, an
       AND-OR) follows the confidence at the end of the estimator's update,
       where release 1.1 had one OR, and the LOCK fields cross 2.7 mm.
     - serious
     - The plan gives release 1.1's timing there (the confidence at
       ``write_lock``'s D about 8.8 ns after the edge at slow) and holds the
       flag's logic beside ``write_lock``; the stage's first placement missed
       by 6.1 ns before that.
     - ECO stage trials (run 045); ECO sign-off slack (run 047)
     - closed
   * - EC-2
     - Routing every clock trunk again puts their wires, the latency to each
       partition, port skew and flat timing at risk.
     - serious
     - Kept: a trial that left the trunks' wires in place had six trunk
       nets open, since the router reworks the trunks that it passes. The
       trunks keep their non-default rule and are checked again.
     - trunk check on the ECO'd database, ECO sign-off clocks and routing,
       flat timing (runs 045, 047)
     - closed
   * - EC-3
     - LOCK's reset value sets two bits, and "the nearest reset net" could
       be a fabric-side reset.
     - serious
     - The mapping stores the set bits inverted behind reset flip-flops, as
       it does WINDOW's and TICK's. Resets are taken only from the register
       file and the bridge's core half, and the stage traces each one to the
       source of ``cfg_window_min[0]``'s reset.
     - stage report; equivalence (resets); ``+test=regs``, ``+test=resets``
       (run 047)
     - closed
   * - EC-4
     - Equivalence compares next-state functions and does not prove that a
       new flip-flop hangs on the right clock, gate, reset or scan enable.
     - serious
     - The stage traces each new flip-flop's clock, reset and scan enable
       back through buffers and clock gates and stops unless they reach the
       sources of a start register of the same kind. The patched testbench
       runs on the final netlist too.
     - stage report; sign-off gatesim; BIST of both final netlists (run 047)
     - closed
   * - EC-5
     - The sweep term is recomputed from registers. Off by a cycle, a region
       could stay locked after the sweep.
     - serious
     - Equivalence proves ``write_lock``'s next state, with the sweep term,
       against the patched RTL's synthesis from any state. The hysteresis
       run covers ``lock_at`` of 0 after reset.
     - ECO sign-off equiv; ``+test=hysteresis`` (run 047)
     - closed
   * - EC-6
     - The pins that the patch takes over are asserted, not derived.
     - minor
     - Any register whose next state differs between the final netlist and
       the patched RTL's synthesis fails the equivalence proof, so a missed
       pin cannot pass. Release 1.1 reads 0x018 as zero (its own bench's
       regs run).
     - ECO sign-off equiv (run 047); release 1.1 bench (run 043)
     - closed
   * - EC-7
     - "Every gate that drove only a taken pin" would also remove the read
       multiplexer that the patch still uses.
     - minor
     - The specification now removes the gates that the reconnection leaves
       without a load, and the stage lists them: seven.
     - stage report (run 047)
     - closed
   * - EC-8
     - The counts mix logic with fill and are loose.
     - minor
     - Counted by kind, fill apart; the configuration bounds moved and
       resized cells, and the stage lists every cell added, removed and
       resized.
     - ECO sign-off frozen and goals (run 047)
     - closed
   * - EC-9
     - New sinks on band 0's register leaves shift those leaves, which may
       clock port registers.
     - minor
     - No clock buffer is added and each leaf stays at 8 sinks or fewer.
       Port skew is judged again on the ECO'd top.
     - ECO sign-off clocks (run 047)
     - closed
   * - EC-10
     - Chain lengths, insertion points and hold on the new scan links are not
       stated.
     - minor
     - The plan gives them (785, 777, 778 and 94 flops); shift-mode hold is
       in sign-off's slack at every corner.
     - scan shift check; ECO sign-off slack in shift (run 047)
     - closed
   * - EC-11
     - ``stored_lock`` has no reset, and state A's bit 18 is unknown until
       the first sweep.
     - minor
     - As ``stored_confidence`` in the patched RTL: the flag is read only
       for a fetched observation, after the sweep has cleared every region.
     - four-state check on the final netlists (run 047)
     - closed
   * - EC-12
     - No list of tests.
     - minor
     - The plan's Checks section lists them; release 1.1's bench on the
       patched RTL fails only at its regs run's probe of 0x018, which LOCK
       now holds.
     - patched bench, coverage and mutants (run 047)
     - closed
   * - EC-13
     - Free sites near the bridge and ``write_lock`` are not shown, and
       diodes may find no room with every start cell locked.
     - minor
     - The placer legalised every new cell within 60 um; the router ends
       with no marker and the antenna repair with no violation.
     - ECO sign-off placement, routing, antenna, DRC and LVS (run 047)
     - closed
   * - EC-14
     - The stage repeats only if the rebuilt release 1.1 top is the
       signed-off one.
     - minor
     - ``make eco-start-check`` compares the rebuilt partition and the
       rebuilt top's DEF and netlist with release 1.1's, byte for byte; the
       thread count is fixed at 8.
     - eco-start-check (run 047)
     - closed
   * - EC-15
     - Power, IR and EM must be judged again; removed fill may hold decap.
     - minor
     - The kit's fill cells hold no decap. Sign-off's power and IR and the
       project's EM check run on the ECO'd top.
     - ECO sign-off power and IR; EM check (run 047)
     - closed

   * - FX-1
     - A core reset asserted between two ``core_clk`` edges during the March
       C- (9,259 cycles after the release) cleared each SRAM's memory enable
       and its BIST_EN register together, right after an access, and all 18
       SRAM models reported an access within one cycle of a BIST_EN change.
     - serious
     - BIST_EN registers clear on a clock edge in the reset, not with it
       (section Memory BIST; the edge is the second, after MR-7).
     - ``+test=mbist_pass,bist_reset`` (fails on release 1.2's RTL)
     - closed
   * - FX-2
     - 10 x 10 pixels of one region flashing at 1 kHz, each pixel firing on
       97% of the flashes: every pixel that missed the flash before reported
       about 2P and lowered the confidence by one, against one rise per
       flash, so none of the sources' events after the sixth flash was
       suppressed.
     - serious
     - A region votes down at most once per half period from its last vote,
       and only a consistent observation on a predicted edge raises it
       (section Estimator, with MR-1 and MR-2).
     - ``+test=regs,missed_flashes`` (release 1.2: 0 of 3,092 suppressed
       from the ninth flash on)
     - closed
   * - FX-3
     - Events held back by an output stall arrived 1,600 us (partition) or
       7,500 us (block) behind the local time, and the scrubber had already
       cleared their pixels against the local time, so no observation came
       and none of 24 late flash events was suppressed.
     - serious
     - The scrubber judges against a scrub time that holds at the latest
       event time until the local time is 8192 us ahead (section Scrubber;
       the urgent wait is CX-2's).
     - ``+test=table,late_events`` (release 1.2: 0 of 24 suppressed); map
       pipeline model with late events
     - closed
   * - MR-1
     - Noise alone locked a region under the first mended law: a vote down
       followed within half a period by any consistent observation was a
       net rise of one (the take-back of a vote gave two), so observations
       (4000, 0), (4000, 2000), (9000, 4000), (4000, 4010), (800, 6010),
       (4000, 6020) us locked a region with no source.
     - serious
     - No take-back. A new flash counts only within P/8 of P, 2P or 3P
       after the last one, and a consistent observation elsewhere votes down.
     - ``+test=hysteresis,noise_lock,period_change`` (fails on the first
       mended law)
     - closed
   * - MR-2
     - A source locked at 1,000 us that changes to 500 us, its pixels on 90%
       of the flashes, never unlocked: pixels that missed a flash reported
       1,000 us and counted as new flashes.
     - medium
     - As MR-1: those reports fall half a period off the predicted edge and
       vote down.
     - ``+test=hysteresis,noise_lock,period_change`` (unlock after 18
       flashes)
     - closed
   * - MR-3
     - A source stops; the partition unlocks its entry by the stale count,
       but a later noise observation is broadcast with the estimator's
       stored lock and its old edge. 40 ms on, the partition's signed
       ``L - E`` is below ``P/2``, so maintenance never advances the edge,
       and about 65.5 ms after the source stopped the old grid suppresses
       events with two window neighbours again.
     - medium
     - Not fixed: the broadcast and the table's maintenance are as in
       release 1.2, and the mends change neither. Listed in the integration
       notes' known weaknesses.
     - none
     - open
   * - MR-4
     - A stream whose timestamps run ahead of the local time at every event
       makes each reload a forward jump; each bank becomes urgent at every
       event and a pass of 960 scrubs spans 57.6 ms of event time, beyond
       the epoch's 53.5 ms.
     - medium
     - The wait counts every forward movement whole and a jump holds slots
       until it is paid (row CX-3), so the bound holds for such a stream.
     - ``+test=errors,saturation,epoch_bound``; map pipeline model (events
       at most one step ahead)
     - closed
   * - MR-5
     - At a divider below 6 the slot that an urgent bank waits for adds up
       to 2 us of local time to each urgent wait, and the epoch bound is no
       longer met.
     - minor
     - The elapsed time carries the excess of each wait to the next scrub
       (row CX-3), so the slot wait adds nothing and the bound holds at every
       divider.
     - ``+test=errors,saturation,epoch_bound`` (divider 1)
     - closed
   * - MR-6
     - An OFF event stamped 1 us behind the previous event set the scrub
       time back, and a scrub of the first event's word then cleared the
       pixel that the first event had just written.
     - medium
     - The scrub time moves only forward.
     - ``+test=aging,scrub_order``
     - closed
   * - MR-7
     - The core reset's assertion is not timed against ``core_clk``: with
       BIST_EN cleared at the first edge that samples the reset, that edge
       can see the reset at the BIST_EN register while the memory enable's
       clear reaches the SRAM after it.
     - medium
     - BIST_EN clears at the second edge; the synchronizer holds the reset
       low for at least two.
     - design argument; ``+test=mbist_pass,bist_reset`` (a zero-delay run
       cannot show the race)
     - closed
   * - MR-8
     - The plan did not say how a partition's clear sweep after the reset
       ends before BIST_EN rises with ``mbist_en`` high.
     - minor
     - The sweep stops when the partition sees ``mbist_active``, and BIST_EN
       rises eight cycles after it (section Memory BIST); the RTL did so
       already.
     - ``+test=mbist_pass,bist_reset`` (the SRAM models' check)
     - closed
   * - MR-9
     - The unlock time after a period change, given as six old periods,
       holds only for a new period of at most half the old one.
     - minor
     - Given as about ``12 x max(P_old / 2, P_new)``.
     - specification text
     - closed
   * - CX-1
     - Under the law of FX-2 and MR-1, 2 x 3 pixels locked at 1,000 us that
       miss four flashes and come back in phase, and 1 x 2 pixels that come
       back 36.4 ms later in a new phase, lie on no predicted edge: every
       flash back votes down and broadcasts the old edge, the partition's
       entry unlocks on its stale count, and 36 of 180 and 0 of 24 events
       per band are suppressed from the second and fourth flash back.
     - serious
     - A consistent observation within ``P >> 3`` of ``P``, ``2P`` or
       ``3P`` after the last vote also starts a new flash (section
       Estimator).
     - ``+test=latency,stall,returning_source`` (fails on the RTL before
       commit 04fb67c)
     - closed
   * - CX-2
     - With the urgent wait at 38 us, every event of four bands on rows of
       one residue mod 4 at a divider of 100 leaves 49,974 events a band in
       100,000 cycles, below 199.9 Mevents/s.
     - medium
     - The wait is 42 us (one slot in 2100), and the epoch bound holds for
       events up to 4096 us ahead of the local time (section Scrubber).
     - ``+test=hazards,scrub_rate`` (fails on the RTL before commit
       04fb67c)
     - closed
   * - RV-1
     - The epoch bound counted only the reading event's lead. Word X is
       scrubbed at L = 21,092 us with S = 12,900 us and keeps a pixel of
       t = 1,000 us; events on rows of another residue then read bank 0 in
       every slot, the first of them 4,096 us ahead, so one scrub covers that
       jump; 958 scrubs later an event 4,096 us ahead reads X at t = 69,588 us
       (56.7 ms after the write) and takes the 68.6 ms old pixel as 381 steps.
     - serious
     - The wait counts every forward movement whole, jumps included, and
       holds slots for a jump until it is paid (row CX-3).
     - ``+test=errors,saturation,epoch_bound`` (its second phase: two events
       8,000 us ahead, 1,500 us apart, after a pass)
     - closed
   * - RV-2
     - Timestamps alternating T and T - 1 on rows of one residue at a divider
       of 100: each return to T counted 1 us of wait, a bank fell urgent
       about every 81 slots, and a band took 49.39 Mevents/s (197.6 for four).
     - serious
     - The wait counts the forward movement of the later of the local time
       and the scrub time.
     - ``+test=hazards,scrub_rate`` (9,880 events a band in 20,000 cycles on
       the RTL before commit 4880b38, 9,996 now)
     - closed
   * - RV-3
     - A busy bank freed by an event of another row residue within 31 slots
       before each taken slot falls urgent one slot later than the others:
       one taken slot in 2,051, not 2,100.
     - minor
     - Quoted as at most one in 2050 (199.90 Mevents/s), section Scrubber.
     - specification text
     - closed
   * - RV-4
     - The slot wait of an urgent bank is given only as under 0.7 us at a
       divider of 6; at 6 cycles the bound of a pass would fail.
     - minor
     - The elapsed time keeps the part of the wait that passes before the
       scrub, so the slot wait no longer lengthens a pass (row CX-3).
     - ``+test=hazards,scrub_rate`` (taken slots 126 cycles apart at a
       divider of 3); ``+test=errors,saturation,epoch_bound`` (divider 1)
     - closed
   * - RV-5
     - Observations of one flash at F + 5, F + 2 and F + 9 us: the second,
       3 us behind the first, read as 65,533 us after it and voted down, so
       every flash gave one rise and one vote and the region never locked.
     - serious
     - An observation up to half a period behind the last vote votes
       neither (section Estimator).
     - ``+test=latency,stall,returning_source,unordered_flash`` (0 of 36
       events suppressed on the RTL before commit 4880b38, 36 of 36 now)
     - closed
   * - RV-6
     - A locked 1 kHz source with noise in its region: a consistent noise
       observation on the predicted edge moves ``E`` off the source, and
       mid-period noise then votes before each flash. In the reviewer's model
       of the law a 30-pixel source at 95% stayed locked at 5,000 noise
       observations a second and unlocked within 13 to 675 ms at 20,000.
     - medium
     - Not fixed: the requirements give no noise density, the law before the
       vote-time edge gives the same figures, and the blended edge that the
       review proposed was not tried. Listed in the integration notes.
     - none
     - open
   * - RV-7
     - No bound is given for noise alone: with periods of 0.4 to 1.6 ms at
       1,000 to 3,000 observations a second, the reviewer's model locked a
       region 0.05 to 0.1 times a second at ``lock_at`` 4, and up to 32 times
       a second at 2.
     - medium
     - Not fixed; ``noise_lock`` checks one sequence only. Listed in the
       integration notes.
     - ``+test=hysteresis,noise_lock,period_change,predicted_edges`` (one
       sequence)
     - open
   * - RV-8
     - At LOCK 0xFF a single vote unlocks the region and the next rise locks
       it again: a 1 kHz source at 90% unlocked 104 times in 2 s.
     - minor
     - The law is as the LOCK register gives it; listed in the integration
       notes.
     - none
     - open
   * - RV-9
     - At P = 12 ms a return after a long absence renews the entry at the
       fourth flash back, one later than the text gave, since the 16-bit
       difference to the old edge falls below half a period.
     - minor
     - Worded as one or two flashes later (section Estimator).
     - specification text
     - closed
   * - RV-10
     - Two sources in one region: the region follows one of them and the
       other's events pass, which the plan did not say.
     - minor
     - Stated (section Estimator).
     - specification text
     - closed
   * - CX-3
     - With the urgent wait at 42 us and a reload's jump counted as at most
       63 us, a word scrubbed after a 20 ms idle stretch carries the scrub
       time's epoch 8.2 ms behind the local time; 39.2 ms of events in every
       slot on rows of one residue, then one event 8,149 us ahead, and 56 us
       later an OFF event reads a probe written 67.3 ms before as valid and
       220 steps old, and is suppressed.
     - serious
     - The wait time is the later of the local and scrub times, at most
       4096 us ahead of the scrub time; its whole forward movement is paid
       for, 42 us a scrub with the excess carried, and a movement of 256 us
       or more holds ``(m >> 4) + 31`` slots in which every bank is scrubbed
       (section Scrubber): a word is read at most 53.1 ms after its write.
     - ``+test=errors,saturation,epoch_bound`` (fails on the RTL before
       commit 1259c5a)
     - closed

The runs ``+test=workload``, ``+test=errors,saturation`` and
``+test=mbist_fault`` cover no finding here. They check the throughput, the
invalid-event and saturation rules, and the BIST's fault result. The rows of
release 1.2's ECO plan (EC-1 to EC-15) were closed by its ECO runs (045 to
047); release 1.3 is laid out anew and does not repeat them.
