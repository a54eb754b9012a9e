Release 1.4: the top laid out again for the estimator's update
==============================================================

Run 052 lays out release 1.4's top again, from its floorplan, on the RTL
frozen at 4880b38 and the partition of run 051, to close the top's setup at
the slow corner (-0.246 ns in run 051, open in the pending list). The
partition's stages, unchanged, come from run 051's build folder, whose
stages make took as built since the content of their inputs is unchanged;
the partition's sign-off was run again here. The build ran in one checkout,
brought to each commit named below, with its build folder a link under
``/var/cache``. Every top stage was run by make at eight threads
(``THREADS=8``). Trials ran in scratch checkouts with build
folders of their own; their thread counts are given.

Cause
-----

In run 051 the update's decision crossed the strip twice. State A's
confidence bits 3:0 and its lock bit 18 sit at SRAM A's data pins, which in
R0 run from bit 0 at the SRAM's west edge (x 1,272 um) to bit 31 at its east
edge. The ten confidence and lock registers stood there, at x 1,177 to
1,241 um; the update's logic and the other state registers stood east of
SRAM B, at x 2,800 to 3,850 um. The gates that merge the decision with the
stored confidence (``_19519_``, ``_19814_``) went beside the confidence
registers, so the decision ran west 2,350 um and came back east to the write
registers of the period, edge and vote: 2.2 ns of ``sg13g2_buf_8`` wire
buffers on a path of 9.4 ns from the clock.

.. image:: 051-top-estimator.png
   :width: 800

``051-top-estimator.png``: run 051's placed strip from x 1,000 um east, drawn
by ``flow/top_estimator_image.py`` from run 051's ``4_place.def``; estimator
registers red, the ten confidence and lock registers green, SRAM outlines
black.

Trials
------

Setup slack at slow in ns after each stage, with the flow's own timing
(ideal clocks after placement, propagated from the tree on):

==========================================  =========  =========  =========  =========
Variant                                     placement  tree       global     detailed
                                                                  route      route
==========================================  =========  =========  =========  =========
run 051 (both SRAMs in R0, plain placer)    -1.232     +0.038     -0.007     -0.619
A: SRAM A mirrored                          -0.198     +0.061     -0.152     -0.336
B: A, ten registers in a region             -0.253     +0.170     +0.035
C: A, the update's whole cone in a region   -2.620
D: A, timing-driven placement               +0.220     +0.173     GRT-0232
E: A, region of B, timing-driven            +0.887     +0.899     +0.244
F: E without sg13g2_buf_1 (the build)       +0.838     +0.901     +0.700     +0.486
==========================================  =========  =========  =========  =========

* A (8 threads, commit 8f4ddd1): SRAM A in MY puts its bits 18:0 at its east
  end, toward the gap and SRAM B, so that every data pin that the update
  reads or writes lies between x 1,503 and 2,735 um. The confidence
  registers moved to x 2,240 um. The decision still ran west to the merging
  gates and back (0.44 ns out and 1.2 ns back at global route, x 3,587 to
  2,339 to 3,080 um), and the stored period's fan-out (up to 36 gates over
  950 um) was buffered as chains of ``sg13g2_buf_2``. Its ECO was stopped in
  its first round for E and F.
* B (6 threads): the ten confidence and lock registers in a region 140 um
  wide east of SRAM B's halo during global placement alone; the region is
  taken off once the placer has used it. The merging gates went to the
  update's logic and the decision's round trip went away.
* C (6 threads): the combinational fan-in of every estimator register input,
  3,830 cells and 43,477 um2, in a region of 116,757 um2 under and east of
  SRAM B. Kept through detailed placement it stopped there (``DPL-0036``,
  284 cells, the repairs' buffers and tie cells, which join no group, could
  not leave the region); taken off after global placement it gave -2.620 ns,
  since the region's cells lay scattered across its rows (the worst path
  went back and forth by about 200 um a gate, where the free placement's
  went smoothly east). Dropped.
* D (global and detailed placement at 1 thread, the tree and global route at
  7): timing-driven global placement, as the partition's flow has used since
  release 1.1. Its global route stopped with ``GRT-0232`` (one track over in
  three gcells under SRAM B, x 2,037 to 2,527 um). Dropped.
