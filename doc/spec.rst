WINCANTON-AFF specification
===========================

WINCANTON-AFF removes the events that LED headlamps and signs cause in a
320 x 240 event sensor. Such sources pulse at 90 Hz to 2 kHz, so the same
pixels fire again and again at a fixed period. The filter learns that period
and the phase of each 20 x 20 pixel region, and drops the events that fall on
a predicted edge. Every other event passes unchanged.

The block is one hardened macro in IHP SG13G2. It holds four identical band
partitions (``aff_band``), one per 80-column band of the array, under a top
level (``aff_top``) that holds the flicker estimator, the output merge, the
AHB-Lite register port and the memory BIST. The core clock runs at 100 MHz.
This document is the specification that the RTL, the reference model and the
testbench are written from. The port and register tables are in the interface
description, which you should read alongside it.

Event format
------------

Every event is 32 bits, the same at the input and at the output.

======  ==========  ==============================================
Bits    Field       Notes
======  ==========  ==============================================
31      polarity    1 = ON (brighter), 0 = OFF
30:23   row         0 to 239
22:14   column      0 to 319, global; band b owns 80b to 80b+79
13:0    timestamp   1 us per LSB, wraps every 16.384 ms
======  ==========  ==============================================

An event whose row is above 239, or whose column lies outside the band of the
input it arrived on, is invalid. It is accepted, counted in the band's
INVALID counter and dropped. It touches neither the map nor the estimator.

Data flow
---------

An event enters its band's partition, reads its own map row and both
neighbour rows, is compared with its region's prediction, and is either
suppressed or sent north to the top. The top merges the four filtered streams
into 64-bit beats of two events. ON events that find a valid previous ON time
in their pixel also produce a period observation. The observation goes north
to the estimator, which updates the region's period and edge and broadcasts
the new prediction back to the partition.

Local time
----------

Each partition keeps a 16-bit local time in microseconds. A divider counts
core cycles and advances the time by one every ``TICK.divider`` cycles
(reset value 100, so one microsecond at 100 MHz). Tests lower the divider to
compress time. A divider value of 0 is treated as 1.

Every accepted valid event carries a 14-bit timestamp. Its full 16-bit event
time is formed from the local time ``L`` as

``t = L + sext14(timestamp - L[13:0])``

where ``L`` is the local time in the cycle after acceptance, and the
difference is taken modulo 2^14 and read as a signed 14-bit number. Invalid
events do not reload the time.
The local time is then set to ``t``, and the divider count restarts. A
timestamp a little behind or ahead of the local time therefore moves the time
by that small amount, and a reload near a timestamp wrap carries into or
borrows from the upper bits instead of jumping by 16.384 ms. The event time
``t`` is what every later step of that event uses.

Pixel map
---------

Each partition holds its band's pixel map in four single-port 1024 x 64 SRAM
banks (``RM_IHPSG13_1P_1024x64_c2_bm_bist``). Row ``r`` lives in bank
``r mod 4``. The band-local column is ``c = column - 80 * band``.

================  ===================================================
Item              Value
================  ===================================================
bank              ``r mod 4``
word address      ``16 * (r div 4) + (c div 5)``, 0 to 959
pixel slot        ``c mod 5``
pixel field       bits ``12k+11 : 12k`` for slot k
pixel valid       bit 11 of the field
pixel time        bits 10:0 of the field: ``t[13:3]`` (8 us steps)
word epoch        bits 63:60: ``t[15:12]`` of the last write to the word
================  ===================================================

A map step is 8 us. The 13-bit step time of an event is ``n = t[15:3]``.

Reading a pixel's age
~~~~~~~~~~~~~~~~~~~~~

A stored pixel time holds only 11 bits, so it aliases every 16.384 ms. The
word epoch restores the upper bits. Every write to a word leaves only pixels
that were written at most 12.0 ms before the write's time (the event time, or
the scrub time of section Scrubber), so a valid pixel was written in
the window from 1536 steps before the start of the epoch's 512-step bucket to
its end. That window is 2047 steps wide, so the pixel's full step time is

``base = 512 * epoch - 1536`` (13 bits, modulo 8192)

``p13 = base + ((p11 - base[10:0]) mod 2048)``

and its age is ``age = (n - p13) mod 8192`` steps. The pixel counts as valid
only when its valid bit is set and ``age <= 1500`` (12.0 ms). A pixel stored
later than the event's own time (an event out of time order) gets an age
above 1500 and counts as invalid. The age is exact
as long as the write's time lies less than 53.5 ms before the event time. The
scrubber keeps every word within 53.1 ms of every event that the reload
accepts, at every divider, as long as the events that write come in time
order or at most 459 us out of it (section Scrubber).

Map update
~~~~~~~~~~

Only valid ON events write the map. The written word is the forwarded word of
the event's own row with:

* the event's pixel set to ``{1, t[13:3]}``, unless that pixel is valid with
  an age below 50 steps (0.4 ms), in which case it keeps its time so that the
  first ON event of a flash is the one stored;
* every other pixel whose age is over 1500 steps, or whose valid bit is clear,
  set to zero;
* the epoch set to ``t[15:12]``.

OFF events and invalid events write nothing.

Pipeline
--------

A partition accepts at most one event every two cycles. A slot is two core
cycles. The partition's ``ev_ready`` is a register, and it is high only in the
cycle ahead of a slot's acceptance edge, so handshakes can complete only on
alternate edges. Call the edge at which ``ev_valid`` and ``ev_ready`` are both
sampled high edge 0.

=====  ==========  ==================================================================
Stage  Register    Work
=====  ==========  ==================================================================
S0     edge 0      input register at the south edge
S1     edge 1      bank, word and region from the input register, straight to the pins of
                   banks r-1, r and r+1; the banks sample the read at edge 1
S2     edge 2      SRAM access; read data registered at each bank's pin edge (its clock
                   gated to the edge after a read); prediction table read
S3     edge 3      forwarding select against the write in flight; new own-row word into the
                   write register at that bank's pin edge
S4     edge 4      the bank samples the write at edge 4; ages, window and phase
S5     edge 5      suppress decision; observation formed
S6     edge 6      output FIFO head and observation register at the north edge
=====  ==========  ==================================================================

