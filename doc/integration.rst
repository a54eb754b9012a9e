WINCANTON-AFF integration notes
===============================

WINCANTON-AFF is one hardened block in IHP SG13G2, 4,581.60 um wide and
2,167.62 um tall (run 025). The hand-off views (``make handoff``) give its
abstract, timing views per corner, netlist, parasitics and constraints. It sits
between the pixel array's readout and the link formatter. Four band
partitions lie side by side along the south edge, band 0 at the west end, and
a strip of top-level logic lies north of them. The ports, registers and
outcomes are in the interface description. This note gives what you need to
place, clock, reset and test the block in the chip.

Outline and pins
----------------

========  ======================================================================
Edge      Pins
========  ======================================================================
south     ``ev_valid[b]``, ``ev_data[32b+31:32b]`` and ``ev_ready[b]`` of band b,
          each directly below its partition, band 0 westmost
north     ``out_valid``, ``out_data``, ``out_keep``, ``out_ready``, ``core_clk``
          and ``core_rst_n``, at the centre
west      ``hclk``, ``hresetn``, the AHB-Lite signals, ``scan_*`` and ``mbist_*``,
          on the top strip
east      none
========  ======================================================================

The readout should sit against the south edge: the event inputs are budgeted
4.0 ns after the clock and ``ev_ready`` must be captured 4.0 ns before the
next edge. The formatter may sit across the die, since the output has a 5.0 ns
budget. The AHB-Lite signals have 9.0 ns each way on ``hclk``. The block's
signals use layers up to TopMetal1. TopMetal2 carries the supply alone, with
three taps per rail on the north edge and three on the south edge.

Clocks
------

=========  ========  ============================  ==========================
Clock      Period    Uncertainty (setup, hold)     Notes
=========  ========  ============================  ==========================
core_clk   10 ns     0.3 ns, 0.05 ns               north edge, centre
hclk       20 ns     0.6 ns, 0.05 ns               west edge, asynchronous
=========  ========  ============================  ==========================

Both clocks run at 40 ns in scan shift. The two clocks are asynchronous, and
every crossing inside the block goes through its own two-flop synchronizers,
so no timing relation between them is needed. The block contains its own
clock trees.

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

=============  ========  =============================================
Mode           SDC name  Inputs
=============  ========  =============================================
functional     func      ``mbist_en``, ``scan_mode``, ``scan_en`` low
memory BIST    bist      ``mbist_en`` high, ``scan_mode``, ``scan_en`` low
scan shift     shift     ``scan_mode`` high, ``scan_en`` free
=============  ========  =============================================

Tie ``scan_mode`` and ``scan_en`` low in the application. The 20 scan chains
are ``scan_in[4b+3:4b]`` for band b, ``scan_in[18:16]`` for the top on
``core_clk`` and ``scan_in[19]`` for the top on ``hclk``, with the outputs
numbered alike.

Memory BIST
-----------

``mbist_en`` is static: set it while ``core_rst_n`` is low. With it high, the
block runs March C- on all 18 SRAMs in parallel when the core reset is
released, and ``mbist_done`` rises 10,271 core cycles later. ``mbist_fail``
is then the OR of the 18 sticky fail flags, and the ``MBIST_FAIL`` register
gives each SRAM's flag. Both outputs hold until the next core reset. After the
march the block clears its memories and runs as in the functional mode, so a
chip can test the memories at power-up and go on without another reset. No
event is taken during the march.

Register port
-------------

Connect the slave to an AHB-Lite interconnect as an ordinary word-wide slave
with a 4 KB window. Only word transfers are served, and other sizes get
ERROR. Every access crosses to the core clock, so a read takes six wait
states. Software should set ``WINDOW`` and ``TICK`` before traffic starts.
``TICK.divider`` must equal the ``core_clk`` frequency in MHz (100 at
100 MHz) for the local time to run in microseconds.

Hand-off views
--------------

================  ===========================================================
View              Content
================  ===========================================================
GDS               the block with the partitions merged in
LEF               the block's abstract, pins and blockages
Liberty           timing views at the slow, typical and fast corners, each
                  written in a session of its own
Verilog           final netlists of the top and of the partition
SPEF              parasitics of the top and of the partition at each corner
SDC               constraints for func, bist and shift as written, whose port
                  budgets call the sign-off tool's ``sdc.tcl`` for the
                  registers' mean clock arrival; and under ``effective/``
                  the SDC that each sign-off timing session wrote, one per
                  mode and corner, with that reference resolved to a register
                  clock pin of the final netlist
================  ===========================================================

Figures that rest on an abstract or on typical-only SRAM models are
estimates, and the run records say which they are.
