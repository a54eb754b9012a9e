WINCANTON-AFF integration notes
===============================

WINCANTON-AFF is one hardened block in IHP SG13G2 that sits between the pixel
array's readout and the link formatter. Four band partitions (``aff_band``)
lie side by side along the south edge, band 0 at the west end, and a strip of
top-level logic with the flicker estimator, the output merge, the register
port and the memory BIST lies north of them. The ports, registers and
outcomes are in the interface description. This note gives what you need to
place, supply, clock, reset, time and test the block in the chip.

This note describes release 1.5. It changes the partition's scrubber alone
(RTL frozen at commit 116f674, review row CX-3): every forward movement of
the scrubber's wait time is paid for whole, so a word's epoch stays within
53.1 ms of every event that a band accepts, at every tick divider.

* The wait time is the later of the local time and the scrub time, but at
  most 4096 us ahead of the scrub time. Each bank keeps the part of it that
  its scrubs have not yet paid for, 42 us a scrub, and carries the excess,
  so a bank is still urgent after 42 us and the worst case still takes at
  most one slot in 2050.
* A forward movement of 256 us or more at once, from an event more than
  255 us ahead of the local time or from the first event after an idle
  stretch of more than 4.35 ms, holds ``ev_ready`` low for ``(m >> 4) + 31``
  slots (at most 798, and 287 after an idle stretch), in which the scrubber
  rewrites words in every bank. Release 1.4's bands hold no such slots.

Release 1.4's estimator and the rest of the partition are unchanged; the top's
RTL is release 1.4's.

The block's outline and supply taps are release 1.1's, as are its south
and north pins and the constraints as written; its west pins moved (section
Outline and pins). The partition is three rows taller (961.92 x
1,920.24 um, 504 rows) and the top's strip 11.34 um shorter (268.80 um), so
the block's outline stays 4,007.52 x 2,219.28 um. Every other file of the
hand-off is new.

Every figure below comes from release 1.5's build, run 053
(runs/053-release-1.5.rst): the partition that it laid out from synthesis,
the top that it laid out again from global placement on that partition (the
top's floorplan and grid are release 1.4's), the sign-off runs of both
levels, the project's own checks, the reports that ``make power-reports``
and ``make bist-summary`` wrote from them, and the hand-off that ``make
handoff`` gathered from those runs.

Both levels are signed off: SIGNOFF PASS, the partition with 29 checks and
the top with 30, and ``signoff run --release`` gives SIGNOFF PASS for both
(30 and 31 checks). The pending list is empty.

Each hand-off writes these figures again in its ``reports/`` folder
(``pins.txt``, ``port_timing.txt``, ``ir_em.txt`` and ``bist_summary.txt``),
and those reports take precedence over the figures here.

Outline and pins
----------------

The block's outline, supply taps and south and north pins are release
1.1's. Its 126 west pins below the strip's top rows moved with the strip,
which starts 11.34 um higher: they now lie from y 1,954.68 to 2,059.68 um
(release 1.1 to 1.3: 1,943.76 to 2,048.76 um), in a new order. The positions
here are those of the hand-off's pin report (``reports/pins.txt``); run 053's
abstracts of both levels are byte-equal to release 1.4's. The block is 4,007.52 um wide and
2,219.28 um tall. Each partition is 961.92 um wide and 1,920.24 um tall with
504 rows, and its four map SRAMs are turned in a 2 x 2 around a centre
column. The partitions are placed 1,001.76 um apart, so the channels between
them are 39.84 um wide, and the top strip above them is 268.80 um tall. The block's signals use layers up to TopMetal1, and TopMetal2 carries
the supply alone. All pins are on Metal2 to Metal4 at the block's edge, 136
on the south edge, 70 on the north and 133 on the west. Positions are the pin
centres, in um from the block's lower left corner.

=====  ===========================================  =======================
Edge   Pins                                         Position
=====  ===========================================  =======================
south  ``ev_valid[0]``, ``ev_data[31:0]``,            x 468.48 to 531.84
       ``ev_ready[0]``