Reads are sampled on odd edges and writes on even edges, so a read and a write
never meet on a bank. The rows r-1 and r+1 of row 0 and row 239 do not exist;
their words read as all invalid.

Forwarding
~~~~~~~~~~

Event k+1 reads its banks at edge 2k+3, one edge before event k's write lands
at edge 2k+4. The write register, loaded once per slot at the end of S3 and
held for the whole slot, is the one write in flight. In S3 each of the three
words read is replaced by the write register's word when the bank and word
address match and the write is valid. Event k-1's write has landed before
event k+1 reads, so no older write needs forwarding.

Scrubber
~~~~~~~~

Every word must be rewritten often enough that its epoch stays meaningful
(section Reading a pixel's age). The scrubber does this with one pointer per bank (0 to 959) and
one wait count per bank.

* In each slot, a bank that the slot's event does not read, and that has not
  been scrubbed for at least 32 slots, is scrubbed: read at the slot's read
  edge and written at the slot's write edge, like an event on that bank. Its
  new word clears every pixel that is invalid or older than 1500 steps against
  the scrub time (below), and takes the scrub time's epoch. The pointer then
  advances.
* The scrub read passes no forwarding, and scrub writes are not forwarded to
  events, because an event's own rewrite applies the same clearing.
* A scrub's write is cancelled when the write in flight during its S3 is to
  the same bank and word. The pointer still advances, because that event
  write has already cleared the word and renewed its epoch. Holding the
  pointer instead would let a stream of events on one word stall the bank's
  scrub for good.
* A bank's wait counts the forward movement of the wait time ``V``: the later
  of the local time and the scrub time ``S`` (below), but at most 4096 us
  ahead of ``S``, so ``V = S + min(max(L - S, 0), 4096)``. A divider tick
  moves ``V`` while the local time is less than 4096 us ahead of ``S``, or
  while ``S`` follows the local time; a reload of an event with ``t >= S``
  moves it to ``t``, by ``t - V`` when that is not negative. A step back, the
  way back up to ``S``, and the local time's run beyond 4096 us ahead of
  ``S`` count as zero, so timestamps a little out of order add no waiting
  time. Every movement is counted whole, whatever its size.
* A movement below 256 us adds to each bank's elapsed time. A scrub of the
  bank pays for 42 us of it, or for all of it when it holds less, so the
  excess carries to the next scrub. A bank whose elapsed time is 42 us or
  more is urgent: it is scrubbed in the first slot in which it is free,
  whatever its 32-slot spacing, and when it is not scrubbed in a slot (the
  slot's event reads it, or it was scrubbed in the slot before, since a bank
  is scrubbed at most every other slot) the partition holds ``ev_ready`` low
  for the next slot. In that empty slot every bank that is due is scrubbed. A bank whose elapsed time reaches
  256 us holds the next slot too.
* A movement ``m`` of 256 us or more, a jump, holds the next slot and
  ``(m >> 4) + 30`` slots after it. In held slots every bank is free and is
  scrubbed every other slot, whatever its spacing: at least ``m / 32 + 13``
  scrubs, which pay 42 us each for the jump, for an elapsed time below
  512 us and for the ticks of the hold at a divider of 1. No event is taken
  during the hold. A jump comes from an event more than 255 us ahead of
  ``V``, or from the first event after an idle stretch in which the scrub
  time has fallen more than 4352 us behind the local time.
* The banks of a missing row (above row 239 or below row 0), and all banks in
  the slot of an invalid event, count as free.

The scrub time ``S`` follows the events, not the local time, because a
readout that holds its events through an output stall delivers them with
timestamps behind the local time. Each valid event whose time ``t`` is not
behind ``S`` (``t - S`` as a signed 16-bit number is at least 0) sets ``S`` to
``t``, so ``S`` is the latest event time. ``S`` then holds while the local
time runs on, until the local time is 8192 us ahead of it, and from then on
it follows the local time 8192 us behind. The reload reads a timestamp up to
8192 us behind the local time, so every later event taken in time order has
``t >= S``, and a pixel older than 1500 steps against ``S`` is invalid for
each of them. No pixel in the map was written after the latest event time,
so none lies after ``S``, and a scrub word fits ``S``'s epoch as an event's
word fits its own.

Epoch bound: a word that a scrub wrote at scrub time ``W`` is scrubbed again
after its bank's next 959 scrubs, each of which pays for at most 42 us of
``V``'s movement, so until then ``V`` moves at most 959 x 42 us = 40,278 us
plus the bank's elapsed time. When an event reads, that is below 512 us: no
event is taken while a bank has 256 us or while a hold lasts, and a reload
that does not hold adds below 256 us. ``V`` lies at most 4096 us ahead of
``W`` at the scrub. The reading event's time lies at most 8191 us ahead of
the local time, and the local time at most 4096 us ahead of ``V`` unless no
event has come for more than 4096 us, in which case every word has been
scrubbed at its 32-slot spacing within the last 614 us. An event's own write
takes its time ``t >= S`` as ``W``. So for events in time order a word is
read at most 8191 + 40,278 + 511 + 4096 + 1 = 53,077 us after its epoch was
written, within the 53.5 ms of section Reading a pixel's age, at every
divider and for every event that the reload accepts. A write of an event
out of time order, ``t`` behind ``S``, leaves its word ``S - t`` older, so
the bound holds for events up to 459 us out of order.

Worst case: with every event on rows of one residue mod 4, three banks are
read in every slot and are scrubbed only in the slots that the scrubber
takes, one per 42 us of ``V``'s movement, since the elapsed time carries its
excess. At a divider of 100 that is one slot in 2100 while the three banks'
waits run in step, and at most one in 2050 otherwise (a bank scrubbed in a
free slot within 32 slots of a taken slot starts its wait up to 0.64 us
late), so a band still accepts 49.98 Mevents/s and four bands 199.90
Mevents/s. The testbench's run takes 49,977 events a band in 100,000
cycles, and 9,996 in 20,000 cycles with every other event stamped 1 us
behind the one before. A jump costs its hold once: ``(m >> 4) + 31`` slots,
287 for the first event after a long idle stretch (5.7 us at 100 MHz) and
at most 798 (16.0 us) for an event 8191 us ahead of a local time that runs
4096 us or more ahead of ``S``, since ``m`` is at most 8191 + 4096 us.

Clear sweep
~~~~~~~~~~~

After reset and after BIST each partition writes zero to all 960 words of all
four banks, one word per bank per cycle, with ``ev_ready`` low. The top's
estimator clears its 192 regions in the same way. ``stat_clearing`` is high
from reset, and through BIST, until the sweep ends.

Output FIFO
~~~~~~~~~~~

Each partition's filtered events leave through an output FIFO of eight
entries (``BAND_FIFO_DEPTH``), whose head is the ``fe_valid`` and ``fe_data``
register at the north edge. An accepted event holds one of the eight places
from its acceptance until it leaves on ``fe_ready`` or is dropped in S5 as
suppressed or invalid. ``ev_ready`` for a slot is formed in the cycle ahead
from the number of places held, and it is high only while fewer than eight
are held. An event in S0 to S5 therefore always finds an entry, and no stage
stalls.

While ``out_ready`` is held low, a band takes an event in every slot in which
it is offered one (a slot that the scrubber takes aside) until its output FIFO
holds eight events, and ``ev_ready`` then stays low until an event leaves. By
then the band's skid buffer at the top holds two events, and the merge's beat,
spare and output registers hold up to three more, at most one a beat. A band
whose events all arrive during the stall therefore takes 10 to 13 of them, and
one that starts later than the others can have none in the merge. When
``out_ready`` rises, those three beats leave first, and each band's events
follow in acceptance order.

Measurement and suppression
---------------------------

Each event has a region: ``(r div 20) * 4 + (c div 20)``, 0 to 47 in a band.
The region's prediction table entry holds a lock flag, the period ``P`` in
microseconds (14 bits), the predicted edge ``E`` (16-bit local time) and a
stale count.

For the event, with the window pixels' ages computed as above from the
forwarded words:

* own age ``a`` (steps) and own valid flag, from the event's pixel;
* ``W = (P >> 4) + WINDOW.window_min`` microseconds;
* ``d = t - E`` as a signed 16-bit number, then ``d - P`` if
  ``d >= (P >> 1)``, or ``d + P`` if ``d < -(P >> 1)`` (one correction,
  computed without a further wrap);
* ``neighbours``: the number of the other 14 pixels of the 3 x 5 window
  (rows r-1, r, r+1; slots 0 to 4 of the word) that are valid with
  ``8 * age <= W``.

An ON event is suppressed when the region is locked, ``|d| <= W``, and either
its own pixel is valid with ``|8a - P| <= W`` or ``neighbours >=
WINDOW.neighbor_min``.

An OFF event is suppressed when the region is locked, its own pixel is valid
with ``8a < P``, and the ON time's phase ``d_on = d - 8a`` (plus ``P`` if below
``-P/2``) has ``|d_on| <= W``. It is the falling half of a flash whose rising
half was on the edge.

