WINCANTON-AFF integration notes
===============================

WINCANTON-AFF is one hardened block in IHP SG13G2 that sits between the pixel
array's readout and the link formatter. Four band partitions (``aff_band``)
lie side by side along the south edge, band 0 at the west end, and a strip of
top-level logic with the flicker estimator, the output merge, the register
port and the memory BIST lies north of them. The ports, registers and
outcomes are in the interface description. This note gives what you need to
place, supply, clock, reset, time and test the block in the chip.

Every figure below names the run that made it: run 027 for the partition and
run 029 for the top. The partition's outline is about to change with a new
floorplan, which moves the block's outline, its pins and its supply figures.
``make handoff`` writes them again from the release run, in the hand-off's
``reports/`` folder (``pins.txt``, ``port_timing.txt``, ``ir_em.txt`` and
``bist_summary.txt``), and those reports take precedence over the figures here.

Outline and pins
----------------

The block is 4,581.60 um wide and 2,167.62 um tall (run 029). Each partition is
1,105.44 um wide and 1,837.08 um tall (run 027), and the channels between
partitions are 39.84 um wide. The block's signals use layers up to TopMetal1,
and TopMetal2 carries the supply alone. All pins are on Metal2 to Metal4 at
the block's edge. Positions are the pin centres, in um from the block's
lower left corner (run 029).

=====  ===========================================  =======================
Edge   Pins                                         Position
=====  ===========================================  =======================
south  ``ev_valid[0]``, ``ev_data[31:0]``,            x 939.84 to 1,003.20
       ``ev_ready[0]``
south  band 1 (``ev_data[63:32]``)                  x 2,085.12 to 2,148.48
south  band 2 (``ev_data[95:64]``)                  x 3,230.40 to 3,293.76
south  band 3 (``ev_data[127:96]``)                 x 4,375.68 to 4,439.04
north  ``core_clk``                                 x 2,261.76
north  ``out_data``, ``out_keep``, ``out_valid``,     x 2,262.72 to 2,319.36
       ``out_ready``
north  ``core_rst_n``                               x 2,320.32
west   ``hclk``, ``hresetn``, the AHB-Lite           y 1,871.52 to 1,976.52
       signals, ``mbist_*``, ``scan_*``
west   ``scan_in[19:16]``, ``htrans[0]``,            y 2,160.48 to 2,165.52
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
three on the north edge and three on the south edge (run 029). You must
connect every tap, because the IR drop figures below assume all six as ideal
sources.

====  ==========================================  ================================
Rail  Tap x (um)                                  Pin depth from the edge (um)
====  ==========================================  ================================
VDD   762.28, 2,347.24, 3,794.92 (left edges)     44.04 north, 28.24 south
VSS   737.08, 2,322.04, 3,820.12 (left edges)     21.70 north, 12.41 south
====  ==========================================  ================================