south  band 1 (``ev_data[63:32]``)                  x 1,470.24 to 1,533.60
south  band 2 (``ev_data[95:64]``)                  x 2,472.00 to 2,535.36
south  band 3 (``ev_data[127:96]``)                 x 3,473.76 to 3,537.12
north  ``core_clk``                                 x 1,974.72
north  ``out_data``, ``out_keep``, ``out_valid``,     x 1,975.68 to 2,032.32
       ``out_ready``
north  ``core_rst_n``                               x 2,033.28
west   ``hclk``, ``hresetn``, the AHB-Lite           y 1,954.68 to 2,059.68
       signals, ``mbist_*``, ``scan_*``
west   ``scan_in[19:16]``, ``htrans[0]``,            y 2,212.56 to 2,217.60
       ``haddr[1:0]``
east   none
=====  ===========================================  =======================

Each band's pins sit directly below its partition's own event pins, so the
readout of each band should sit against the south edge below its pins. The
formatter may sit across the die, since the output has a 5.0 ns budget. The
west pins lie on the top strip. ``haddr[1:0]`` and ``htrans[0]`` are not read
by the word-aligned slave, but they must still be driven.

Supply
------

The supply enters at six taps per rail, all on TopMetal2 and 16 um wide,
three on the north edge and three on the south edge. You must connect every
tap, because the IR drop figures below assume all six as ideal
sources, each at its centre 0.5 um inside the edge (y 0.50 um on the south
edge and y 2,218.78 um on the north edge).

====  ==========================================  ================================
Rail  Tap x (um)                                  Pin depth from the edge (um)
====  ==========================================  ================================
VDD   661.48, 1,965.64, 3,313.96 (left edges)     42.78 north, 28.24 south
VSS   636.28, 2,035.00, 3,339.16 (left edges)     21.07 north, 12.41 south
====  ==========================================  ================================

Inside the block, 152 TopMetal2 straps run north to south above the
partitions' TopMetal1 straps of the same rail (4 um wide, 50.4 um apart per
rail), and TopMetal1 buses join them to the taps along the top strip and the
30.24 um south margin. Release 1.4's top adds Metal5 joiners every five rows below
the estimator SRAMs between each channel strap and its neighbouring partition
straps. Keep chip-level
TopMetal2 out of the block's outline.

Clocks
------

=========  ========  ============================  ==========================
Clock      Period    Uncertainty (setup, hold)     Pin
=========  ========  ============================  ==========================
core_clk   10 ns     0.3 ns, 0.05 ns               north edge, centre
hclk       20 ns     0.6 ns, 0.05 ns               west edge
=========  ========  ============================  ==========================