With ``CONTROL.filter_enable`` clear, no event is suppressed; the map,
observations and estimator work as usual.

Observation
~~~~~~~~~~~

A valid ON event whose own pixel is valid with 50 <= a <= 1500 steps sends
an observation, suppressed or not: ``{region[5:0], a[10:0], t[15:0]}``, 33
bits. The partition sends it in S6 on ``obs_valid``; there is no back-pressure.

Prediction table
~~~~~~~~~~~~~~~~

A broadcast writes the entry's lock, period and edge, and clears its stale
count. A broadcast to a region number that the band does not have is
ignored. A maintenance pointer visits one entry per slot, because it shares
the table's read port with the events' S2 read: when the entry is
locked and ``L - E`` (signed) is at least ``P >> 1``, it sets ``E = E + P`` and
increments the stale count. When the stale count reaches 15 the entry unlocks.
A maintenance write waits a cycle while a broadcast holds the write bus, and
is dropped when that broadcast was to the same entry, so the broadcast wins. A table read and a write of the same entry in one cycle
return the old value.

With no observation waiting ahead of it, a broadcast changes its table entry
at the 15th ``core_clk`` edge after the edge that takes the observation's
event, so the events taken 14 or more cycles after that event see it. Time
that the observation waits in its FIFO adds to this.

Estimator
---------

The top keeps each of the 192 regions' state in two two-port 256 x 32 SRAMs
(``RM_IHPSG13_2P_256x32_c2_bm_bist``), read on port A and written on port B,
at address ``48 * band + region``.

=========  =====  ============  ==============================
SRAM       Bits   Field         Notes
=========  =====  ============  ==============================
state A    3:0    confidence    0 to 15
state A    17:4   period        microseconds
state A    18     lock          flag with hysteresis, see LOCK
state B    15:0   edge          local time of the last flash start
state B    31:16  vote          time of the last vote, see below
=========  =====  ============  ==============================

The unused bits are written as zero. The clear sweep writes zero to every
region, lock flag and vote time included, so every region starts unlocked after reset and
after BIST.

Each band's observations enter a 4-entry FIFO at the top. A full FIFO drops
the new observation and counts it in the band's OBS_DROPPED counter, unless an
entry leaves in the same cycle. A round-robin arbiter issues one observation
into the estimator in any cycle that follows a cycle without an issue, so at
most one every two cycles. It takes the first band with a waiting observation
at or after its pointer. The pointer starts at band 0 after reset and moves to
the band after the one served. While the estimator's clear sweep runs, the
FIFOs hold their observations.
For an observation with period ``p = 8a`` and time ``t``:

