WINCANTON-AFF integration notes
===============================

WINCANTON-AFF is one hardened block in IHP SG13G2 that sits between the pixel
array's readout and the link formatter. Four band partitions (``aff_band``)
lie side by side along the south edge, band 0 at the west end, and a strip of
top-level logic with the flicker estimator, the output merge, the register
port and the memory BIST lies north of them. The ports, registers and
outcomes are in the interface description. This note gives what you need to
place, supply, clock, reset, time and test the block in the chip.

This note describes release 1.2. Release 1.2 keeps release 1.1's partitions
unchanged and adds the lock ECO to release 1.1's top: the ``LOCK`` register
and the estimator's stored lock flag with hysteresis, made as a scripted ECO
on the routed release 1.1 top (the specification's section Release 1.2 ECO).
The ECO moved no existing cell and changed no port, pin, outline or supply
tap, so the block's abstract is release 1.1's byte for byte.

Every figure of the top below comes from run 047, the release build of
release 1.2, and from the hand-off that ``make handoff`` gathered from it.
Run 047 is ``make signoff THREADS=8`` in a fresh clone of commit 59dc790,
brought to cc72855 after the first build in that clone (run 046) failed its
clock slew check. Make kept every stage whose inputs' content was unchanged,
and ran the ECO stage and everything after it again. The release sign-off
runs of both levels (run 048) read the same build in the same checkout, the
top's beside run 047's own sign-off of the top, and ``make handoff`` ran there
at commit 4b698ad, which adds the recorded figures, the run records and a fix
of the IR and EM report's database line.

The partition is release 1.1's. Its abstract, timing views, netlist and
constraints in the hand-off are release 1.1's byte for byte, and its GDS and
parasitics differ only in the dates that the stream and the extraction write
into them. Run 047 signed the partition off again and gave exactly the
figures of run 043, the release build of release 1.1, so the partition's
figures below are given as run 043's.

Each hand-off writes these figures again in its ``reports/`` folder
(``pins.txt``, ``port_timing.txt``, ``ir_em.txt`` and ``bist_summary.txt``),
and those reports take precedence over the figures here.

Outline and pins
----------------

The outline, pins and supply taps are release 1.1's (run 043), and the pin
report of run 047's hand-off gives them unchanged. The block is 4,007.52 um
wide and 2,219.28 um tall. Each partition is 961.92 um wide and 1,908.90 um
tall with 501 rows, and its four map SRAMs are turned in a 2 x 2 around a
centre column. The partitions are placed 1,001.76 um apart, so the channels
between them are 39.84 um wide, and the top strip above them is 280.14 um
tall. The block's signals use layers up to TopMetal1, and TopMetal2 carries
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
west   ``hclk``, ``hresetn``, the AHB-Lite           y 1,943.76 to 2,048.76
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
three on the north edge and three on the south edge (run 043). You must
connect every tap, because the IR drop figures below assume all six as ideal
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
30.24 um south margin (run 043). Keep chip-level TopMetal2 out of the block's
outline.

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
registers' mean arrival), not from the clock port. At the slow corner
``core_clk`` arrives there 2.768 ns after the port edge (2.504 ns early), at
the fast corner 1.159 ns (1.048 ns early). ``hclk`` arrives 0.466 ns after its
port edge at slow (0.421 ns early) and 0.185 ns at fast (0.168 ns early), as
``reports/port_timing.txt`` gives for run 047. Your clock tree must deliver
the readout's and the formatter's clocks with the same insertion delay, or
you must shift the budgets by the difference.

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
and every region is unlocked. Register accesses end with ERROR until about
3 ``hclk`` cycles after it is released. An ``hresetn`` alone leaves the
filter and its registers running, and the slave serves a transfer in the
first cycle after the release.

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
numbered alike. They hold 16,974 flops in run 047, nine more than in
release 1.1, because the ECO's eight ``LOCK`` flops join the chain of
``scan_in[16]`` and the stored lock flag joins that of ``scan_in[18]``. Each
band's chains hold 908, 909, 909 and 909 flops, and the top's chains of
``scan_in[16]`` to ``scan_in[19]`` hold 785, 777, 778 and 94. Generate your
scan patterns from release 1.2's netlist, because release 1.1's patterns do
not fit the chains of ``scan_in[16]`` and ``scan_in[18]``.

Port budgets
------------

The table gives each interface's budget and the worst slack of its bits in
the functional mode at the slow and the fast corner, from the hand-off read
into OpenSTA as you would read it (``reports/port_timing.txt``, run 047).
Setup is worst at the slow corner and hold at the fast corner. The BIST mode
gives the same figures.

==============================  ==============  ======  ===========  ===========  ==========  ==========
Ports                           Clock           Budget  Setup, slow  Setup, fast  Hold, slow  Hold, fast
==============================  ==============  ======  ===========  ===========  ==========  ==========
``ev_valid``, ``ev_data`` in    core_clk        4.0 ns  2.286 ns     4.382 ns     0.718 ns    0.327 ns
``ev_ready`` out                core_clk        4.0 ns  4.510 ns     5.201 ns     0.820 ns    0.332 ns
``out_valid``, ``out_data``,    core_clk        5.0 ns  2.985 ns     4.082 ns     0.712 ns    0.259 ns
``out_keep`` out
``out_ready`` in                core_clk        5.0 ns  1.876 ns     3.657 ns     1.297 ns    0.531 ns
AHB-Lite inputs, ``hresetn``    hclk            9.0 ns  8.900 ns     9.803 ns     0.567 ns    0.256 ns
AHB-Lite outputs                hclk            9.0 ns  9.499 ns     10.064 ns    0.452 ns    0.157 ns
``mbist_done``, ``mbist_fail``  core_clk        5.0 ns  3.358 ns     4.181 ns     1.115 ns    0.406 ns
``scan_in``, ``scan_out``       core_clk, hclk  4.0 ns  2.368 ns     4.318 ns     0.538 ns    0.192 ns
==============================  ==============  ======  ===========  ===========  ==========  ==========

The scan ports' setup figures are those of the ``core_clk`` chains. Their hold
figure at slow is that of a ``core_clk`` chain (``scan_out[2]``), and at fast
that of the ``hclk`` chain (bit 19). In scan shift every port has 10 ns at
40 ns. The least setup slack there is that of ``scan_en``, which is timed
against both clocks: 8.898 ns at slow and 15.744 ns at fast. The least hold
slack in scan shift is 0.452 ns at slow and 0.156 ns at fast (run 047).

An input budget is the latest arrival after the reference clock edge, and an
output budget is the delay that the chip may spend from the port to its
capturing register. The smallest input delay is 0.1 ns and the smallest output
delay 0 ns. A positive slack is what the block leaves you on top of the
budget: for example ``ev_data`` may arrive up to 8.056 ns after the edge at
the slow corner, and ``ev_valid`` up to 6.286 ns. Every worst slack in the
report matches the sign-off run's own sessions. Timed flat, with both levels'
final netlists and parasitics together, the block's worst setup slack is
1.097 ns in func and bist at slow and its worst hold slack 0.049 ns at fast
(run 047). Both lie in the partition, so they are release 1.1's.

Memory BIST
-----------

``mbist_en`` is static: set it while ``core_rst_n`` is low. With it high, the
block runs March C- on all 18 SRAMs in parallel when the core reset is
released, and ``mbist_done`` rises about 10,270 core cycles later (10,273 as
the bench counts them from its release of ``core_rst_n``). ``mbist_fail`` is
then the OR of the 18 sticky fail flags, and the ``MBIST_FAIL`` register
gives each SRAM's flag: bit 4b+k for map bank k of band b, bits 16 and 17 for
the estimator SRAMs A and B. Both outputs hold until the next core reset.
After the march the block clears its memories and runs as in the functional
mode, so a chip can test the memories at power-up and go on without another
reset. No event is taken during the march.

The BIST was simulated on each level's final netlist with the other level as
RTL, and on both final netlists together (``bist_summary.txt``, run 047).
Every run had zero delay and no SDF. The level runs use functional cell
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
ERROR. Every access crosses to the core clock, so a read takes six wait
states. The register file of release 1.1 decodes counter accesses a cycle
early, which changes no port or register behaviour. Software should set
``WINDOW`` and ``TICK`` before traffic starts.
``TICK.divider`` must equal the ``core_clk`` frequency in MHz (100 at
100 MHz) for the local time to run in microseconds.

Release 1.2 adds one register, ``LOCK`` at 0x018, which holds the estimator's
two lock thresholds. You need not set it.

=======  ======  =========  ============  ==================================================
Offset   Name    Type       Reset         Fields
=======  ======  =========  ============  ==================================================
0x018    LOCK    RW         0x0000_0044   [3:0] lock_at, [7:4] unlock_at (confidence 0 to 15)
=======  ======  =========  ============  ==================================================

A region locks at an update that leaves its confidence at ``lock_at`` or
above, and once locked it stays locked while its confidence is at least
``unlock_at``. At the reset value both thresholds are 4, which gives release
1.1's behaviour: a region locks at confidence 4 and unlocks at the first
update that leaves its confidence below 4. To let a locked region ride out a
few inconsistent observations, write an ``unlock_at`` below ``lock_at``,
together with ``WINDOW`` and ``TICK`` before traffic starts. With
``LOCK`` = 0x14, for example, a region that has just locked stays locked
through three inconsistent observations and unlocks on the fourth. Note that
a write changes no region's flag until that region's next update, and only a
core reset unlocks every region at once. The outcome of every field value
and the cycle from which a write counts are in the interface description's
section Registers, under ``LOCK``.

The ``ID`` register reads the same in release 1.1 and 1.2. To tell them
apart, write ``LOCK`` with a nonzero value and read it back. Release 1.1
reads zero at 0x018. Then write the value that you want to run with.

Power, IR drop and EM
---------------------

At the typical corner, the block takes 92.70 mW with the four-band workload
(run 047): 20.81 mW in each partition (of which 7.20 mW in its four map
SRAMs, run 043), 0.56 mW in the estimator SRAMs and 8.91 mW in the top's own
cells, 0.07 mW more than in release 1.1. That is 77 mA per rail at 1.2 V,
and 97 mA at 1.25 times. Release 1.2 keeps release 1.1's goal of at most
95 mW, so this goal is met. The activity comes from the workload test of the
top's bench (seed 1) on each level's final netlist, with every pin
annotated and ``LOCK`` at its reset value. The bench measures
200.0 Mevents/s in its window from 132.0 to 232.0 us, but the power is the
mean over the whole 236.6 us run, which averages 187.1 Mevents/s. Glitch
power is left out.

Sign-off solves the static drop of each rail once, at that power. The drop at
1.25 times is that solution times 1.25, because the grid is a linear
resistive network fed by fixed cell currents. The specification allows 2% per
rail for both levels together, so the sum below adds each level's worst drop
wherever it lies (``ir_em.txt`` of run 047's hand-off, with the partition's
drop as in run 043).

====  ===========================  ===========================  ============
Rail  Partition at 1.25 times      Top at 1.25 times            Sum
====  ===========================  ===========================  ============
VDD   0.751 mV, 0.0626%            3.249 mV, 0.2707%            0.3333%
VSS   1.474 mV, 0.1228%            3.259 mV, 0.2716%            0.3944%
====  ===========================  ===========================  ============

Supply EM is judged on sign-off's per-segment currents at 1.25 times against
0.7 x 0.6 = 42% of each layer's DC current limit in the technology LEF. No
segment of either level is over that bar (run 047). The partition's worst
segment is 0.564 of it (Metal1, VSS, a cell's supply finger), of 268,207
wires and vias judged, as in run 043. The top's worst is 0.896 of it
(Metal1, VDD, 0.09782 mA in a 0.26 um supply finger from x 2,073.81 um,
y 2,033.14 um to x 2,074.05 um, y 2,033.64 um, in the top strip), of 321,115
judged. Every other layer of the top is at most 0.322 of the bar (Metal5).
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

The hand-off of run 047 holds 77 files besides ``MANIFEST`` and
``SHA256SUMS``, named as in release 1.1's. Its ``MANIFEST`` gives the hash of
each judged database and names both levels' sign-off runs as PASS. For the
top, that is the ECO'd database (``build/aff_top_eco/6_1_eco.odb``) judged
with the ECO's sign-off configuration. It also names the checkout it was
gathered in, 4b698ad, with no uncommitted change. After cc72855 the commits
up to 4b698ad changed only the recorded figures, the run records, the
README, the design review, the ECO's start check and the IR and EM report's
choice of database, none of which a sign-off run reads. The SHA-256 of its ``SHA256SUMS`` is
77c5cd42c474f594fd755ccdc9ba98b5b7650c5c72214579cbfc8b47714e553d. Check that
hash before you read any of its files, and run ``sha256sum -c SHA256SUMS`` in
the hand-off's folder to check each file.

Against release 1.1's hand-off, the block's abstract, the constraints as
written and the partition's files are unchanged byte for byte, apart from
the dates in the partition's GDS and parasitics and the folder and run times
in its BIST logs. The top's layout, netlist, timing views and parasitics are
new. So are its effective constraints at the slow and typical corners,
because the registers' mean clock arrival moved by a few picoseconds and the
``hclk`` budgets now count from another reference register. Replace every
file of release 1.1, not only the top's layout.

The constraints as written take the port budgets from the registers' mean
clock arrival through the sign-off tool's ``sdc.tcl``, which you will not
have. Read the effective constraints instead. Their loads are in fF without
a units line, so run ``set_cmd_units -capacitance fF`` before ``read_sdc``, or
each load reads 1,000 times too large. The SPEF files of the three corners are
one extraction, with capacitance scaled by 1.12 at slow and 0.88 at fast.
``scripts/port_timing.tcl`` shows the whole sequence.

Known weaknesses
----------------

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
  MR-3). Release 1.3 does not change the broadcast or the maintenance.
* The scrubber's epoch bound holds at a divider of 6 or more and for events
  whose times advance with the local time; a stream whose timestamps run
  ahead of the local time at every event can outrun it. With every event on
  rows of one residue mod 4 the scrubber takes one slot in 1,900 at the reset
  divider, so four bands then take 199.89 Mevents/s.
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
  Sign-off counts 28 of 30 mutants caught and 19 of 20 control mutants
  (run 043, and again in run 047).
* The partition's power is that of band 0 in the workload, and the top counts
  every partition with it.
* The power, and so IR drop and EM, is the workload's mean over its whole
  run (187.1 Mevents/s), which is 6% below the peak event rate. The drop sum
  is a bound: it adds the two levels' worst drops, which lie at different
  places. Package and bump resistance is not included.
* In the partition's own IR solution its TopMetal1 pins are the ideal
  sources, so its TopMetal1 carries almost no current there. The top's
  solution carries each partition's current on those straps.
* The IR solver lumps each cell's supply pins onto one node, so single
  segments of the Metal1 supply fingers read high in the EM check. The worst
  segments of both levels (0.564 and 0.896 of the bar in run 047) are such
  fingers.
* The effective constraints give loads in fF without a units line, as
  section Hand-off contents describes.
* The BIST simulations run with zero delay. The run of both final netlists
  together starts from one state, and only one fault pattern (stuck-at cells
  in two SRAMs) is simulated.

Open items
----------

No item is open. The sign-off's pending list is empty, and in run 047 both
levels give SIGNOFF PASS, the partition with 29 checks passed and the ECO'd
top (``signoff/aff_top_eco.toml``) with 31, equivalence with the patched
RTL's synthesis, the ECO's frozen comparison and goals, and the kit's extra
DRC rules included. Every goal of release 1.1 still holds, the block's
workload power of 92.70 mW among them, and so do the ECO's own goals (156
cells added, 7 removed, none resized or moved, 382 nets rerouted). The
release sign-off runs of both levels (run 048) also give SIGNOFF PASS, with
30 and 32 checks passed. As for release 1.1, the release runs leave out the
kit's extra DRC rules, which run 047 covers.

The project's own checks of run 047 pass, after one fix to the start check,
which holds the rebuilt partition and release 1.1's rebuilt top to release
1.1's files. It first failed on the partition's GDS, which differed from
release 1.1's only in the dates that the stream writes. The check now leaves
those dates out, and ``make checks`` on run 047's build then passed, that
check included.