Both clocks run at 40 ns in scan shift. They are asynchronous to each other,
and every crossing inside the block goes through its own synchronizers, so no
timing relation between them is needed. The block contains its own clock
trees. The top balances its trunks to the four partitions by sizing their
stages, and the partition's tree has no balancing chains. The port budgets
below count from the clock at a register clock pin inside the block (the
registers' mean arrival), not from the clock port. In run 053 the top's
sign-off puts the mean arrival at its port registers 2.616 ns after the
``core_clk`` port edge at the slow corner and 1.080 ns at the fast corner,
and 0.445 ns and 0.178 ns after the ``hclk`` port edge. The hand-off's
``reports/port_timing.txt`` names the register that the budgets count from
and its late and early arrival: for ``core_clk`` 2.747 and 2.485 ns at slow
and 1.134 and 1.026 ns at fast, for ``hclk`` 0.466 and 0.422 ns at slow and
0.187 and 0.169 ns at fast. Your clock tree must deliver the readout's and the
formatter's clocks with the same insertion delay, or you must shift the
budgets by the difference.

Resets
------

``core_rst_n`` is asserted asynchronously and released through synchronizers
inside the block. Hold it low for at least 100 ns and for at least 4 ``hclk``
cycles. ``hresetn`` follows AHB: assert it asynchronously, release it
synchronously to ``hclk``, and hold it low for at least 100 ns. It is timed as
an ``hclk`` input. Keep both clocks running while either reset is low,
because the register bridge clears its handshake with those edges.

Either reset may come alone. A core reset drops every event in flight, returns
the configuration (``LOCK`` included) and counters to their reset values and
starts a clear sweep of about 960 cycles, during which ``ev_ready`` stays low
and every region is unlocked. A register access ends with ERROR when its
address phase is taken while the reset is low or at the first or second
``hclk`` edge after its release, and is served from the fourth edge on. An
``hresetn`` alone leaves the filter and its registers running, and the slave
serves a transfer in the first cycle after the release.

Modes
-----

The block is signed off in three modes. Each mode's SDC holds the test inputs
by case analysis as listed.

=============  ========  =================================================
Mode           SDC name  Case analysis
=============  ========  =================================================
functional     func      ``mbist_en`` = 0, ``scan_mode`` = 0, ``scan_en`` = 0
memory BIST    bist      ``mbist_en`` = 1, ``scan_mode`` = 0, ``scan_en`` = 0
scan shift     shift     ``scan_mode`` = 1, ``scan_en`` and ``mbist_en`` free
=============  ========  =================================================

Tie ``scan_mode`` and ``scan_en`` low in the application. The 20 scan chains
are ``scan_in[4b+3:4b]`` for band b, ``scan_in[18:16]`` for the top on
``core_clk`` and ``scan_in[19]`` for the top on ``hclk``, with the outputs
numbered alike. They hold 17,178 flops in run 053. Each band's chains hold
919, 920, 919 and 920 flops (3,678 per band, 23 more than in release 1.4),
and the top's chains of ``scan_in[16]`` to ``scan_in[19]`` hold 790, 791,
791 and 94. Generate your scan patterns from release 1.5's netlists, because
the chains are stitched by place, and both levels are placed anew.

Port budgets
------------

The table gives each interface's budget in the functional mode. The BIST
mode uses the same budgets.

==============================  ==============  ======
Ports                           Clock           Budget
==============================  ==============  ======
``ev_valid``, ``ev_data`` in    core_clk        4.0 ns
``ev_ready`` out                core_clk        4.0 ns
``out_valid``, ``out_data``,    core_clk        5.0 ns
``out_keep`` out
``out_ready`` in                core_clk        5.0 ns
AHB-Lite inputs, ``hresetn``    hclk            9.0 ns
AHB-Lite outputs                hclk            9.0 ns
``mbist_done``, ``mbist_fail``  core_clk        5.0 ns
``scan_in``, ``scan_out``       core_clk, hclk  4.0 ns
==============================  ==============  ======

An input budget is the latest arrival after the reference clock edge, and an
output budget is the delay that the chip may spend from the port to its
capturing register. The smallest input delay is 0.1 ns and the smallest output
delay 0 ns. In scan shift every port has 10 ns at 40 ns. A positive slack is
what the block leaves you on top of the budget.

The worst slack of each interface in func comes from the hand-off read into
OpenSTA as you would read it (``reports/port_timing.txt`` of run 053; bist
gives the same figures):

==============================  =====================  ====================
Ports                           Setup slack slow/fast  Hold slack slow/fast
==============================  =====================  ====================
``ev_valid``, ``ev_data`` in    2.070 / 4.309 ns       0.645 / 0.287 ns
``ev_ready`` out                4.346 / 5.182 ns       0.931 / 0.352 ns
``out_*`` out                   3.154 / 4.104 ns       0.627 / 0.190 ns
``out_ready`` in                2.177 / 3.702 ns       1.189 / 0.554 ns
AHB-Lite inputs, ``hresetn``    8.823 / 9.773 ns       0.547 / 0.249 ns
AHB-Lite outputs                9.453 / 10.038 ns      0.587 / 0.209 ns
``mbist_done``, ``mbist_fail``  3.714 / 4.327 ns       0.647 / 0.238 ns
``scan_in``, ``scan_out``       2.440 / 4.330 ns       0.455 / 0.157 ns
==============================  =====================  ====================

Timed flat, with both levels' final netlists and parasitics together, the
block's worst setup slack is 0.139 ns in func and bist at slow and its worst
hold slack 0.051 ns at fast (run 053). Both paths lie in a partition (the
setup path from ``s2_forward[12]`` through the age logic to bank 3's write
register), where the partition's own sign-off finds the same slacks; the
top's worst setup path, in the estimator's update, has 0.598 ns. In scan
shift the flat figures are 3.780 ns of setup slack at slow and 0.051 ns of
hold slack at fast.

Memory BIST
-----------

``mbist_en`` is static: set it while ``core_rst_n`` is low. With it high, the
block runs March C- on all 18 SRAMs in parallel when the core reset is
released, and ``mbist_done`` rises at the 10,273rd ``core_clk`` edge after
``core_rst_n`` rises (one later when the release misses the reset
synchronizer's recovery time). ``mbist_fail`` is
then the OR of the 18 sticky fail flags, and the ``MBIST_FAIL`` register
gives each SRAM's flag: bit 4b+k for map bank k of band b, bits 16 and 17 for
the estimator SRAMs A and B. Both outputs hold until the next core reset.
After the march the block clears its memories and runs as in the functional
mode, so a chip can test the memories at power-up and go on without another
reset. No event is taken during the march. A core reset during the march
stops it and leaves every SRAM idle, and the next release of the reset
starts the march again while ``mbist_en`` is high.

The BIST was simulated on each level's final netlist with the other level as
RTL, and on both final netlists together (``bist_summary.txt`` of run 053,
written by ``make bist-summary``). Every run had zero delay and no SDF. The level runs use functional cell
models and start from four states (all ones and three random seeds). The run
of both final netlists together uses Verilator with cell models from the
kit's Liberty and starts from one random state (seed 1). Every run below
passed.

=============================  =================  ==================  =====  ======  ==========
Netlist                        Other level        Start states        Test   Cycles  MBIST_FAIL
=============================  =================  ==================  =====  ======  ==========
``aff_band``, all four copies  top as RTL         ones, seeds 1 to 3  pass   10,273  0x00000
``aff_band``, all four copies  top as RTL         ones, seeds 1 to 3  fault  10,273  0x10020
``aff_top``                    partitions as RTL  ones, seeds 1 to 3  pass   10,273  0x00000
``aff_top``                    partitions as RTL  ones, seeds 1 to 3  fault  10,273  0x10020
``aff_top`` and ``aff_band``   none               seed 1              pass   10,273  0x00000
``aff_top`` and ``aff_band``   none               seed 1              fault  10,273  0x10020
=============================  =================  ==================  =====  ======  ==========

The fault runs put one stuck cell in bank 1 of band 1 (word 975, bit 35) and
one in estimator SRAM A (word 200, bit 16). The bench reads ``MBIST_FAIL``
and compares all 32 bits with 0x10020, so a pass shows that exactly the two
faulty SRAMs were flagged.

Register port
-------------

Connect the slave to an AHB-Lite interconnect as an ordinary word-wide slave
with a 4 KB window. Only word transfers are served, and other sizes get
ERROR. Every access crosses to the core clock, so a read takes five to eight
wait states, as the specification's section Register port gives. The
register file of release 1.1 decodes counter accesses a cycle early, which
changes no port or register behaviour. Software should set
``WINDOW`` and ``TICK`` before traffic starts.
``TICK.divider`` must equal the ``core_clk`` frequency in MHz (100 at
100 MHz) for the local time to run in microseconds.

Release 1.2 added one register, ``LOCK`` at 0x018, which holds the
estimator's two lock thresholds, and releases 1.3 to 1.5 keep it. You need not set
it.

=======  ======  =========  ============  ==================================================
Offset   Name    Type       Reset         Fields
=======  ======  =========  ============  ==================================================
0x018    LOCK    RW         0x0000_0044   [3:0] lock_at, [7:4] unlock_at (confidence 0 to 15)
=======  ======  =========  ============  ==================================================

A region locks at an update that leaves its confidence at ``lock_at`` or
above, and once locked it stays locked while its confidence is at least
``unlock_at``. At the reset value both thresholds are 4, which gives release
1.1's lock rule: a region locks at confidence 4 and unlocks at the first
update that leaves its confidence below 4. To let a locked region ride out a
few votes down, write an ``unlock_at`` below ``lock_at``, together with
``WINDOW`` and ``TICK`` before traffic starts. With ``LOCK`` = 0x14, for
example, a region that has just locked stays locked through three votes down
and unlocks on the fourth. A vote down is an inconsistent observation, or
one off the predicted edges, that comes at least half a period after the
region's last vote (specification, section Estimator). Note that a write
changes no region's flag until that region's next update, and only a core
reset unlocks every region at once. The outcome of every field value
and the cycle from which a write counts are in the interface description's
section Registers, under ``LOCK``.

The ``ID`` register reads the same in releases 1.1 to 1.5. To tell
release 1.1 from the later ones, write ``LOCK`` with a nonzero value and read
it back. Release 1.1 reads zero at 0x018. Then write the value that you want
to run with. No register tells release 1.5 from 1.4; only its scrubber's
held slots differ at the ports (the list at the head of this note).

Power, IR drop and EM
---------------------

At the typical corner, the block takes 94.13 mW with the four-band workload
(run 053): 21.09 mW in each partition (of which 7.16 mW in its four map
SRAMs), 0.56 mW in the estimator SRAMs and 9.22 mW in the top's own cells.
That is 78 mA per rail at 1.2 V, and 98 mA at 1.25 times. Release 1.5 keeps
release 1.1's goal of at most 95 mW, and the block meets it by 0.87 mW. The
activity comes from the workload test of the top's bench (seed 1) on each
level's final netlist, with every pin annotated and ``LOCK`` at its reset
value. The bench measures 200.0 Mevents/s in its window from 132.0 to
232.0 us, but the power is the mean over the whole 236.6 us run, which
averages 186.4 Mevents/s. Glitch power is left out.

Sign-off solves the static drop of each rail once, at that power. The drop at
1.25 times is that solution times 1.25, because the grid is a linear
resistive network fed by fixed cell currents. The specification allows 2% per
rail for both levels together, so the sum below adds each level's worst drop
wherever it lies (``ir_em.txt`` of run 053, written by ``make
power-reports``).

====  ===========================  ===========================  ============
Rail  Partition at 1.25 times      Top at 1.25 times            Sum
====  ===========================  ===========================  ============
VDD   0.791 mV, 0.0659%            3.382 mV, 0.2819%            0.3478%
VSS   0.754 mV, 0.0628%            3.331 mV, 0.2776%            0.3404%
====  ===========================  ===========================  ============

Supply EM is judged on sign-off's per-segment currents at 1.25 times against
0.7 x 0.6 = 42% of each layer's DC current limit in the technology LEF. The
partition's worst segment is 0.604 of that bar (Metal1, VDD, 0.06596 mA in a
0.26 um supply finger), of 268,397 wires and vias judged, and the top's
0.667 (Metal1, VSS, 0.07285 mA in a 0.26 um supply finger at x 1,990.8 um,
y 2,022.0 um, below the estimator's SRAMs), of 329,859 judged. None is over
the bar, and every other layer of the top is at most 0.314 of it
(Metal5). The top's grid joins each channel strap to its neighbouring
partition straps on Metal5 every five rows below the SRAMs, which carries the
current that the Metal1 rails there carried in release 1.3 (1.080 of the bar).
``ir_em.txt`` lists the worst segment of every metal and via layer of both
levels.

Hand-off contents
-----------------

``make handoff`` gathers the hand-off in ``build/handoff`` from the last
sign-off run of each level. It takes each layout, abstract and Liberty view
only when its hash ties it to the database that the sign-off run judged, and
the run of both final netlists together only when its record reads PASS and
names the ``final.v`` files handed off. It fails otherwise.

==========================================  ============================================================
File                                        Content
==========================================  ============================================================
``aff_top/aff_top.gds``                     the block, with the partitions merged in
``aff_top/aff_top.lef``                     the block's abstract: outline, pins and blockages
``aff_band/aff_band.gds``, ``.lef``         the partition's layout and abstract
``LEVEL/LEVEL_CORNER.lib``                  timing views at slow, typ and fast, each written in a
                                            session with that corner alone
``LEVEL/LEVEL.v``                           final netlists, as sign-off simulated and timed them
``LEVEL/LEVEL_CORNER.spef``                 parasitics at each corner, as sign-off timed them
``LEVEL/LEVEL.MODE.sdc``, ``.common.sdc``   constraints of func, bist and shift as written
``LEVEL/effective/LEVEL.MODE.CORNER.sdc``   the constraints as each sign-off timing session resolved them
``mbist/LEVEL/``                            the BIST runs on each level's final netlist
``mbist/both_final/``                       the BIST run of both final netlists together, its record
                                            and the logs of its pass and fault tests
``reports/``                                IR and EM at 1.25 times with each level's EM log, BIST
                                            summary, pins, port timing with the log of each session
``MANIFEST``, ``SHA256SUMS``                every file with its size, source and SHA-256
==========================================  ============================================================

The hand-off of run 053, gathered by ``make handoff`` at commit
4a2db08, holds 77 files; the SHA-256 of its ``SHA256SUMS`` is
``8f6df62b2e1767c4977e8f1325245847c1ceecdbae4be3356ffb28f4eb3fa1f6``. Its ``MANIFEST`` gives the hash of each judged database and
the verdict of each level's sign-off run, PASS for both. For the top, the
judged database is ``build/aff_top/6_1_eco.odb``, judged with
``signoff/aff_top.toml``. Check the SHA-256 of ``SHA256SUMS`` against the one
given with the hand-off before you read any of its files, and run
``sha256sum -c SHA256SUMS`` in the hand-off's folder to check each file.

Against release 1.4's hand-off, the constraints as written and both
levels' abstracts are unchanged. Both levels are new layouts, so their GDS,
netlists, timing views, parasitics, effective constraints and BIST runs are
new. Replace every file.

The constraints as written take the port budgets from the registers' mean
clock arrival through the sign-off tool's ``sdc.tcl``, which you will not
have. Read the effective constraints instead. Their loads are in fF without
a units line, so run ``set_cmd_units -capacitance fF`` before ``read_sdc``, or
each load reads 1,000 times too large. The SPEF files of the three corners are
one extraction, with capacitance scaled by 1.12 at slow and 0.88 at fast.
``scripts/port_timing.tcl`` shows the whole sequence.

Known weaknesses
----------------

* A locked region keeps its lock and phase only up to a density of noise
  observations that the specification does not give. A consistent noise
  observation on the predicted edge moves the edge off the source, and
  noise half a period before each flash then votes at every flash. An
  independent model of the law, run in the review of release 1.4, kept a
  30-pixel 1 kHz source locked at 5,000 noise observations a second and
  unlocked it at 20,000 (review row RV-6); no testbench run measures this.
  Noise alone can lock a region at a rate that depends on ``lock_at``, for
  which the specification gives no bound either (row RV-7), and at ``LOCK``
  0xFF a single vote unlocks a region (row RV-8).
* A region's confidence moves at most once per flash, so noise events and
  pixels that missed a flash no longer hold a flickering region down, but a
  flash whose first observation votes down and whose later ones raise the
  confidence leaves it where it was. A flash that brings only pixels that
  missed the flash before votes down, so a source of very few pixels that
  each fire on under about half the flashes does not lock. A source that
  changes its period unlocks after 12 votes down, about
  ``12 x max(P_old / 2, P_new)``, and ``unlock_at`` below ``lock_at`` adds
  ``lock_at - unlock_at`` votes to that.
* After a source stops, the partition unlocks its table entry by the stale
  count, but a later noise observation is broadcast with the estimator's
  stored lock flag and the old edge. About 65.5 ms after the source stopped,
  the partition's maintenance, which compares ``L - E`` as a signed 16-bit
  number, no longer advances that edge, and the old grid can suppress ON
  events with two window neighbours for another 15 periods (review row
  MR-3). Releases 1.3 and 1.4 do not change the broadcast or the maintenance.
* The scrubber's epoch bound (a word read at most 53.1 ms after its write,
  against the 53.5 ms that the epoch allows) holds for ON events in time
  order or at most 459 us out of it; an ON event further out of order
  leaves its word older by as much, and a word read beyond the bound can
  give a pixel a wrong age. The bound is a derivation over the scrubber's
  counts (specification, section Scrubber). The testbench's epoch run
  checks two inputs that release 1.4's scrubber fails (a 20 ms idle stretch
  then an event 8,000 us ahead, and two such events 1,500 us apart), at a
  divider of 1; no run drives a word to the bound itself. A band that resumes after more than 4.35 ms without
  an event, or takes an event more than 255 us ahead of its local time,
  holds its input for up to 287 or 798 slots.