* confidence 0: ``P = p``, ``E = t``, ``V = t``, confidence 1;
* otherwise, with ``d = (t - E) mod 2^16`` and the old ``P``:

  * when ``|p - P| <= P >> 3`` (consistent), ``P = P + ((p - P) >>> 3)``;
  * when the observation is consistent, and either ``d`` lies within
    ``P >> 3`` of ``P``, ``2P`` or ``3P`` (a predicted edge) or
    ``(t - V) mod 2^16`` does (an edge of the last vote), it starts a new
    flash: ``E = t``, ``V = t``, and the confidence rises by one, up to 15;
  * when it is inconsistent, or consistent with ``d >= P >> 1`` but on none of
    those edges, and ``(t - V) mod 2^16`` is at least ``P >> 1`` and below
    ``2^16 - (P >> 1)``, it votes down: the confidence falls by one and
    ``V = t``;
  * a consistent observation with ``d < P >> 1`` belongs to the flash that
    set ``E`` and changes nothing else, and so does an observation that would
    vote down within half a period after the region's last vote, or up to
    half a period before it (out of time order).

Each pixel of a flickering source sends an observation at every flash in
which it fires. A pixel that missed the flash before reports about ``2P``,
and a noise event reports any period at any phase. Only the first such
observation in a half period counts, so a flash that brings at least one pixel
that also fired at the flash before raises the confidence by one and, when
that pixel comes first, nothing else of the flash lowers it, even when the
flash's observations come out of time order. A flash whose
first observation votes down and whose later ones raise the confidence leaves
it where it was. Up to two flashes that bring no observation at all leave the
next one on a predicted edge. A source whose flashes mostly bring a pixel
that also fired at the flash before therefore locks and stays locked, while
noise alone raises a confidence only when its observation is consistent and
falls within ``P >> 3`` of a predicted edge or of an edge of the last vote.

A source that comes back after three or more flashes without an observation,
or in a new phase, is on no predicted edge. Its first observation back votes
down once and sets ``V`` to its flash, and the next flash lies on an edge of
``V``. That flash's first observation moves ``E`` to the source and raises the
confidence again, and its broadcast renews the partition's entry and clears
its stale count. After an absence of up to 12 ms the first flash back brings
that vote and the second the renewal. After a longer one the pixels' ages are
over 1500 steps at the first flash back, which brings no observation, so the
vote and the renewal come one flash later, or two at a long period, when the
16-bit difference to the old edge falls below half a period. A region at full
confidence therefore stays locked through a return. A source that stops leaves the
region to the partition's stale count (section Prediction table). A region
follows one source at a time, and a second source in it is suppressed only
where its flashes meet the first one's edges.

A source that changes its period votes down at most once per half period of
the old period and once per flash of its own, so a region at full confidence
unlocks no sooner than about ``12 x max(P_old / 2, P_new)``, and later when
pixels of the new source that missed a flash report the old period on an edge
and raise the confidence in between.

The update then sets the region's lock flag from the new confidence ``C``,
the region's flag before the update (``lock_old``) and the two thresholds of
the LOCK register:

``lock = C >= LOCK.lock_at || (lock_old && C >= LOCK.unlock_at)``

A region therefore locks when its confidence reaches ``lock_at`` and, once
locked, stays locked while its confidence is at least ``unlock_at``. The new
flag is both stored in state A and sent as the broadcast's lock bit. At the
register's reset value both thresholds are 4, and the law reduces to
``C >= 4``, the rule of release 1.1. The hold term uses the flag that the
estimator stored. A stale count of 15 (section Prediction table) unlocks only
the partition's table entry and leaves that flag as it is.

Updates of one region back to back are forwarded, so the second uses the
first's result, vote time included, and its ``lock_old`` is the first's new
flag. The blend is
computed as ``(p + 7P) >> 3``, which equals ``P + ((p - P) >>> 3)``. After
each update the estimator broadcasts
``{region[5:0], lock, P[13:0], E[15:0]}`` (37 bits) to the region's band.

Merge and output
----------------

Each band's filtered events enter a 2-entry skid buffer at the top (T7). The
merge takes up to two events per cycle from the four bands' heads in
round-robin order (T8) into the output register (T9). The first lane takes
the first waiting band at or after the round-robin pointer, the second lane
the next one, and the pointer then moves past the last band taken. A spare
entry beside the output register lets ``out_ready`` drive only the output
stage; it adds no latency. ``out_data[31:0]`` is
the first event and ``out_data[63:32]`` the second; ``out_keep`` marks which
are present (``2'b01`` or ``2'b11``, and ``2'b00`` while ``out_valid`` is
low). A beat holds at most one event of each
band. Order is kept within a band and is free across bands.

Latency and throughput
----------------------

An event accepted at edge 0 is in the output register after edge 9, and the
formatter takes it at edge 10: the latency is 10 core cycles from the
``ev_valid``/``ev_ready`` handshake to the ``out_valid``/``out_ready``
handshake, when nothing competes. A band accepts one event per slot, 50
Mevents/s, less the scrubber's slots; four bands give 200 Mevents/s and the
output carries two events per cycle.

Sizes and region size
---------------------

The region size sets the depth of each partition's prediction table and of the
estimator, and so most of a partition's flip-flops. It was chosen from the
first synthesis of the partition with the flow's own script (slow library,
SRAMs as black boxes; the cell counts include the four SRAM macros):

===========  ==============  ===============  ==========
REGION_SIZE  Cells           Without buffers  Flip-flops
===========  ==============  ===============  ==========
20           17,538          16,249           3,631
30           15,758          14,569           2,761
40           14,671          13,505           2,323
===========  ==============  ===============  ==========

A region of 20 pixels brings the partition nearest the planned 17,000 cells,
so ``REGION_SIZE`` stays 20 (48 regions per band, 192 in all). With the RTL
of release 1.5 (run 053) the partition synthesizes to 16,858 cells, 15,543
without buffers, with 3,678 flip-flops (release 1.4: 16,363, 15,123 and
3,655; release 1.3: 17,715, 16,389 and 3,655). The scrubber's elapsed times
and hold count add 23 flip-flops and synthesize to 14,020 um2 alone against
9,371 um2 in release 1.4. The top's own logic
synthesizes to 14,788 cells, 13,886 once the 902 buffers that ABC adds are
removed, with 2,466 flip-flops, against the planned 12,500 (release 1.1:
12,184, 11,368 and 2,425; the estimator's edge windows, vote time and
vote-time windows take most of the difference).

Floorplan
---------