* E (8 threads): B and D together. The placer's timing-driven buffering
  used ``sg13g2_buf_1`` (four on the worst path at global route), which the
  flow keeps out of every repair.
* F (8 threads, commit 64011f6): E with ``keep_buf_1_out_of_repair`` before
  the placer. Global route without overflow, +0.700 ns (+0.464 ns before
  its repair). This is the build.

.. image:: 052-top-estimator.png
   :width: 800

``052-top-estimator.png``: the build's placed strip, drawn as above by ``make
top-estimator-image``. The update's registers stand east of SRAM B at x
3,000 to 3,500 um, the confidence and lock registers just east of its halo
(x 2,747 to 2,823 um), about 800 um from their SRAM pins, and the update's
logic from x 3,500 to 3,950 um. The region's 140 um column keeps few other
cells, since the placer keeps cells that are not in a group out of a region.

Build
-----

``make band-gds band-views THREADS=8`` (nothing to do) and ``make -j2
signoff-band top-layout THREADS=8`` at commit 23786a3. The partition's
sign-off gives **SIGNOFF PASS** (29 passed). The top: placement +0.838 ns,
tree +0.901 ns, global route +0.700 ns with no overflow, detailed route
+0.486 ns (hold +0.023 ns at fast, 0 router markers, 1 antenna net), then the
ECO stage's three rounds::

    round 1, after: setup -0.067 ns, hold 0.140 ns, electrical violations 22
    round 2, after: setup 0.115 ns, hold 0.151 ns, electrical violations 4
    round 3, after: setup 0.141 ns, hold 0.151 ns, electrical violations 1

Round 1's hold repair, at its 0.15 ns margin, put two ``sg13g2_dlygate4sd3_1``
on one update path, after ``u_estimator.stored_vote[10]`` (0.79 ns) and before
``u_estimator.write_edge[5]`` (0.64 ns), and the round's rerouting left that
path at -0.067 ns; round 2 sized two gates up and swapped two pins' inputs.
The clock-leaf passes found no leaf with registers over 600 um from their
driver, and the renaming step no net to rename.

The top's sign-off on that database gave::

    FAIL  electrical   25 of 28 items passed
        fail slew/func/slow_1p08V_125C: 1 pins over; worst
          u_estimator.u_state_b.u_sram/B_DIN[26] 0.6208 ns (at most 0.5952)
    PASS  slack        63 of 63 items passed
    SIGNOFF FAIL aff_top (not signed off): 29 passed; failed: electrical

(bist and shift the same pin). ``B_DIN[26]`` was driven by the placer's
``sg13g2_buf_2`` 377 um away. The ECO's ``repair_design`` times the nets that
it changes on estimates (``EST-0027``), and the last round's rerouting left
this pin over. A trial of the ECO with ``repair_design -slew_margin 10`` (8
threads) left the same pin at 0.621 ns and ended at +0.063 ns; dropped. The
post-ECO pass (``flow/top_clock_leaves.tcl``) now also drives every SRAM
input pin whose slew at slow is over 90% of the SRAMs' limit from a
``sg13g2_buf_4`` beside the pin (commit bbb2379); on the slew-margin trial's
database it buffered ``B_DIN[26]`` alone and left no SRAM pin over the limit.

Final build
-----------

``make top-layout THREADS=8`` at commit bbb2379 ran the ECO stage again from
the routed database: its three rounds gave the same figures as above, the
post-ECO pass's first run buffered ``B_DIN[26]`` (0.621 ns) and found no
clock leaf to move, its second run found nothing, and the renaming step no
net. Setup +0.143 ns and hold +0.151 ns on the pass's extraction. The top's
sign-off at commit ecec5ff, with the pending list empty, gives::

    PASS  electrical   28 of 28 items passed
    PASS  slack        63 of 63 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS aff_top: 30 passed; not applicable: frozen, rebuilt, faults, record

====================================  ==================  ==================
Top                                   Run 051             Run 052
====================================  ==================  ==================
setup func slow / typ / fast, ns      -0.246 / +2.918 /   +0.143 / +3.353 /
                                      +3.575              +3.853