* With every event on rows of one residue mod 4 the scrubber takes at most
  one slot in 2,050 at the reset divider, so four bands then take at least
  199.90 Mevents/s, close to the specification's 199.9.
* An ON event's map write clears every other pixel of its word that is
  stamped later than itself, so an event out of time order erases the newer
  pixels of its word, and those pixels make no observation at their next
  flash. The testbench's out-of-order run keeps its pixels in words of their
  own.
* A scrub never clears a pixel that a later event counts as valid only for
  events taken in time order. An event behind the latest event time is
  judged against pixels that the scrub time may already have cleared.
* The testbench's hysteresis run sees a region's lock only through the
  events that it suppresses, never writes ``LOCK`` while observations are in
  flight, and no run resets ``hclk`` alone with ``LOCK`` set. The
  missed-flash run uses 12 flashes and flashes the four bands 50 us apart so
  that no observation FIFO overflows. A single event 1,600 us behind the
  local time at the reset divider has no run of its own; the late-event run
  sends a whole flash 7,500 us late, at dividers of 1 and 32 rather than 10,
  to keep the run short. The BIST
  reset run is a zero-delay simulation, which cannot show the race between
  the reset's assertion and a clock edge that the second-edge clear of
  BIST_EN avoids.
* Three mutants of the partition cannot be caught from the ports under the
  specified reset lengths: the statistics pulse (``stat_accepted``) and the
  broadcast flag are never reset, and the BIST read enable is stuck at 1.
  Sign-off counts 29 of 30 mutants caught and 19 of 20 control mutants in
  the partition's run, and 28 of 30 and 18 of 20 in the top's (run 053).