The partition's four banks (784.48 x 336.46 um each) are turned in a 2 x 2
around a centre column, so that every pin edge faces it: banks 0 and 2 stand
against the west edge in R90 with their pins east, banks 1 and 3 against the
east edge in MXR90 with their pins west, in the same bit order. Banks 0 and 1
are the south pair, on the core's south edge; banks 2 and 3 the north pair.
The column between them is 275.56 um wide (260.44 um of rows inside the
halos). A centre band of ten rows between the pairs holds the write in
flight (``forward_word``) with the forwarding select, and the north band above
the north pair holds the prediction table as an array of 52 rows, with 20 more
rows for the logic around it. The read-data, write and BIST registers of each
bank are placed beside its pins, in the row nearest each pin and at most
30 um from the halo. The input register sits at the column's south end
under the event pins, the output FIFO and the other interfaces at its north
end under the north pins.

The outline follows from the utilization target and the column:

==============================  ===========================================
Item                            Value
==============================  ===========================================
column width                    275.56 um, so that a VDD strap of the
                                TopMetal1 grid (50.4 um per rail) crosses
                                each bank's 38.8 um periphery supply strip,
                                5.38 um in on the east banks and 17.34 um in
                                on the west banks
core                            948.48 x 1,905.12 um (1,976 sites, 504 rows)
core less the banks             751,184 um2
cells at 56%                    420,663 um2 (413,952 um2 final and 55.1%
                                in run 051)
die                             961.92 x 1,920.24 um, 1,847,117 um2,
                                aspect 2.00 (goal: at most 1,850,000 um2)