Inside the block, TopMetal2 straps run north to south above each partition's
TopMetal1 straps of the same rail (4 um wide, 50.4 um apart per rail) and
TopMetal1 buses join them to the taps along the top strip and the 30 um south
margin. Keep chip-level TopMetal2 out of the block's outline.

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
trees. The port budgets below count from the clock at a register clock pin
inside the block (the registers' mean arrival), not from the clock port. At
the slow corner ``core_clk`` arrives there 3.996 ns after the port edge
(3.615 ns early), at the fast corner 1.723 ns (1.559 ns early). ``hclk``
arrives 0.459 ns after its port edge at slow and 0.192 ns at fast (run 029).
Your clock tree must deliver the readout's and the formatter's clocks with
the same insertion delay, or you must shift the budgets by the difference.

Resets
------

``core_rst_n`` is asserted asynchronously and released through synchronizers
inside the block. Hold it low for at least 100 ns and for at least 4 ``hclk``
cycles. ``hresetn`` follows AHB: assert it asynchronously, release it
synchronously to ``hclk``, and hold it low for at least 100 ns. It is timed as
an ``hclk`` input. Keep both clocks running while either reset is low,
because the register bridge clears its handshake with those edges.

Either reset may come alone. A core reset drops every event in flight, returns
the configuration and counters to their reset values and starts a clear sweep
of about 960 cycles, during which ``ev_ready`` stays low. Register accesses
end with ERROR until about 3 ``hclk`` cycles after it is released. An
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
numbered alike. They hold 16,917 flops (run 029).

Port budgets
------------

The table gives each interface's budget and the worst slack of its bits in
the functional mode, from the hand-off read into OpenSTA as you would read it
(``reports/port_timing.txt``, run 029). Setup is worst at the slow corner and
hold at the fast corner. The BIST mode gives the same figures. In scan shift
every port has 10 ns at 40 ns and at least 5.78 ns of setup slack.

=================================  ========  ==========  =============  ===========
Ports                              Clock     Budget      Setup slack    Hold slack
=================================  ========  ==========  =============  ===========
``ev_valid``, ``ev_data`` in       core_clk  4.0 ns      2.102 ns       0.217 ns
``ev_ready`` out                   core_clk  4.0 ns      4.709 ns       0.147 ns
``out_valid``, ``out_data``,       core_clk  5.0 ns      3.211 ns       0.132 ns
``out_keep`` out
``out_ready`` in                   core_clk  5.0 ns      1.851 ns       0.562 ns
AHB-Lite inputs, ``hresetn``       hclk      9.0 ns      8.633 ns       0.226 ns
AHB-Lite outputs                   hclk      9.0 ns      9.526 ns       0.156 ns
``mbist_done``, ``mbist_fail``     core_clk  5.0 ns      3.562 ns       0.257 ns
``scan_in``, ``scan_out``          core_clk  4.0 ns      1.630 ns       0.165 ns
=================================  ========  ==========  =============  ===========

An input budget is the latest arrival after the reference clock edge, and an
output budget is the delay that the chip may spend from the port to its
capturing register. The smallest input delay is 0.1 ns and the smallest output
delay 0 ns. A positive slack is what the block leaves you on top of the
budget: for example ``ev_data`` may arrive up to 7.999 ns after the edge at
the slow corner. Every worst slack in the report matches the sign-off run's
own sessions.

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

The BIST was simulated on each level's final netlist (``bist_summary.txt``,
runs 027 and 029). Every run below passed from four start states (all ones
and three random seeds), with zero delay and no SDF.

================================  =================  ==========  =========  ==========
Netlist                           Other level        Test        Cycles     MBIST_FAIL
================================  =================  ==========  =========  ==========
``aff_band``, all four copies     top as RTL         pass        10,273     0x00000
``aff_band``, all four copies     top as RTL         fault       10,273     0x10020
``aff_top``                       partitions as RTL  pass        10,273     0x00000
``aff_top``                       partitions as RTL  fault       10,273     0x10020
================================  =================  ==========  =========  ==========

The fault runs put one stuck cell in bank 1 of band 1 (word 975, bit 35) and
one in estimator SRAM A (word 200, bit 16). The bench reads ``MBIST_FAIL``
and compares all 32 bits with 0x10020, so a pass shows that exactly the two
faulty SRAMs were flagged.

Register port
-------------

Connect the slave to an AHB-Lite interconnect as an ordinary word-wide slave
with a 4 KB window. Only word transfers are served, and other sizes get
ERROR. Every access crosses to the core clock, so a read takes six wait
states. Software should set ``WINDOW`` and ``TICK`` before traffic starts.
``TICK.divider`` must equal the ``core_clk`` frequency in MHz (100 at
100 MHz) for the local time to run in microseconds.

Power, IR drop and EM
---------------------

At the typical corner, the block takes 111.4 mW with the four-band workload
(run 029): 24.3 mW in each partition (run 027, of which 7.2 mW in its four
map SRAMs), 0.6 mW in the estimator SRAMs and 13.6 mW in the top's own cells.
That is 93 mA per rail at 1.2 V, and 116 mA at 1.25 times. The activity comes
from the workload test of the top's bench (seed 1) on each level's final
netlist, with every pin annotated. The bench measures 200.0 Mevents/s in its window from
132.0 to 232.0 us, but the power is the mean over the whole 236.6 us run,
which averages 187.1 Mevents/s. Glitch power is left out.