* The partition's power is that of band 0 in the workload, and the top counts
  every partition with it.
* The power, and so IR drop and EM, is the workload's mean over its whole
  run (185.6 Mevents/s), which is 7% below the peak event rate. The drop sum
  is a bound: it adds the two levels' worst drops, which lie at different
  places. Package and bump resistance is not included.
* In the partition's own IR solution its TopMetal1 pins are the ideal
  sources, so its TopMetal1 carries almost no current there. The top's
  solution carries each partition's current on those straps.
* The IR solver lumps each cell's supply pins onto one node, so single
  segments of the Metal1 supply fingers read high in the EM check. The worst
  segments of both levels (0.604 and 0.667 of the bar in run 053) are such
  fingers.
* The effective constraints give loads in fF without a units line, as
  section Hand-off contents describes.
* The BIST simulations run with zero delay. The run of both final netlists
  together starts from one state, and only one fault pattern (stuck-at cells
  in two SRAMs) is simulated.

Open items
----------

None: the pending list is empty and both levels give SIGNOFF PASS, in their
sign-off runs (29 and 30 checks) and in ``signoff run --release`` (30 and
31). The worst setup slack at slow is +0.139 ns in the partition and
+0.598 ns in the top, and the clock slew at typical 109 ps in the partition
and 93 ps in the top; after the top's ECO no register stood over 600 um
from its leaf's driver and no SRAM input pin over 90% of its slew limit
(run 053).

The project's other checks of run 053 pass: four-state reset on the RTL and
on both final netlists, scan shift of every chain, the floorplan (56.1% of
the partition's free core), the flow's correlation with sign-off (partition
-0.0 ps, top +4.9 ps over the 100 worst endpoints), weak buffers in series,
supply EM at both levels (0.604 and 0.667 of the bar), flat timing (above)
and the BIST of both final netlists.
