WINCANTON-AFF interface
=======================

The filter block (``aff_top``) takes four bands of sensor events on its south
edge, one valid/ready link per band, and delivers the filtered events on its
north edge as one 64-bit stream of up to two events a beat. An AHB-Lite slave
on the west edge, clocked by ``hclk``, gives access to the configuration, the
status and the per-band counters. Everything else runs on ``core_clk``. This
description gives what you see at the block's ports and registers, and at the
ports of the band partition (``aff_band``), which is hardened on its own. The
algorithms behind the outcomes are in the specification, whose section names
are used here.

Block ports
-----------

Every input is sampled, and every output changes, on the rising edge of the
clock named in the table. Band ``b`` uses bit ``b`` of ``ev_valid`` and
``ev_ready`` and bits ``32b+31:32b`` of ``ev_data``.

==============  =====  =====  ========  =====  ========================================================
Name            Dir    Width  Clock     Edge   Meaning
==============  =====  =====  ========  =====  ========================================================
core_clk        in     1      (clock)   north  core clock, 100 MHz (25 MHz in scan shift), at the centre
core_rst_n      in     1      async     north  core reset, active low, asserted asynchronously
ev_valid        in     4      core_clk  south  an event is offered on the band's ``ev_data``
ev_data         in     128    core_clk  south  the bands' events, 32 bits each, format below
ev_ready        out    4      core_clk  south  the band takes its event at the next edge, a register
out_valid       out    1      core_clk  north  a beat of filtered events is offered
out_data        out    64     core_clk  north  first event in bits 31:0, second in bits 63:32
out_keep        out    2      core_clk  north  ``01`` one event, ``11`` two events, ``00`` while idle
out_ready       in     1      core_clk  north  the formatter takes the beat at this edge
hclk            in     1      (clock)   west   fabric clock, 50 MHz, asynchronous to core_clk
hresetn         in     1      hclk      west   AHB reset, active low, released synchronously to hclk
hsel            in     1      hclk      west   slave select
haddr           in     12     hclk      west   byte address, bits 11:2 select the register
htrans          in     2      hclk      west   transfer type, a transfer when bit 1 is set
hwrite          in     1      hclk      west   write when high
hsize           in     3      hclk      west   transfer size, only ``010`` (word) is served
hwdata          in     32     hclk      west   write data, in the data phase
hready          in     1      hclk      west   the bus is ready, the address phase is taken when high
hreadyout       out    1      hclk      west   low while the slave extends the data phase
hresp           out    1      hclk      west   high for ERROR, in both cycles of the two-cycle response
hrdata          out    32     hclk      west   read data, valid in the last cycle of a read
scan_mode       in     1      static    west   scan test mode, 0 in operation
scan_en         in     1      both      west   scan shift enable, 0 in operation
scan_in         in     20     core_clk  west   chain inputs: ``4b+3:4b`` band b, 18:16 top, 19 top on hclk
scan_out        out    20     core_clk  west   chain outputs, numbered as ``scan_in``
mbist_en        in     1      static    west   memory BIST on the next core reset release
mbist_done      out    1      core_clk  west   the BIST has ended, held until the next core reset
mbist_fail      out    1      core_clk  west   an SRAM failed the BIST, valid while ``mbist_done`` is high
==============  =====  =====  ========  =====  ========================================================

Events in
~~~~~~~~~

An event is taken at a rising ``core_clk`` edge at which the band's
``ev_valid`` and ``ev_ready`` are both high. ``ev_ready`` is a register and is
high at most in every other cycle, so a band takes at most one event per two
cycles. ``ev_data`` is sampled only at that edge, so the source may change or
withdraw an event that has not been taken. ``ev_ready`` is low:

* while ``core_rst_n`` is low, and in the clear sweep that follows its release
  (about 960 cycles);
* during the memory BIST and the clear sweep after it;
* for one slot when the scrubber takes it for an urgent bank that it could
  not scrub in the slot before (the event read the bank, or the bank was
  scrubbed in the slot before that), or for a bank whose wait has reached
  256 us (at most one slot
  in 2050 at the reset divider when every event falls on rows of one residue
  mod 4, one in 2100 while the three banks' waits run in step, fewer
  otherwise);
* for ``(m >> 4) + 31`` slots after an event that moves the scrubber's wait
  time forward by ``m`` >= 256 us at once, while the scrubber pays for it:
  an event more than 255 us ahead of the local time (at most 798 slots), or
  the first event after an idle stretch of more than 4.35 ms (at most 287
  slots, 5.7 us at the reset divider), as the specification's section
  Scrubber gives;
