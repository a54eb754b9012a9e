Release 1.5: the scrubber pays for every forward movement of its wait
=====================================================================

Run 053 is the build of release 1.5. Release 1.4's scrubber counted a
reload's forward jump as at most 63 us and let a scrub write the scrub time's
epoch up to 8.2 ms behind the local time, so with its 42 us urgent wait a
word could be read 57.3 ms after its epoch was written: after a 20 ms idle
stretch, 39.2 ms of events in every slot on rows of one residue, and one event
8,149 us ahead of the local time, an OFF event 56 us later read a probe
written 67.3 ms before as valid and 220 steps old, and was suppressed (review
row CX-3). Run 053 mends the partition's scrubber (RTL frozen at 116f674),
lays the partition out anew from synthesis and the top again from global
placement, and signs off both levels.

The build ran in one checkout of main, brought to each commit named below,
with its build folder a link under ``/var/cache`` that started as a copy of
run 052's build folder. Make reran every stage whose inputs' content had
changed: the partition from synthesis, and the top from global placement
(its synthesis netlist, floorplan and grid came out byte-equal, since the
top's RTL is unchanged and the partition's abstract is byte-equal to run
051's). Every stage ran at eight threads (``THREADS=8``), the partition's
detailed routing at twelve as its flow sets.

The mend
--------

Commit 1259c5a, then 116f674 (section Scrubber of the specification):

* The wait time ``V`` is the later of the local time and the scrub time, but
  at most 4096 us ahead of the scrub time. The time unit's ``advance`` is its
  whole forward movement (14 bits): a tick while the local time is less than
  4096 us ahead of ``S`` or while ``S`` follows the local time, and ``t - V``
  at a reload of an event not behind ``S``.
* Each bank's elapsed time (9 bits) takes advances below 256 us; a scrub pays
  42 us of it and carries the excess, so the slot that an urgent bank waits
  for is no longer lost. Urgent at 42 us; a bank with 256 us holds the next
  slot.
* An advance of 256 us or more holds the next slot and ``(m >> 4) + 30``
  slots after it, in which every bank is scrubbed every other slot.

Bound: 8191 (the reading event's lead) + 959 x 42 (a pass) + 511 (the
elapsed time at a read) + 4096 (the lag allowance) + 1 = 53,077 us, within
the epoch's 53,536 us at every divider, for ON events in time order or up to
459 us out of it.

Bench trials before commit 1259c5a, each run on all twelve bench runs:

=======================================================  ====================================================
Form                                                     Bench
=======================================================  ====================================================
wait counts the scrub time's movement, 15-bit debt,      ``returning_source``, ``unordered_flash`` and
hold at 84 us or an advance of 42 us                     ``table`` fail: each gap between flashes was
                                                         charged at its end and held up to 44 slots
wait time ``V`` with the 4096 us allowance, hold at      ``table`` fails: an event 161 us ahead of the local
84 us or 42 us                                           time (a probe had pulled the local time back) held
                                                         slots and moved the next flash's stamps
``V``, hold at 256 us (commit 1259c5a)                   all pass once ``table``'s band 0 takes one event
                                                         before its flashes (below)
=======================================================  ====================================================

``table``'s band 0 resumes after the clear sweep with its scrub time 8192 us
behind, so its first event holds 287 slots (574 us at the test's divider of
1); the test now sends one OFF event 800 us ahead of band 0's flashes.
Release 1.4's RTL passes the changed test.

Area: the first form (1259c5a) kept a 15-bit debt and two adders a bank.
Synthesized alone the scrubber took 18,350 um2 (release 1.4: 9,371), and the
partition's placed cells 394,193 um2 (run 051: 380,550), which would have put
the final partition near 58.4% of its free core against the specification's
56 within one point. Commit 116f674 keeps 9 bits a bank and moves jumps to
one shared hold count: 14,020 um2 alone, 387,503 um2 placed. A hold load
without its adder (``(m >> 3) | 63``) saved 214 um2 more and doubled the
longest holds; it was not kept.

Tests
-----

* ``+test=epoch_bound`` (run ``errors,saturation,epoch_bound``, commit
  1259c5a): probes in all 960 words of one bank, a 20 ms idle stretch, OFF
  events in every slot on rows of that residue, one event 8,000 us ahead and
  probe reads about 66.3 ms after their writes; then two events 8,000 us
  ahead 1,500 us apart and the reads again. Release 1.4's RTL fails it (17
  to 19 errors over seeds 1 to 5, in both phases: the ON reads find the
  probes valid and send observations that the model's estimator does not
  get, and region verdicts and ``SUPPRESSED`` counters leave the model's).
  The mended RTL passes it at seeds 1 to 5: in each band all 1,920 OFF and
  960 ON probe reads pass. The bench runs it at a divider of 1 (3.2 s).
* ``+test=scrub_payment`` (run ``resets,scrub_payment``, commit 5e59e44):
  sign-off's mutation run at 116f674 left a survivor in the new code (bit 3
  of the advance stuck at 0 in the urgent payment of band 1). At a divider
  of 255 on rows 0 and 239, five events a round make every bank urgent, scrub
  two banks in an event slot and two in the slot taken after it, and must
  take exactly two slots; the mutant takes one whenever the advance has bit 3
  set (BENCH FAIL, 12 errors, over 24 seeds), the RTL passes (0.12 s).