north band                      72 rows (the table's 52 and 20); 54 rows
                                filled to 84% and overflowed (run 030); the
                                72nd row takes the sg13g2_buf_2 that global
                                placement uses in place of sg13g2_buf_1
                                (run 042)
==============================  ===========================================

Every net between the north and the south of the partition passes the
column on Metal2 or Metal4, since the banks block Metal1 to Metal4. The global
route stage counts the nets whose pins lie on both sides of a line across the
column at each bank's quarter, middle and three-quarter heights, against the
column's vertical tracks less the router's reserves (20% of Metal2, 5% of
Metal4): 1,004 tracks over the 275.56 um column. Run 031 counted at most 590
nets on the 313.96 um column of release 1.0 (1,144 tracks), where the
earlier column floorplan had 1,034 against 846 and did not route.

The S3 forwarding loop runs from a bank's read register to the select and
the write register in the centre band. The farthest read register (a north
bank's last bit) lies about 802 um above the centre band and up to 130 um
from the column's centre, so the loop is one leg of at most about 0.93 mm,
against 1.12 mm in the column floorplan's run 023. The write data then leave
the centre band for the banks in S4, which has a whole cycle. The read path
from each bank is 7.35 ns of clock-to-output into a register beside its pin.

The partition's grid is TopMetal1 straps 4 um wide, 50.4 um apart per rail,
which are its supply pins. The turned banks' Metal4 supply pins run east-west
at a 5.62 um pitch, and each TopMetal1 strap that crosses a bank joins every
pin of its rail under it by a via stack (Via4, Metal5, TopVia1). The
periphery's ``VDD!`` pins reach only 38.8 um in from the pin edge, and the
column width places a VDD strap across that strip in each bank (816 stack
vias on it in each west bank and 952 in each east bank, run 036). The power grid stage stops if a bank's
``VDD!`` pins have none.

The utilization target is 56% of the final partition: standard cells over
the core less the banks. Global placement leaves about 89% of the final
figure and detailed placement, with the shared tie cells, about 92%, so the
floorplan check holds the earlier stages to 56% divided by 1.13 and by 1.08
(run 036).

The top places the four partitions side by side along the south, 39.84 um
apart, above a 30.24 um south margin for the event nets and the south supply
buses, with a 268.8 um strip to the north for the top's own logic and its two
SRAMs (pins facing south, a gap between them for the output bus). SRAM A,
west of the gap, is mirrored, so that its data bits 0 to 18 (the confidence,
the period and the lock flag) lie at its east end, toward the gap and SRAM B:
every data pin that the estimator's update reads or writes then lies within
1,232 um, from 1,503 to 2,735 um. The block
is 4,007.52 x 2,219.28 um (8,893,809 um2, against the specification's goal
of at most 9,480,000 um2 and release 1.1's of 8,900,000 um2). The strip's
height is set by the estimator SRAMs (136.97 um and their halos) under the
north supply buses and by the routing around them, where the partitions'
north pin nets, the merge buses and the clock trunks meet the top's logic.
Cut to 260 um on the 1.0 partitions, the top's global routing did not
converge: its overflow lay under and beside the east end of the second
SRAM, where Metal5 is the only horizontal layer over the SRAM. At 280 um it
routed without overflow (runs 037 and 038). The largest strip that meets
8,900,000 um2 on the 1,920.24 um partition is 270.06 um, and the strip is
268.8 um. With the grid's Metal5 joiners it routes globally without overflow
once Metal3 and Metal5 keep 0.25 and 0.1 of their tracks in reserve (run
051).

Over the partitions the top has TopMetal2 straps directly above
the partition's straps of the same rail, joined along their length. The
static drop limit of 2% per rail at 1.25 times the peak workload's power is
shared by the two levels, so each is held to 0.8% at the workload's power
(0.8 x 1.25 = 1.0% each). Every supply wire and via must carry at most
0.7 x 0.6 = 42% of its DC current limit at 1.25 times the workload's currents.

Clocks, resets and modes
------------------------

=========  ========  ============  =====================================
Clock      Port      Period        Domain
=========  ========  ============  =====================================
core_clk   core_clk  10 ns         everything but the AHB slave
hclk       hclk      20 ns         AHB slave and its half of the bridge
=========  ========  ============  =====================================

In scan shift both run at 40 ns. The clocks are asynchronous.

``core_rst_n`` is asserted asynchronously and released through a synchronizer
at the top and in each partition. It must stay low for at least 100 ns and
for at least 4 ``hclk`` cycles. A core reset alone clears every core register
(the register file to its reset values, the counters to zero), drops every
event in flight, and starts the clear sweep. While the core is in reset, an
AHB access ends with an ERROR response.

``hresetn`` is asserted asynchronously and released synchronously to ``hclk``
by the system. It resets the AHB slave and the hclk half of the bridge
directly, so a transfer in the first cycle after it rises is served. It must
stay low for at least 100 ns. An hclk reset alone leaves the core registers
and the event path untouched; a register write caught by it may or may not
take effect.

``mbist_en`` is static and changes only while ``core_rst_n`` is low.

===========  ========  ==========================================
Mode         SDC name  Case analysis
===========  ========  ==========================================
functional   func      mbist_en = 0, scan_mode = 0, scan_en = 0
memory BIST  bist      mbist_en = 1, scan_mode = 0, scan_en = 0
scan shift   shift     scan_mode = 1, scan_en free
===========  ========  ==========================================

Memory BIST
-----------

With ``mbist_en`` high, the controller runs March C- on all 18 SRAMs in
parallel after the core reset is released, through their BIST ports: up(w0);
up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0), with all-0 and
all-1 words. The 256-word SRAMs take the same address sequence and are idle
for addresses of 256 and above. Each SRAM is idle for one cycle before and
after its BIST_EN changes. After the core reset's release a partition starts
its clear sweep, and stops it when it sees ``mbist_active``, up to three
registers after the controller raises it. BIST_EN rises eight cycles after
``mbist_active``, so the sweep has stopped by then. A core reset during the
march stops it, and the BIST runs again from the start at the release when
``mbist_en`` is still high. The reset clears the memory enables as it is
asserted. Each BIST_EN register clears at the second ``core_clk`` edge that
samples the synchronized reset low, because the reset's assertion and the
first edge are not timed against each other, and the synchronizer holds the
reset low for at least two edges. An SRAM accessed in the cycle before the
reset is therefore idle for at least a cycle before its BIST_EN falls and in
every cycle after. A partition compares its banks' read data and keeps a
sticky fail per bank; the top does the same for its two SRAMs.
``mbist_done`` rises at the 10,273rd rising edge of ``core_clk`` after
``core_rst_n`` rises (one later when the release misses the reset
synchronizer's recovery time), and 10,240 of those cycles are the march
itself. When the march ends, ``mbist_done`` rises and
``mbist_fail`` is the OR of all 18 fail flags; both hold until the next core
reset. The maps and the estimator are then cleared, and the filter runs as in
functional mode. With ``mbist_en`` low, ``mbist_done`` stays low. With
``mbist_en`` high, the estimator skips its sweep after reset and sweeps once
the BIST has ended.

Register port
-------------

The AHB-Lite slave runs on ``hclk``. Every register is 32 bits at a word
address (``haddr[11:2]``). A transfer with ``hsize`` other than word gets a
two-cycle ERROR response and has no effect. Unmapped addresses read as zero
and ignore writes, with OKAY. Read-only registers ignore writes. IDLE and BUSY
transfers get a zero-wait OKAY.

==============  ==============  ====  ============  ===============================================
Offset          Name            Type  Reset         Fields
==============  ==============  ====  ============  ===============================================
0x000           ID              RO    0x4146_0100
0x004           CONTROL         RW    0x0000_0001   [0] filter_enable
0x008           STATUS          RO                  [0] clearing, [1] mbist_done, [2] mbist_fail
0x00C           WINDOW          RW    0x0000_0220   [7:0] window_min (us), [11:8] neighbor_min
0x010           TICK            RW    0x0000_0064   [7:0] divider (core cycles per microsecond)
0x014           MBIST_FAIL      RO    0             [15:0] map bank 4b+k, [17:16] estimator SRAM A, B
0x018           LOCK            RW    0x0000_0044   [3:0] lock_at, [7:4] unlock_at
0x100 + 16b     ACCEPTED_b      RW    0             events accepted by band b, invalid ones included
0x104 + 16b     SUPPRESSED_b    RW    0             events suppressed in band b
0x108 + 16b     INVALID_b       RW    0             invalid events dropped in band b
0x10C + 16b     OBS_DROPPED_b   RW    0             observations of band b dropped at a full FIFO
==============  ==============  ====  ============  ===============================================

LOCK holds the estimator's lock thresholds (section Estimator). Confidence
runs from 0 to 15. A ``lock_at`` of 0 locks every region at its first update
and keeps it locked whatever ``unlock_at``, and a ``lock_at`` of 1 to 15 locks
a region when its confidence reaches that value. An ``unlock_at`` below
``lock_at`` gives hysteresis, and an ``unlock_at`` of 0 keeps a locked region
locked until the next clear sweep. An ``unlock_at`` above ``lock_at`` acts as
one equal to it. For example, with LOCK = 0x14 a region that has just locked
at confidence 4 stays locked through three inconsistent observations
(confidence 3, 2 and 1) and unlocks on the fourth (0), while the reset value
unlocks it on the first.

Like the other configuration registers, LOCK is loaded by the core side of
the bridge at the end of the access cycle (``register_access`` high). Every
update that completes after that cycle uses the new thresholds. An update
that completes in the access cycle itself, its result entering the
estimator's write register at the same edge as LOCK, uses the old ones. A
write changes no lock flag by itself. A region keeps its stored flag until
its next update, which is judged with the new thresholds and that flag, so
the only way to unlock every region at once is a core reset, whose clear
sweep clears every flag.

The counters are 32 bits and saturate at 0xFFFF_FFFF. A write loads the
written value. An increment in the same core cycle as a write to that counter
is lost, because the write wins. Each counter's clock is gated, so it is
clocked only in a cycle that writes it or counts an event below saturation.

Every access, ID and unmapped addresses included, crosses to the core domain
through a four-phase request and acknowledge bridge, with ``hreadyout`` low
until the core side answers. A read takes five to eight wait states, as the
two clocks' phase falls: five or six after two or more idle hclk cycles, and
up to eight when its address phase follows the access before more closely,
since the bridge first waits for that access's acknowledge to fall. The first
access after ``hresetn`` can take one more. ``hrdata`` holds the value that
the core side returned for the last access that ended with OKAY, which for a
write is the register's value before the write. A counter read returns the
value before that cycle's increment. Each half of the bridge is reset by its
own domain's reset alone. The held address, write flag and write data have no
reset and the hclk side loads them only while its handshake is idle. The read
data has no reset either, and the core side loads it on the edge that raises
acknowledge, never after. A reset of the other domain therefore cannot change
them while they are being sampled. An access whose address phase is taken
while ``core_rst_n`` is low, or at the first or second hclk edge after it
rises, ends with ERROR. From the fourth edge on an access is served. Each side
returns its handshake to idle before it starts again.

The hclk side sees the core's reset state through a synchronizer of
``core_rst_n`` that ``core_rst_n`` sets asynchronously and that ``hresetn``
leaves alone, so a core reset shows at the next hclk edge. When the hclk side
sees the core in reset while its request is up and not yet acknowledged, it
ends the access with ERROR and drops the request at once. It then waits for
acknowledge to read low before it loads the held request again. The withdrawn
request is safe only because at least one hclk edge falls within the core
reset, so the request is low again before the core side leaves reset. Without
that edge the core side can take the old request after its reset while the
hclk side loads the next one. A plain two-flop synchronizer in place of the
set one would need 4 hclk cycles.

``hresetn`` sets the hclk side's acknowledge synchronizer high, and after an
hclk reset the hclk side loads nothing until that synchronizer reads low. A
synchronizer that samples through the reset, or one that resets low, can
deliver the acknowledge of the aborted request after the next request has been
loaded. The handshake needs ``hresetn`` low for at least 2 core cycles, which
the 100 ns minimum covers.

Model checking
--------------

Two Murphi models check the map pipeline and the register bridge, each cycle
by cycle at the smallest size at which requests collide. ``make model`` runs
both with rumur on four threads, each within five minutes, and fails when
either finds an error. ``make model-selftest`` runs variants with a known
fault (no forwarding, forwarding on the bank alone, no scrub cancel, a
cancelled scrub that holds its pointer, no taken slot for an urgent or owing
bank, a short clear sweep, a scrub against the local time, an urgent wait
one step longer, an urgent scrub that clears the elapsed time instead of
carrying its excess, no hold after a jump, an acknowledge synchronizer
without reset, no drain after ``hresetn``, a core reset without an hclk
edge, an acknowledge that never falls), and each must fail.

=================  ===============================================  ================================================
Model              Size                                             Leaves out
=================  ===============================================  ================================================
map pipeline       8 rows in four banks of two words, two pixels    the other three banks' scrubbers, events out of
                   a word, 4-bit step time, 3-bit pixel time,       time order, timestamps that run faster than the
                   2-bit epoch, ages valid to 3 steps, scrub        ticks, two ticks in one slot (a divider of 1),
                   spacing 2 slots, scrub time and event times up   invalid events (they act as empty slots),
                   to 1 step (8192 us) from the local time; wait    suppression, prediction and output
                   and elapsed times in half steps, the wait time   back-pressure, the epoch bound of section
                   at most half a step (4096 us) ahead of the       Scrubber (the scaled wait orders the scrubs
                   scrub time, urgent after 3 steps, a bank         and does not stand for 42 us)
                   holding the next slot at 4 steps, a jump at one
                   step holding 6 + its advance slots
register bridge    two registers of three values, both clocks at    AHB pipelining, the two-cycle ERROR, size
                   any ratio, synchronizers whose first stage may   checks, counter increments, a clock stopped
                   settle one edge late, up to three reset          during a reset
                   assertions a run
=================  ===============================================  ================================================

The pipeline model watches one word, chosen at the start, so every word is
checked in some run. Its events come in time order, each between the scrub
time and a sensor time that runs with the ticks and lies at most one step
(8192 us) ahead of the local time, so an event can be one step late or early
against the local time. It checks that every forwarded read of that word, and
every event and scrub write to it, equals an ideal map at the event's own time
or the scrub time, that a bank never takes two writes in one cycle, that
``ev_ready`` stays low during the sweep, that the scrubber closes the input
for at most a jump's hold (10 slots at the model's size), that no bank's
elapsed time overflows, and that no event is taken while a jump's movement
is not yet paid for by scrubs. A late event is judged at its own time,
so a scrub against the local time would clear pixels that the ideal map still
counts as valid. The variants with a later urgent wait, an urgent scrub that
clears its elapsed time and no hold after a jump fail on the last check, which
restates the scrubber's payment rule; with that check left out, the variant
that clears its elapsed time showed no map error in 88 million states before
its five minutes ran out. Order is
checked through the ideal map,
which takes the events in acceptance order. The other banks' scrubbers write
other words, and the slots that they take are among the gaps that the model's
input can leave anyway.

The bridge model checks that the core side samples the held request that was
loaded for the request it sees, that a read completes with the read data
loaded for it, that a write completing with OKAY has landed exactly once, that
no acknowledge arrives while the hclk side is idle, and that every transfer
ends with both sides back at idle. Its minimum reset lengths are the ones given
above.

RTL freeze
----------

Release 1.0 was built from the RTL frozen at commit d347680. Release 1.1
froze it again at the commit that gives the register file its early decode
(0d5f8ae, run 040), and a third time for its power goal (130b8b2, below);
release 1.1's layouts were built from that RTL. Release 1.3 freezes it a
fourth time, at commit 3d6a1d5, with release 1.2's lock change folded in
(section Release 1.2) and three faults mended (below), and a fifth time at
commit 4880b38 for two costs of those mends and two faults that their review
found (below). Release 1.5 freezes it a sixth time, at commit 116f674, for
the scrubber's wait (section Scrubber, review row CX-3), and lays the
partition out anew from that RTL; the top's RTL is unchanged. A later change to ``rtl/`` needs a reason from a
sign-off report, a row of the review table or a failing test.

The register file's change has a written reason. Release 1.0's worst top
path (+0.425 ns at slow) ran from the bridge's ``register_access`` register
to a counter through 13 logic cells and 10 fan-out buffers. Each counter's
write strobe was a 12-input AND of ``register_access``, ``register_write``
and ``register_address``, all launched on one edge, which synthesis built as
a serial chain (13 levels, 4.85 ns) whose shared nodes drove up to 40 loads,
and the read multiplexer had the same shape (an address bit on up to 229
gates). The bridge takes each request a cycle before ``register_access``
rises, so the register file now decodes the held request in that cycle into
32 registers, a write strobe and a read select for each of the 16 counters,
each high in exactly that request's access cycle, and forms the read data as
an OR tree over the selected counters. Every register, counter and AHB
output keeps its value in every cycle: a Yosys sequential equivalence run
against the release 1.0 register port proved all 750 matched points (the
combinational read data outside access cycles, which nothing samples, left
out), and the testbench, coverage and mutants pass unchanged.

Release 1.1 freezes the RTL a third time, at commit 130b8b2, for the block's
power goal of 95 mW. Run 040's sign-off power report (the workload run,
typical corner) gave 97.60 mW, and read by instance, most of each level's
register power is in flip-flops whose clock pins switch every cycle: in each
partition the 256 read data registers at the banks' pins, loaded every cycle
whatever the bank did, took 1.10 of its 7.49 mW of registers (the workload
reads a bank in 37% of cycles), and at the top the 512 counter flip-flops,
held by their load enable in most cycles, took 2.12 of 5.51 mW. Each bank's
read data register now has a clock gate (``aff_clock_gate``) enabled by a
register of the bank's read strobe, functional or BIST, so that it loads
only on the edge after a read, when the bank's output holds that read's word,
and holds the word otherwise. Each counter has a clock gate enabled in a
cycle that writes it or counts an event below saturation; its write and
increment are those of the early decode above. Both gates take ``scan_en``
as their test enable, so scan shift clocks every flip-flop. The testbench's
16 runs and coverage pass on the new RTL. The top's mutant draw catches 26 of
30 (bar: 85%) and 17 of 20 control mutants (bar: 70%), against 27 and 18
before: its two new survivors are the counters' saturation term
(``!counter_full`` stuck at 0 or at 1). The ``+test=errors`` run does fill
four counters (ACCEPTED_0, INVALID_1, SUPPRESSED_2 and OBS_DROPPED_3), but
mutants are drawn per instance of the generate loop, and the two survivors
sit in SUPPRESSED_1 (``counter_full`` stuck at 0) and INVALID_2
(``!counter_full`` stuck at 1), which that run leaves at 0xC3A5_xxxx. Release
1.2's testbench adds a saturation run that brings all 16 counters to
0xFFFF_FFFF and holds them there, and it catches both. No equivalence proof against the
earlier RTL was run: the read data register differs from release 1.0's in the
cycles after no read, which no output of the testbench's runs shows.

At the freeze every partition holds eight events in its output FIFO under
a long output stall, as section Output FIFO gives. The stall run of the
testbench (``+test=stall``, commit ffe6515) shows it for every band, from idle
and from full traffic, and closes row R-1 of the review table. It does not
reproduce the limit of seven that an earlier run record reported, so the RTL
was not changed. The same run fails on copies of the RTL that hold seven
events, which ``tests/cases/bench`` keeps as patches.

Release 1.3's RTL changes each have a failing test. A core reset during the
March C- cleared BIST_EN with the memory enable, right after an access, and
all 18 SRAM models reported an access within one cycle of the change
(``+test=mbist_pass,bist_reset``). Pixels that missed some of a source's
flashes held its region's confidence near zero, since every inconsistent
observation counted (``+test=regs,missed_flashes``). The scrubber cleared
pixels against the local time, which runs ahead of events that an output
stall holds back, so a late flash found its pixels cleared
(``+test=table,late_events``). Each run fails on release 1.2's RTL and passes
on release 1.3's. The review of the mended plan (rows MR-1 to MR-9 of the
review table) added ``noise_lock``, ``period_change``, ``predicted_edges``
and ``scrub_order``, and the estimator's update was restructured for timing
without changing its law (run 049).

