Release 1.2: release build
==========================

Run 047 is ``make signoff THREADS=8`` in run 046's checkout, brought to
commit cc72855, which changes only the ECO stage (``stored_lock``'s leaf and
place). Make kept every stage whose inputs' content was unchanged: both
levels of release 1.1 and the patched RTL's synthesis. It signed off the
partition again, ran the ECO stage (322 s), its GDS and timing views, the
ECO'd top's sign-off with ``--record`` (about 46 minutes, beside the release
runs) and the own checks. The ECO stage gave the same DEF as the trial of
the fix on run 046's database, and the rebuilt release 1.1 top is run 043's
(DEF ``ef071156...``).

.. image:: 047-eco-top.png
   :width: 700

The new cells are marked in red: LOCK and its read path in the strip's west
end beside the bridge, the repair buffers on LOCK's eight fields across the
strip, ``stored_lock`` among the stored-state registers of its leaf, and the
lock flag's logic beside ``write_lock`` (``047-eco-west.png``,
``047-eco-estimator.png``).

Verdicts
--------

* ``aff_band``: **SIGNOFF PASS**, 29 checks passed.
* ``aff_top_eco``: **SIGNOFF PASS**, 31 checks passed::

      PASS  equiv        6 of 6 items passed
      PASS  frozen       7 of 7 items passed
      PASS  clocks       24 of 24 items passed
      PASS  goals        10 of 10 items passed
      PASS  drc          3 of 3 items passed
      SIGNOFF PASS aff_top_eco: 31 passed; not applicable: rebuilt, faults, record

* Own checks: four-state, scan shift (20 chains, 16,974 flops), EM, flat
  timing, floorplan, correlation, buffer chains and the BIST of both final
  netlists passed. ``eco-start-check`` failed::

      eco-start-check: build/aff_band/6_1_eco.gds: FAILED

  The rebuilt partition GDS differs from release 1.1's hand-off file in
  1,224 bytes, every one in a BGNLIB or BGNSTR date, since the stream writes
  the time of day; its LEF, Liberty views and the top's DEF and netlist were
  equal. The check now zeroes those dates before hashing (commit 8538a78), and
  ``make -k checks`` on this build passed afterwards, that check included.

The ECO stage
-------------

=====================================  =========================================================
Item                                   Run 047
=====================================  =========================================================
cells added (the stage's list)         167: 86 of the patch, 55 ``sg13g2_buf_2`` and 15
                                       ``sg13g2_buf_8`` of repair, 11 antenna diodes
cells added, removed (sign-off)        156, 7 (antenna diodes and fill left aside)
cells resized, moved                   0, 0
nets rerouted                          240 taken off by the stage; 382 by sign-off's count
fill                                   381 start fillers under new cells, 256 new
chains of ``scan_in[16]`` to ``[19]``  777, 777, 777, 94 flops before; 785, 777, 778, 94 after
router markers, antenna nets           0, 0 (one repair pass)
=====================================  =========================================================

Each new flip-flop's clock, reset and scan enable trace to the sources that
the plan names: LOCK's to ``core_clk`` through band 0's register tree with no
clock gate, the configuration registers' reset and ``scan_en``;
``stored_lock``'s through ``u_estimator.u_stored_gate``.

Worst paths through the changed logic, at slow on the stage's extraction::

    u_estimator.fetched_hit_reg/CLK ... _14818_/Y      8.77  (the new confidence)
    eco_lock_46 .. eco_lock_71 (6 gates)               10.04  u_estimator.write_lock_reg/D
                                                        2.09  slack (MET)
    u_estimator.u_state_a.u_sram/A_DOUT[18]             8.09
    sram_read_buffer_4339, wire3708                     9.04  u_estimator.stored_lock_reg/D
                                                        2.82  slack (MET)

Sign-off's worst paths are release 1.1's: setup +1.876 ns (``out_ready`` to
the merge's spare clock gate, +1.890 ns in run 043) and hold +0.134 ns at
fast (a partition output into the observation FIFO). The ECO stage's route
printed at least once a minute (a log watcher recorded its length every 20
s), unlike release 1.1's own top ECO, which again spent 14 minutes in the
last worker of its first route's third iteration (cpu 14:33 for 14:31
elapsed, 31 violations to 0).

Figures
-------

==============================  =====================  =====================
Figure                          Release 1.1 (run 043)  Release 1.2 (run 047)
==============================  =====================  =====================
setup func slow / typ / fast    +1.890 / +3.021 /      +1.876 / +3.015 /
                                +3.661 ns              +3.657 ns
setup shift slow / typ / fast   +6.860 / +8.127 /      +6.910 / +8.154 /
                                +8.826 ns              +8.841 ns
hold slow / typ / fast          +0.267 / +0.191 /      +0.266 / +0.191 /
                                +0.134 ns              +0.134 ns
flat setup slow / hold fast     +1.097 / +0.049 ns     +1.097 / +0.049 ns
port skew core_clk, slow        0.456 ns               0.454 ns
clock-pin slew, typical         88.5 ps                88.6 ps
power, block                    92.63 mW               92.70 mW
IR at 1.0, VDD / VSS            0.218 / 0.218 %        0.217 / 0.217 %
EM at 1.25, worst               0.893 of the bar       0.896 of the bar
placed cells / area             15,386 / 309,464 um2   15,546 / 311,569 um2
wire length                     1,516,877 um           1,555,889 um
mutants, all / control          26/30, 17/20           27/30, 18/20
==============================  =====================  =====================

TNS is 0 in every mode and corner.

Release runs
------------

Run 048 is ``signoff run --release`` of both configurations in this checkout,
with the specification's lock beside it, on run 047's build: ``aff_band``
**SIGNOFF PASS** with 30 checks passed and ``aff_top_eco`` **SIGNOFF PASS**
with 32 (lock, record, levels and goals included). Both release runs left
out the kit's extra DRC rules ("a release of over 10,000 cells"), which run
047's sign-off ran on the ECO'd top. The
top's release run started before run 047's sign-off had finished and ran
beside it at four jobs, so it took 127 minutes. ``make handoff`` then gathered
77 files from run 047 at commit 4b698ad; the SHA-256 of ``SHA256SUMS`` is
``77c5cd42c474f594fd755ccdc9ba98b5b7650c5c72214579cbfc8b47714e553d``.
