Release 1.3: trials of the mended RTL
=====================================

Run 049 is the series of layout trials that judged release 1.3's RTL before
its release build. The partition trial is ``make band-gds band-views
THREADS=8 BAND_ROUTE_THREADS=8`` on a fresh clone of commit 312b30d, the
first mended RTL, with an empty build folder. The top trials ran the top's
flow to global route (``make top-groute THREADS=8``) in a second checkout,
one per estimator version, each against that partition's abstract and timing
views (``BAND_LEF``, ``BAND_LIB_SLOW``, ``BAND_LIB_FAST``, ``BAND_GDS`` and a
partition latency of 1.542 ns given on the command line).

Partition
---------

The partition's changes are small: BIST_EN's register clears on a clock edge
in the reset, the scrub time adds 30 flip-flops (3,665 against 3,635), and a
bank is urgent at 38 us. Synthesis gave 17,592 cells (16,307 without
buffers), the route 57.0% utilization with no overflow, and the flow's
timing after its ECO +1.226 ns setup at slow and +0.050 ns hold at fast.
The release RTL differs from this trial's partition only in the clock edge
at which BIST_EN clears and in the scrub time's forward-only update.

Top
---

======  =============================================================  ======  =========  ==========
Trial   Estimator as synthesized                                       Cells   Placement  Global
                                                                                 WNS ns     route WNS ns
======  =============================================================  ======  =========  ==========
2       phase test on three predicted edges, six comparators after     12,470  -1.909     -0.010
        a subtraction; forwarding select after the stored registers
3       forwarding select ahead of the stored registers                12,258  -0.920     -0.075
4       each edge window as one modular sum and one compare            12,040  -0.907     +0.003
5       lock flag judged for each confidence the update can leave      12,194  -0.017     +0.006
6       each window bound as one sum and its sign, in parallel         12,611  +0.083     -0.020
======  =============================================================  ======  =========  ==========

Cells are the synthesis count without ABC's buffers. Placement WNS is the
placement stage's, before the clock tree; global route WNS is the flow's at
the slow corner after the tree and repair.

Trial 2's worst path started at ``fetched_hit``, the forwarding select,
which drives 51 multiplexers of the region's state and took 1.9 ns of
buffers before the first gate of the update::

    0.359    3.368 v u_estimator.fetched_hit_reg/Q (sg13g2_sdfrbpq_1)
    0.199    3.567 v fanout1666/X (sg13g2_buf_8)
    ...
    0.308    5.236 ^ fanout1008/X (sg13g2_buf_4)
    ...
   -0.010   slack (VIOLATED)   u_estimator.write_vote[10]_reg/D

Trial 3 moved the select ahead of the stored-state registers, where the SRAM's
5.3 ns clock-to-output leaves time for one multiplexer. Its worst path then
ended at ``write_lock`` through three hold buffers (1.9 ns of
``sg13g2_dlygate4sd3_1``) that hold repair had put on the comparators shared
with LOCK's thresholds: ``cfg_lock_at`` is clocked 0.44 ns before
``write_lock`` at the fast corner, through a short path. Trial 5 judges the
flag for each confidence that the update can leave (current, one up, one
down, one), so the thresholds reach ``write_lock`` through the last
selection only, and the hold buffers left the update's path.

From trial 5 on, the worst paths are the update itself, about 30 gates from
``fetched_time`` or ``stored_edge`` through the window sums, the decision and
the selection of the 16-bit edge and vote, with no long wire. Trials 4 to 6
differ by 0.03 ns at global route, which is within the variation of the
placement; the release RTL takes trial 6's form, whose placement timing was
the best.

Trial 6 went on through detailed route and the flow's ECO (``make
top-layout THREADS=6``) to judge the routed slack before the release build:

=========================================  ===========  ========  ===========
Stage                                      Setup, slow  Hold      Electrical
=========================================  ===========  ========  ===========
detailed route                             -0.073 ns    +0.078    173
ECO repair, before its reroute             +0.067 ns
ECO round 1, routed and extracted          +0.011 ns    +0.132    4
=========================================  ===========  ========  ===========

The ECO's setup repair needed 2 resized cells and 3 pin swaps; its reroute
of 642 nets then took 56 ps from the update paths. The release build's ECO
therefore keeps 150 ps for its rerouting instead of 50 ps (commit 7153926).
The trial's routed top was not signed off.
