Release 1.3: the release build
==============================

Run 050 is the release build of release 1.3: a fresh clone of commit
98dd812 (the RTL frozen at 3d6a1d5) with an empty build folder, brought
forward by ``git pull`` between its steps. The partition was laid out with
``make band-gds band-views THREADS=8 BAND_ROUTE_THREADS=8``; each later
commit changed only the partition's ECO stage (``flow/eco.tcl``), the top's
ECO stage (``flow/top_eco.tcl``), the testbench, documents and records, so
make reran the partition's ECO stage and everything after it, and the top's
stages from global placement on. ``make signoff THREADS=8
BAND_ROUTE_THREADS=8`` then built the top and ran both levels' sign-off and
the project's own checks.

Partition
---------

The first partition sign-off failed ``electrical`` in every mode and corner
on bank 0's clock pins::

    fail slew/func/slow_1p08V_125C: 2 pins over; worst
      g_bank[0].u_port.u_bank.u_sram/A_CLK 0.6922 ns (at most 0.5952)

Bank 0 is clocked from the clock pin's own net, by a buffer that the tree
stage stands beside the clock pin, so its net runs several hundred um to the
bank; routing put four antenna diodes on it. The trial of run 049 had no
diodes there and 0.579 ns. The partition's ECO stage now judges each bank's
clock pins on its own extraction (0.687 ns there): where they exceed 0.5 ns
at slow it upsizes the driver to ``sg13g2_buf_16`` and puts a
``sg13g2_buf_8`` beside the bank's pins. The upsized driver alone (second
try) left 0.388 ns at fast against 0.38 ns, since the long wire dominates
there; with the buffer at the pins the slews pass, but eight write data pins
of bank 0 then missed hold at fast by up to 0.047 ns (third try), because
the stage timed the new clock net on estimates (+0.285 ns there for the
worst pin). A hold margin of 0.2 ns more at that bank's inputs changed no
repair, so the stage now repairs them with 0.4 ns more: 36 hold buffers in
all instead of 18, and the partition's own view at fast reads +0.054 ns of
hold (fourth try).

The partition's utilization is 57.5% (the stage's count before sign-off),
over 56% within one point; it stands in the pending list.

The partition's sign-off then failed only its utilization goal: standard
cells take 57.57% of the free core against 57% at most (55 to 57), 426,280
um2. Its gate-level runs had first failed ``period_change`` from two of the
random starts (41 of 262 verdicts left open against the run's 15%), because
the sources drew which pixels miss a flash from ``$urandom``, which the
gate-level runs reseed; the sources now draw from their own generator
(commit 117f729). The goal stands in the pending list
(``aff_band:goals:cells_over_free_core_pct/max``), which leaves both levels
open: sign-off's levels check leaves the top open while its partition is.
``repair_timing -recover_power``, tried on the routed partition to shed area
on its +1.36 ns of setup slack, crashed in ``RecoverPower::downsizeDrvr``.

Top
---

The top's routed slack at slow was -0.103 ns. Its ECO, with 150 ps kept for
its own rerouting after run 049's trial, repaired the setup paths, and
rerouting 620 nets left -0.035 ns, with 13 electrical violations::

    round 1, before: setup -0.103 ns, hold 0.053 ns, electrical violations 163
    round 1: cells added or resized 497, moved 248, nets routed again 620
    round 1, after: setup -0.035 ns, hold 0.134 ns, electrical violations 13

The top flow now runs two ECO rounds (commit bc0ad79), the second on the
first round's extraction. That gave +0.135 ns at slow in the flow
(``round 2, after: setup 0.135 ns, hold 0.148 ns, electrical violations 3``),
and sign-off passed slack (63 of 63) and electrical, but failed ``clocks``::

    fail slew/func/typ_1p20V_25C: 401.06 ps (at most 150),
      u_estimator.stored_confidence[1]_reg/CLK; 13 of 2466 pins over

The tree builder had put the estimator's stored-state registers, which stand
at SRAM pins from x 1,285 to 2,821 um, on one leaf with its buffer at x
2,531 um and two antenna diodes; a leaf of the write registers is spread
the same way. A split of such leaves in the top's ECO (the registers grouped
by x within 300 um, each group away from the leaf buffer given a copy of that
buffer beside it, on the same input net) was tried twice. Split wherever a
leaf spread over 600 um, and then wherever it also saw over 250 ps at slow,
it split both leaves each time, and the update paths, which the write
registers capture, fell to -0.216 ns after the first round and -0.292 ns
after the second. The split was reverted, the top was built again with the
two-round ECO, and the clock slew stands in the pending list.

Results
-------

.. image:: 050-top-route.png
   :width: 480

.. image:: 050-band-route.png
   :width: 240

Both levels give **SIGNOFF OPEN** with 28 checks passed each: the partition
on its utilization goal (57.57% against 57), the top on the estimator's
clock slew (401 ps at typical against 150 ps, 13 pins) and on its levels
check, which stays open while the partition is.

==========================  ==================  ==================
Figure (sign-off, run 050)  aff_band            aff_top
==========================  ==================  ==================
setup, func, slow           +1.358 ns           +0.135 ns
setup, func, typ / fast     +2.698 / +3.001     +3.188 / +3.759
setup, shift, slow          +20.745 ns          +6.775 ns
hold, slow / typ / fast     +0.175 / +0.109 /   +0.303 / +0.200 /
                            +0.054              +0.148
IR drop, VDD / VSS          0.125 / 0.055 %     0.225 / 0.224 %
power at the workload       21.07 mW            94.32 mW (block)
cell area                   426,275 um2         327,151 um2
==========================  ==================  ==================

The project's own checks (``make -k checks``) on this build: four-state
reset, scan shift (3,655 flops in the partition, 17,086 in the block), flat
timing (setup +0.135 ns at slow, hold +0.054 ns at fast), correlation
(+1.5 ps and -0.3 ps), weak buffers in series and the floorplan passed, the
floorplan's utilization item open. EM passed in the partition (0.611 of the
bar) and failed in the top on one Metal1 finger segment (1.080 of the bar at
(2035.7, 2011.7) um), now in the pending list. No release run and no
hand-off were made from this build.
