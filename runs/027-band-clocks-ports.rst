Band clocks, port buffers and setup margin
==========================================

Run 024 left three sign-off misses on the partition, each needing a change
before the clock tree, and one flat-timing miss inside it (run 026). This run
rebuilt the partition from global placement with the changes below, routed
it, repaired it by the ECO stage and signed it off with the whole
``signoff run`` (``--record``). Flow of commit a3a9d07 (the ECO's bank pin
buffering of that commit; placement to routing unchanged since bfce4b8).

Causes
------

* Clock slew, 379 ps at typical against 150 ps on 63 clock pins: the tree
  builder gave each bank write gate's branch sixteen leaf buffers of five
  registers each, but spread each leaf over up to 1,148 um, along a whole
  channel and into the spine. The gate itself stood at the centre of its
  registers, between channel and spine.
* Port skew, 0.61 ns against 0.5 ns: the same branches clocked their port
  registers early.
* Port buffers: the flow had no port-buffering step (75 ports).
* Flat setup -0.237 ns inside u_band1 (s2_forward to forward_word), which the
  partition alone met by +0.016 ns: the same path reads 0.25 ns slower in
  the flat run, so the partition needs that much margin.

Changes
-------

* Global placement buffers every port with ``buffer_ports`` once the scan
  chains reach their ports, and ``insert_buffer`` for ``scan_mode``, which
  ``buffer_ports`` skips under case analysis (199 ports). Later stages run
  ``repair_timing -skip_buffer_removal`` and stop if a port loses its buffer.
  A ``dont_touch`` on the buffers was tried first and stopped
  ``repair_design`` (RSZ-3006).
* The clock tree stage rebuilds each gate's branch whose widest leaf spans
  over 150 um (the four write gates and three FIFO entry gates): registers in
  groups of at most eight within 60 um behind a ``sg13g2_buf_4`` at their
  centre, ``sg13g2_buf_8`` levels above, one ``sg13g2_buf_16`` beside the
  gate. The old buffers are removed through the timer's network commands;
  removed from the database directly, they crashed ``repair_design``
  (signal 11). Buffers ahead of each rebuilt gate then bring its registers
  within 0.15 ns of all registers' mean arrival at slow (two or three per
  write gate).
* A clock crossing between bands whose loads lie over 100 um west of the
  spine gets a second buffer at their centre: from the spine alone, the BIST
  data register's leaf reached an estimated 0.2 ns of slew at typical. A
  port register clocked over 0.3 ns late through a crossing takes the
  crossing from a higher node of the tree: the BIST data register went from
  0.595 ns late to 0.158 ns after two steps.
* Setup repair at the clock tree stage and in the ECO keeps a 0.3 ns margin.
* The ECO stage buffers the bank input pins of a net, one buffer per net and
  bank, when one of them is over 100 um from the driver or shows over
  0.35 ns of slew on its extraction, and places again with every cell free
  where upsized cells found no room among the held ones.

Flow figures
------------

===============================  ===========================================
Stage                            Result
===============================  ===========================================
global placement                 199 ports buffered, 4 chains of 907 to 908
clock tree (estimated wires)     setup +1.244 ns slow; hold +0.050 / +0.048
                                 ns slow / fast; worst estimated clock slew
                                 at typical 65 ps; port registers within
                                 0.24 ns of the mean
global route                     overflow 0; setup +0.097 ns on its estimates
detailed route                   0 markers after 10 passes, 2 antenna
                                 rounds; 30 minutes on 12 threads
ECO (own extraction)             before: setup -0.365 ns slow; 18 cells
                                 upsized, 185 hold buffers, 177 bank pins
                                 behind 61 buffers; 552 nets routed again to
                                 0 markers and 0 antenna nets
utilization (own measure)        49.2% after the ECO
===============================  ===========================================

Detailed routing passes: 22,404, 14,619, 13,432, 1,019, 71, 27, 7, 7, 1, 0
markers, then 3,627 to 0 and 339 to 0 over the two antenna rounds.

Sign-off
--------

The first two sign-off runs of this layout (ECO with one buffer per far pin,
then one per pin of over 0.35 ns) passed clocks and port buffers and failed
electrical on bank BIST data pins: 0.597 ns, then 0.676 ns, against
0.595 ns. Buffered one by one, those pins loaded their weak net further;
the ECO now gives each net one buffer per bank. ``runs/signoff.csv``
holds one value per figure, so it keeps only the final run's.

``signoff run signoff/aff_band.toml --record`` on the layout above:
**SIGNOFF PASS**, 28 checks passed (frozen, rebuilt, levels, goals, faults
and record not applicable). The partition's rows in ``signoff/pending``
(clocks and port buffers) were removed before this run, since nothing failed
under them.

=====  ======  ==============  ==============  ==============
Mode   Corner  setup WNS (ns)  TNS (ns)        hold WNS (ns)
=====  ======  ==============  ==============  ==============
func   slow    +0.205          0               +0.070
func   typ     +2.564          0               +0.085
func   fast    +2.927          0               +0.050
bist   slow    +0.205          0               +0.070
bist   typ     +2.564          0               +0.085
bist   fast    +2.927          0               +0.050
shift  slow    +18.270         0               +0.070
shift  typ     +22.141         0               +0.083
shift  fast    +24.322         0               +0.041
=====  ======  ==============  ==============  ==============

==========================  ==============================================
Figure                      Result (run 024 before)
==========================  ==============================================
clock-pin slew, typical     67 ps, limit 150 (379 ps)
port skew, func slow        0.336 ns at bist_data, limit 0.5 (0.612 ns)
port buffers                every port (75 ports without)
placed cells                26,693 (459,147 um2); 26,599 before
utilization (own check)     49.2% against 56% within one point (pending)
routing                     0 markers, 0 opens, 2,323,080 um, 210,074 vias
DRC, LVS                    0 markers (main and extra rules); pass
IR drop                     VDD 0.041%, VSS 0.037% against 0.8%
power                       24.30 mW (clock 6.84, banks 7.20)
EM (own check, 1.25x)       worst 0.71 of the 42% bar, on Metal1
scan shift (own check)      4 chains, all 3,631 flops, pass
mutants                     28 of 30, 19 of 20 in control
coverage                    100% lines, 99.3% branches
==========================  ==============================================

.. image:: 027-band-route.png