* while eight events of the band are in its pipeline and output FIFO
  together, which is how ``out_ready`` back-pressure reaches the input (the
  specification's section Output FIFO).

======  ==========  ==============================================
Bits    Field       Notes
======  ==========  ==============================================
31      polarity    1 = ON, 0 = OFF
30:23   row         0 to 239
22:14   column      0 to 319; band b owns 80b to 80b+79
13:0    timestamp   1 us per LSB, wraps every 16.384 ms
======  ==========  ==============================================

An event with a row above 239, or a column outside its band, is taken,
counted in the band's INVALID counter and dropped. Every other event is valid.
The filter expects the events of one band in time order. A pixel that was
stored at a later time than an event's own counts as invalid for that event.
A band reads a timestamp as lying from 8192 us behind to 8191 us ahead of its
local time, and ages every pixel exactly for each such event, at every tick
divider, as long as the ON events of the band come in time order or at most
459 us out of it (the specification's section Scrubber).

Filtered events out
~~~~~~~~~~~~~~~~~~~

A beat is taken at a rising edge at which ``out_valid`` and ``out_ready`` are
both high. Once ``out_valid`` is high, ``out_data`` and ``out_keep`` hold
until the beat is taken. A filtered event is the valid event exactly as it was
taken, and every valid event that the filter does not suppress appears once.
Invalid and suppressed events never appear. Events of one band leave in the
order in which they were taken. Order across bands is free.

An event taken at edge 0 is in the output register after edge 9, and is taken
by the formatter at edge 10 when ``out_ready`` is high and nothing competes.
When events of other bands meet it at the merge and ``out_ready`` stays high,
an event with nothing queued ahead of it leaves within 11 cycles.
The output carries two events a cycle, so the four bands at one event per two
cycles each never wait for it while ``out_ready`` stays high.

Register port
~~~~~~~~~~~~~

The slave follows AHB-Lite. It takes an address phase at an ``hclk`` edge at
which ``hsel``, ``hready`` and ``htrans[1]`` are high. Its answers are:

======================================  ================================================================
Transfer                                Response
======================================  ================================================================
IDLE or BUSY (``htrans[1]`` low)        OKAY with no wait state
size other than word                    two-cycle ERROR, no effect
any word access, core domain in reset   two-cycle ERROR, no effect
word read                               OKAY after five to eight wait states, ``hrdata`` from the register
word write                              OKAY once the core side has written the register
======================================  ================================================================

Every word access, unmapped addresses and ID included, crosses to the core
domain through the bridge, and ``hreadyout`` is low until the core side
answers. A read's wait states depend on the two clocks' phase and on how
closely it follows the access before (the specification's section Register
port). An access whose address phase is taken while ``core_rst_n`` is low, or
at the first or second ``hclk`` edge after it rises, ends with ERROR. From the
fourth edge on an access is served. ``hrdata`` holds the value that the core
side returned for the last access that ended with OKAY: for a read the
register's value, for a write the register's value before the write.

Registers
---------

Every register is 32 bits wide. Bits not listed read as zero and ignore
writes. An unmapped address reads as zero and ignores writes, with OKAY.
Read-only registers ignore writes. Configuration and counters live in the
core domain, so a core reset returns them to their reset values and an
``hresetn`` alone leaves them as they are.

==============  ==============  ====  ============  ==================================================
Offset          Name            Type  Reset         Fields
==============  ==============  ====  ============  ==================================================
0x000           ID              RO    0x4146_0100   block identity
0x004           CONTROL         RW    0x0000_0001   [0] filter_enable
0x008           STATUS          RO                  [0] clearing, [1] mbist_done, [2] mbist_fail
0x00C           WINDOW          RW    0x0000_0220   [7:0] window_min (us), [11:8] neighbor_min
0x010           TICK            RW    0x0000_0064   [7:0] divider (core cycles per microsecond)
0x014           MBIST_FAIL      RO    0x0000_0000   [15:0] map bank k of band b at bit 4b+k,
                                                    [16] estimator SRAM A, [17] estimator SRAM B
0x018           LOCK            RW    0x0000_0044   [3:0] lock_at, [7:4] unlock_at
0x100 + 16b     ACCEPTED_b      RW    0x0000_0000   events taken by band b, invalid ones included
0x104 + 16b     SUPPRESSED_b    RW    0x0000_0000   events suppressed in band b
0x108 + 16b     INVALID_b       RW    0x0000_0000   invalid events dropped in band b
0x10C + 16b     OBS_DROPPED_b   RW    0x0000_0000   observations of band b dropped at a full FIFO
==============  ==============  ====  ============  ==================================================

``CONTROL.filter_enable`` low lets every valid event through. The map, the
observations and the estimator work as usual, so the filter is locked as soon
as the bit is set again.

``STATUS.clearing`` is high while any band or the estimator is in a clear
sweep, from a core reset and through the BIST until the last sweep ends. ``STATUS.mbist_done`` and ``STATUS.mbist_fail``
copy the ports of the same names. ``MBIST_FAIL`` holds the sticky fail flag
of each SRAM and is valid while ``mbist_done`` is high.

``WINDOW`` sets the phase window ``W = (P >> 4) + window_min`` microseconds
and the number of window neighbours that confirms a flash (section
Measurement and suppression). ``TICK.divider`` is the number of core cycles
per microsecond of local time. A value of 0 counts as 1. Tests lower it to
compress time.

``LOCK`` sets the confidence (0 to 15, section Estimator) at which the
estimator locks a region, and the confidence down to which a locked region
stays locked. A region locks at an update that leaves its confidence at
``lock_at`` or above, and once locked it stays locked while its confidence is
at least ``unlock_at``. Every update sends the new flag to the region's band
with the prediction, and only a locked region's events are suppressed.

================================================  ====================================================================
Field values                                      Outcome
================================================  ====================================================================
lock_at = 0                                       Every region locks at its first update and stays locked until
                                                  the next clear sweep, whatever ``unlock_at``.
lock_at = 1 to 15, unlock_at >= lock_at           A region locks at ``lock_at`` and unlocks at the first update that
                                                  leaves it below ``lock_at``, without hysteresis. The reset value
                                                  (4 and 4) gives the behaviour of release 1.1.
lock_at = 1 to 15, unlock_at = 1 to lock_at - 1   A region locks at ``lock_at`` and unlocks at the first update that
                                                  leaves it below ``unlock_at``.
lock_at = 1 to 15, unlock_at = 0                  A region locks at ``lock_at`` and stays locked until the next clear
                                                  sweep.
================================================  ====================================================================

With ``LOCK`` = 0x14, for example, a region that has just locked at
confidence 4 stays locked through three votes down (confidence 3, 2 and 1)
and unlocks on the fourth (confidence 0). At the reset value it unlocks on
the first. A vote down is an inconsistent observation at least half a period
after the region's last vote (specification, section Estimator).

A write changes no region's flag by itself. Each region keeps its flag until
its next update, which judges it with the new thresholds and the flag it
held, so a region locked under the old values can stay locked under new
values that would not have locked it. To unlock every region at once, reset the core. The clear sweep that
follows, like the one after the BIST, unlocks every region.

The ID register is the same in release 1.1 and 1.2. To tell them apart, write
``LOCK`` with a nonzero value and read it back. Release 1.1 has no register
at 0x018 and reads zero there. Write back the value that you want to run with
afterwards.

The counters saturate at 0xFFFF_FFFF. A write loads the written value, and an
increment in the same core cycle as the write is lost. A read returns the
value before that cycle's increment. An event counts in ACCEPTED at the second
``core_clk`` edge after the edge that takes it, in INVALID at the third and in
SUPPRESSED at the eighth. A dropped observation counts in OBS_DROPPED at the
ninth edge after its event is taken.

Resets and modes
----------------

=============  ===================  ============================================================
Reset          Minimum low          Effect at the ports
=============  ===================  ============================================================
core_rst_n     100 ns, and 4 hclk   ``ev_ready``, ``out_valid`` and ``mbist_done`` low, every event
               cycles               in flight dropped, registers and counters to reset values.
                                    After the release, the clear sweep holds ``ev_ready`` low. An
                                    AHB access ends with ERROR when its address phase is taken
                                    while the reset is low or at the first or second hclk edge
                                    after the release, and is served from the fourth edge on.
hresetn        100 ns               The AHB slave and its half of the bridge return to idle. A
                                    write caught by it may or may not take effect, whole. A
                                    transfer in the first cycle after the release is served.
=============  ===================  ============================================================

Both clocks must run while either reset is low. ``mbist_en`` may change only
while ``core_rst_n`` is low.

=================  ===========================================  ============================================
Mode               Inputs                                       At the ports
=================  ===========================================  ============================================
functional         mbist_en, scan_mode, scan_en low             as described above
memory BIST        mbist_en high, scan_mode and scan_en low     after the core reset release the March C-
                                                                runs with ``ev_ready`` low, and
                                                                ``mbist_done`` rises at the 10,273rd
                                                                ``core_clk`` edge after ``core_rst_n``
                                                                rises (section Memory BIST of the
                                                                specification), then the maps
                                                                and the estimator are swept, and the
                                                                filter runs as in the functional mode
scan shift         scan_mode high, both clocks at 40 ns         the 20 chains shift when ``scan_en`` is
                                                                high
=================  ===========================================  ============================================

Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one address or
resource, or says that their order is free.

================================  =========================================================================
Requests                          Outcome
================================  =========================================================================
two events on one map word,       The later event sees the earlier one's write, through forwarding, so the
back to back or on neighbouring   outcome is that of the events taken one at a time in the order taken.
rows
scrub and event on one map word   The event's write stands. A scrub write that would land after an event
                                  write it did not see is cancelled. A scrub only clears entries that have
                                  expired for every later event taken in time order whose timestamp the
                                  reload accepts, up to 8192 us behind the local time, so for such events
                                  nothing changes at the ports.
broadcast and table read of one   The read returns the entry before the broadcast. Later events see the
entry in one cycle                broadcast.
edge advance and broadcast on     The broadcast wins and the advance is dropped.
one entry
two observations of one region    The second update uses the result of the first, lock flag and vote time
                                  included.
                                  Observations of one band enter the estimator in their order, bands in
                                  round-robin order. A full 4-entry FIFO drops the new observation and
                                  counts it, unless an entry leaves in the same cycle.
counter increment and read        The read returns the value before the increment.
counter increment and write       The write wins, and the increment is lost.
configuration write during        Events taken after the write's OKAY use the new value. An event in the
traffic                           pipeline at that time may be judged with either value, field by field.
LOCK write and an estimator       An update that completes after the core cycle in which the core side
update                            writes ``LOCK`` uses the new thresholds, and one that completes in that
                                  cycle the old ones. Every observation that enters the estimator after
                                  the write's OKAY is judged with the new thresholds.
BIST entry and exit               BIST starts only at a core reset release with ``mbist_en`` high, so no
                                  event is in flight. No event is taken until the sweep after the BIST
                                  has ended. Register accesses are served throughout. A core reset
                                  during the march stops it, and every SRAM is idle for a cycle before
                                  and after its BIST_EN falls.
two events of one band in one     Never. A beat holds at most one event of each band. The first lane takes
beat                              the first waiting band at or after the round-robin pointer, the second
                                  lane the next one.
two register accesses             The bridge serves one access at a time, in AHB order.
================================  =========================================================================

Partition ports
---------------

The band partition ``aff_band`` holds one band's map, prediction table and
pipeline. Its event ports face the block's south pins, and every other port
sits on its north edge. Every north port but the clock, the reset and the scan
ports is registered on both sides.

=====================  =====  =====  ========  =====  ===========================================================
Name                   Dir    Width  Clock     Edge   Meaning
=====================  =====  =====  ========  =====  ===========================================================
core_clk               in     1      (clock)   north  core clock, from the top's trunk
core_rst_n             in     1      async     north  core reset, released by the partition's own synchronizer
band_index             in     2      static    north  band number, tied at the top, sets the band's columns
ev_valid               in     1      core_clk  south  as the block's, for this band
ev_data                in     32     core_clk  south  as the block's, for this band
ev_ready               out    1      core_clk  south  as the block's, for this band
fe_valid               out    1      core_clk  north  the head of the output FIFO holds a filtered event
fe_data                out    32     core_clk  north  the filtered event
fe_ready               in     1      core_clk  north  the top's skid buffer takes the event at this edge
obs_valid              out    1      core_clk  north  a period observation, one cycle, no back-pressure
obs_data               out    33     core_clk  north  ``{region[5:0], age[10:0], time[15:0]}``
pred_valid             in     1      core_clk  north  a prediction broadcast for this band, one cycle
pred_data              in     37     core_clk  north  ``{region[5:0], lock, period[13:0], edge[15:0]}``
cfg_bypass             in     1      core_clk  north  ``CONTROL.filter_enable`` inverted
cfg_window_min         in     8      core_clk  north  ``WINDOW.window_min``
cfg_neighbor_min       in     4      core_clk  north  ``WINDOW.neighbor_min``
cfg_tick_divider       in     8      core_clk  north  ``TICK.divider``
stat_accepted          out    1      core_clk  north  one cycle for each event taken
stat_suppressed        out    1      core_clk  north  one cycle for each event suppressed
stat_invalid           out    1      core_clk  north  one cycle for each invalid event
stat_clearing          out    1      core_clk  north  high from reset, and through the BIST, until the sweep ends
mbist_active           in     1      core_clk  north  the BIST owns the banks, no event is taken
mbist_sram_enable      in     1      core_clk  north  the banks' BIST_EN
mbist_memory_enable    in     1      core_clk  north  the banks' BIST memory enable
mbist_write            in     1      core_clk  north  BIST write of all four banks
mbist_read             in     1      core_clk  north  BIST read of all four banks
mbist_address          in     10     core_clk  north  BIST word address
mbist_data             in     1      core_clk  north  the bit written, or expected, in all 64 bits of a word
mbist_check            in     1      core_clk  north  compare the data of this read with ``mbist_data``
mbist_fail             out    4      core_clk  north  sticky compare fail of bank k at bit k, cleared by reset
scan_mode              in     1      static    north  scan test mode
scan_en                in     1      core_clk  north  scan shift enable
scan_in                in     4      core_clk  north  chain inputs
scan_out               out    4      core_clk  north  chain outputs
=====================  =====  =====  ========  =====  ===========================================================

An observation's ``age`` is the pixel's age in 8 us map steps (50 to 1500) and
its ``time`` is the event's 16-bit local time. A broadcast carries the
band-local region, the lock flag, the period in microseconds and the edge
``E`` of the specification's section Estimator (the local time of the last
flash start). A broadcast to a region number that the band does not have is
ignored.

A filtered event leaves in S6, so it is on ``fe_data`` after edge 6 when the
FIFO was empty. The observation of an event leaves in the same cycle. The
BIST bus reaches the four banks of every band alike, and each band compares
a read marked by ``mbist_check`` when its data arrives. The top reads
``mbist_fail`` only once the march has ended.

Port budgets of the partition
-----------------------------

The partition is timed on its own, so each port gets a delay budget derived
from the block's. The event ports connect straight to the block's south pins,
30 um away across the south margin. They take the block's 4.0 ns and 0.2 ns
of wire on top.

The north ports other than the clock, the reset and the scan ports are
registered on both sides. An input therefore arrives after the top register's clock-to-Q (about 0.5 ns at the slow corner), the wire from
that register to the pin, and the skew left between the top's tree and the
partition's (about 0.3 ns after the top is balanced to the partitions' clock
latency). The longest wire belongs to the configuration and BIST buses, which
one register near the centre of the top strip drives to all four bands, at
most about 2 mm or 1.0 ns at 0.5 ns per mm. That is 1.8 ns, budgeted as
2.0 ns. The longest output wire belongs to the statistics pulses, which run to
the register file at the west end of the strip, up to about 4 mm or 2.0 ns.
With the top register's setup (about 0.2 ns) and the skew, an output needs
2.5 ns outside the partition, budgeted as 3.0 ns.

The scan ports go straight to the block's test pins on the west edge, across
up to about 4 mm of the top strip. They take the block's test budget (4.0 ns,
or 10 ns in shift) and 2.0 ns of wire.

==================================================  ==========  ==========  ===========================
Ports                                               func, bist  shift       Derived from
==================================================  ==========  ==========  ===========================
ev_valid, ev_data (in), ev_ready (out)              4.2 ns      10.2 ns     block event budget, wire
north inputs (fe_ready, pred_*, cfg_*, mbist_*,     2.0 ns      10.0 ns     top clock-to-Q, wire, skew
band_index)
north outputs (fe_*, obs_*, stat_*, mbist_fail)     3.0 ns      10.0 ns     wire, top setup, skew
scan_mode, scan_en, scan_in (in), scan_out (out)    6.0 ns      12.0 ns     block test budget, wire
core_rst_n                                          async       async       partition's own synchronizer
==================================================  ==========  ==========  ===========================

In shift both sides of a registered boundary take the shift budget of 10 ns
at the 40 ns period.