* The map pipeline's Murphi model follows the mend (commit 087f503): the
  design passes in 232 s (61,183,000 states, four threads) and all ten
  broken variants fail, among them an urgent scrub that clears its elapsed
  time and no hold after a jump, both on the model's payment check.

Partition
---------

``make band-gds band-views THREADS=8`` at 116f674:

======================================  =============  =============
Partition                               Run 051        Run 053
======================================  =============  =============
cells at synthesis (without buffers)    16,363         16,858
                                        (15,123)       (15,543)
flip-flops                              3,655          3,678
setup at slow after placement, ns       +1.624         +1.653
after global route, ns                  +0.115         +0.077
after detailed route, ns                                +0.391
cell area at global route, um2          411,395        418,393
======================================  =============  =============

Global and detailed routing had no overflow and no router marker; two
antenna rounds left no antenna net. The abstract is byte-equal to run 051's,
so the block's floorplan, pins and the top's grid stand.

Sign-off (``signoff run signoff/aff_band.toml --record``, at efe5a7f, with
the two new tests in the partition's design file)::

    SIGNOFF PASS aff_band: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup +0.139 ns at slow (run 051: +0.396 ns), on the path from
``s2_forward[12]`` through the age logic to bank 3's
``write_word_held[40]``; hold +0.051 ns; cells over the free core 56.06%
(55.11%); power 21.09 mW (20.86 mW); mutants 29 of 30 and 19 of 20 (the two
survivors of earlier releases, ``stat_accepted`` and ``broadcast`` never
reset). The first sign-off of this layout, at f108230, also passed with 29
checks; its bench lacked the new tests, which the partition's design file
did not list.

.. image:: 053-band-route.png
   :width: 400

``053-band-route.png``: the partition after detailed routing, drawn by the
flow's route stage.

Top
---

``make -j2 signoff-band top-layout THREADS=8``, beside the partition's first
sign-off:

=======================================  ==========  ==========
Setup at slow, ns                        Run 052     Run 053
=======================================  ==========  ==========
after placement (ideal clocks)           +0.838      +1.204
after the clock tree                     +0.901      +1.089
after global route                       +0.700      +0.749
after detailed route                     +0.486      +0.356
ECO round 1, after                       -0.067      +0.603
ECO round 2, after                       +0.115      +0.598
ECO round 3, after                       +0.141      +0.598
=======================================  ==========  ==========

Global routing had no overflow. The ECO's hold after its rounds is 0.150 ns
at its own margin; the post-ECO passes found no clock leaf over 600 um and no
SRAM input over 90% of its slew limit, and renamed one net.

Sign-off (``signoff run signoff/aff_top.toml --record``, at efe5a7f)::

    SIGNOFF PASS aff_top: 30 passed; not applicable: frozen, rebuilt, faults, record

=====================================  ==================  ==================
Top                                    Release 1.4 (052)   Release 1.5 (053)
=====================================  ==================  ==================
setup func slow / typ / fast, ns       +0.143 / +3.353 /   +0.598 / +3.156 /
                                       +3.853              +3.702
setup shift slow, ns                   +5.473              +4.608
hold slow / fast, ns                   +0.339 / +0.151     +0.339 / +0.150
clock slew at typical                  50 ps               93 ps
port skew, core_clk, func slow         0.390 ns            0.408 ns
IR drop VDD / VSS, 1.0 times           0.221 / 0.216%      0.226 / 0.222%
power at the workload                  93.24 mW            94.13 mW
coverage lines / branches              99.8 / 99.5%        99.8 / 99.5%
mutants, all / control                 28/30, 18/20        28/30, 18/20
=====================================  ==================  ==================

The worst setup path at slow runs in the estimator's update, from
``u_estimator.fetched_time[2]`` to ``u_estimator.write_vote[11]``. The four
top mutants that survive are release 1.4's (a FIFO count bit, the table's
``finish`` and ``skip`` terms, and the time unit's divider count never
reset). The partition's power rose by 0.23 mW, from its larger scrubber and
the new mapping, and the block's by 0.89 mW, within its 95 mW goal.

The project's own checks (``make -k checks power-reports bist-summary`` at
efe5a7f) pass: four-state reset on the RTL and both final netlists, scan
shift through every chain (3,678 flops a partition, 17,178 in the block),
supply EM at 1.25 times (partition 0.604 and top 0.667 of the bar, both on
Metal1 supply fingers), flat timing (setup +0.139 ns at slow in func and
bist, the partition's path; hold +0.051 ns at fast; shift +3.780 ns), the
floorplan (56.1% against 56 within one point), the flow's correlation with
sign-off (partition -0.0 ps, top +4.9 ps over the 100 worst endpoints), no
``sg13g2_buf_1`` in series, and the BIST of both final netlists together
(18 runs). IR drop at 1.25 times, both levels summed: 0.348% VDD, 0.340%
VSS against 2%.

``signoff run --release`` at the same commit, with the specification's lock
beside the checkout::

    SIGNOFF PASS aff_band: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS aff_top: 31 passed; not applicable: frozen, rebuilt, faults

.. image:: 053-top-route.png
   :width: 800

``053-top-route.png``: the top after detailed routing, drawn by the flow's
route stage.