setup shift slow, ns                  +6.650              +5.473
hold slow / fast, ns                  +0.273 / +0.134     +0.339 / +0.151
clock slew at typical                 61 ps               50 ps
port skew, func, slow                 0.410 ns            0.390 ns
IR drop VDD / VSS, 1.0 times          0.226 / 0.216%      0.221 / 0.216%
EM, worst of the bar                  0.781               0.637
power at the workload                 93.70 mW            93.24 mW
coverage lines / branches             99.8 / 99.5%        99.8 / 99.5%
mutants, all / control                28/30, 18/20        28/30, 18/20
flat timing setup slow / hold fast    -0.246 / +0.054     +0.143 / +0.054
====================================  ==================  ==================

The worst setup path at slow is ``u_estimator.fetched_time[3]`` to
``u_estimator.write_edge[5]``; the worst hold path at fast lies in the
top's observation FIFO of band 1. The shift setup at slow is ``scan_en`` to
``u_band3``'s ``scan_en`` pin. The partition's sign-off in this run gives the
figures of run 051 (setup +0.396 ns, hold +0.054 ns, clock slew 73 ps,
utilization 55.11%, power 20.86 mW).

The project's checks (``make -k checks power-reports bist-summary`` at commit
f4b852c): four-state reset on the RTL and both final netlists, scan shift
(17,086 flops on 20 chains), EM (partition 0.518, top 0.637 of the bar; the
top's worst a Metal1 finger, VSS, 0.06291 mA in 0.235 um at x 1,949.7 um,
y 2,022.3 um), flat timing (func and bist: setup +0.143 ns at slow, hold
+0.054 ns at fast; shift +4.541 / +0.054 ns), the floorplan (7 of 7),
correlation (partition -0.2 ps, top +11.7 ps over the 100 worst endpoints),
weak buffers in series and the BIST of both final netlists together (all 18
SRAMs pass the march, and the fault run flags exactly band 1 bank 1 and
estimator SRAM A) pass. ``make power-reports`` stopped in
``scripts/power_groups.py`` on the partition's ``route_crossing_0``, a name
from no inserting step that it knew; that step had stopped the same way in
run 051's build, where it went unnoticed. With the global-route stage's
``route_crossing_`` and the post-ECO pass's ``sram_pin_buffer_`` added to its
repair buffers (commit a969078) it sorts both levels: the partition's groups
add up to 20.8562 mW and the top's to 93.2449 mW, sign-off's totals.

Release runs
------------

At commit f4b852c in the same checkout, with the specification's lock
beside it, ``signoff run --release`` gives **SIGNOFF PASS** for
``aff_band`` (30 passed: lock, goals and record included) and ``aff_top``
(31 passed: lock, levels, goals and record included), each into a folder of
its own (``build/signoff.release/``). Both release runs leave out the kit's
extra DRC rules, "a release of over 10,000 cells"; the sign-off runs above
ran them. ``make handoff`` gathered 77 files from the sign-off runs at commit
e9f3cd9; the SHA-256 of ``SHA256SUMS`` is ``eef7fa0f1ea39ae6059f3a86cc367ed6988884b48854463d6664e8a071ddd579``, and
``sha256sum -c SHA256SUMS`` passes in the hand-off's folder. A first
gathering at commit a969078, with these records not yet committed, gave the
same ``SHA256SUMS``; only its ``MANIFEST`` named that checkout. Its port timing
gives every worst slack as sign-off did.

Not done and noticed
--------------------

* The ECO's first round repairs hold at a 0.15 ns margin before its own
  rerouting, and here put two delay cells on an update path (-0.067 ns after
  the round); the second round mended it. The hold repair keeps no setup
  margin of its own; not changed.
* The region's 140 um column east of SRAM B keeps few other cells
  (``052-top-estimator.png``).
* The top's update logic now lies at the strip's east end (x 3,500 to
  3,950 um), where the strip's rows end 20 um from the die's edge.
* The partition was not laid out again; its stages are run 051's.

.. image:: 052-top-route.png
   :width: 480