Sign-off solves the static drop of each rail once, at that power. The drop at
1.25 times is that solution times 1.25, because the grid is a linear
resistive network fed by fixed cell currents. The specification allows 2% per
rail for both levels together, so the sum below adds each level's worst drop
wherever it lies (``ir_em.txt``, runs 027 and 029).

====  ===========================  ===========================  ============
Rail  Partition at 1.25 times      Top at 1.25 times            Sum
====  ===========================  ===========================  ============
VDD   0.558 mV, 0.047%             4.096 mV, 0.341%             0.388%
VSS   0.621 mV, 0.052%             3.916 mV, 0.326%             0.378%
====  ===========================  ===========================  ============

Supply EM is judged on sign-off's per-segment currents at 1.25 times against
0.7 x 0.6 = 42% of each layer's DC current limit in the technology LEF. The
partition's worst segment is 0.707 of that bar (Metal1, a cell's supply
finger), and none is over it. At the top one Metal1 segment of 218,301 is
over it, at 1.342 of the bar (VDD, 0.147 mA in a 0.26 um supply finger at
2,289.6, 1,995.8 um, in the top strip). Every other layer of the top is at
most 0.382 of the bar (Metal5). ``ir_em.txt`` lists the worst segment of every
metal and via layer of both levels.

Hand-off contents
-----------------

``make handoff`` gathers the hand-off in ``build/handoff`` from the last
sign-off run of each level. It takes each layout, abstract and Liberty view
only when its hash ties it to the database that the sign-off run judged, and
it fails otherwise.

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
``mbist/LEVEL/``                            the BIST runs on the final netlists
``reports/``                                IR and EM at 1.25 times, BIST summary, pins, port timing
``MANIFEST``, ``SHA256SUMS``                every file with its size, source and SHA-256
==========================================  ============================================================

The constraints as written take the port budgets from the registers' mean
clock arrival through the sign-off tool's ``sdc.tcl``, which you will not
have. Read the effective constraints instead. Their loads are in fF without
a units line, so run ``set_cmd_units -capacitance fF`` before ``read_sdc``, or
each load reads 1,000 times too large. The SPEF files of the three corners are
one extraction, with capacitance scaled by 1.12 at slow and 0.88 at fast.
``scripts/port_timing.tcl`` shows the whole sequence.

Known weaknesses
----------------

* Under long output stalls the partition's output FIFO holds at most seven
  events, one fewer than its eight entries, so ``ev_ready`` drops one event
  early. The cause is not traced.
* A few noise ON events with their own pixel history can unlock a locked
  region, as the estimator's law allows.
* The partition's power is that of band 0 in the workload, and the top counts
  every partition with it.
* The power, and so IR drop and EM, is the workload's mean over its run, which
  is 6% below the peak event rate. The drop sum is a bound: it adds the two
  levels' worst drops, which lie at different places. Package and bump
  resistance is not included.
* In the partition's own IR solution its TopMetal1 pins are the ideal
  sources, so its TopMetal1 carries almost no current there. The top's
  solution carries each partition's current on those straps.
* The BIST simulations take one level as its final netlist and the other as
  RTL, with zero delay. No run has both levels' final netlists together, and
  only one fault pattern (stuck-at cells in two SRAMs) is simulated.

Open items
----------

* Supply EM at the top: one Metal1 segment at 1.342 of the bar (run 029). The
  solver's currents at that node do not sum to zero, and the cause is not
  found. On the rail's 0.44 um width the same current would be 0.80 of the
  bar.
* The partition's utilization is 49.2% against 56% (run 027), and the
  partition and block outlines exceed their area goals. The new floorplan
  addresses both and changes the figures in this note.
* The release run, ``make signoff`` from a clean checkout on the new layout
  followed by ``make handoff``, has not been made. The figures here come from
  runs 027 and 029 and the hand-off gathered from them.
* The requirement asks for BIST results on the final netlists, and every SRAM
  is tested through its own level's final netlist. A simulation with both
  levels' final netlists together is not run.