Two later changes, at commit 04fb67c, each have a failing test as well. A
source that came back after four missing flashes, or in a new phase after
36.4 ms, voted its region down at every flash, since none of its flashes lay
on a predicted edge, and the partition's entry unlocked on its stale count
(``+test=latency,stall,returning_source``: 36 of 180 and 0 of 24 events
suppressed per band). The estimator now also takes an edge from the last
vote time. The scrubber's urgent wait of 38 us cost one slot in 1900 in its
worst case, below the specification's 199.9 Mevents/s (49,974 events a band
in 100,000 cycles, ``+test=hazards,scrub_rate``). The wait is 42 us, and the
epoch bound of section Scrubber holds under the conditions given there. Both runs fail on the RTL before that commit and pass on it. A
review of those changes on the requirements and the plan alone (rows RV-1 to
RV-10 of the review table) showed two more faults, mended at commit 4880b38:
timestamps 1 us out of order made the scrubber's wait count faster than the
local time (9,880 events a band in 20,000 cycles, 197.6 Mevents/s, in the
second phase of ``+test=hazards,scrub_rate``), and a flash whose observations
came out of time order voted its region down at every flash and never locked
it (``+test=latency,stall,returning_source,unordered_flash``: 0 of 36 ON
events suppressed). Both runs fail on the RTL before that commit.

Release 1.5's change, at commits 1259c5a and 116f674, has a failing test too.
The scrubber's wait counted a reload's forward jump as at most 63 us, and the
scrubs of an idle stretch wrote the scrub time's epoch 8.2 ms behind the
local time, so after a 20 ms idle stretch, 37.2 ms of events in every slot on
rows of one residue and one event 8,000 us ahead of the local time, probe
pixels read about 66.3 ms after their writes took small ages
(``+test=errors,saturation,epoch_bound``, which fails on the RTL before
1259c5a). The scrubber now pays for every forward movement of its wait time
(section Scrubber), and ``+test=resets,scrub_payment`` pins the payment of
an urgent scrub in an event slot.

Release 1.2
-----------

Release 1.2 added the LOCK register and the estimator's stored lock flag as a
functional ECO on the routed release 1.1 top. The ECO's patches, scripts and
sign-off configuration stay in ``eco/``, outside the build and CI, and run at
commit c50531e, where ``make signoff`` builds release 1.2. From release 1.3
the change is part of ``rtl/`` and ``tb/``, and both levels are laid out anew.
