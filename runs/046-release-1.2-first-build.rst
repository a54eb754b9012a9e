Release 1.2: first clean build
==============================

Run 046 is ``make signoff THREADS=8`` on a fresh clone of commit 59dc790, in
a checkout with the specification's lock beside it and the build folder
empty. It rebuilt both levels of release 1.1, signed off the partition, ran
the lock ECO on the rebuilt top and signed off the ECO'd top with
``signoff/aff_top_eco.toml``. It took 124 minutes: partition route 1,228 s,
release 1.1's top ECO 1,276 s, the lock ECO 340 s and the ECO's sign-off
about 41 minutes.

The rebuilt release 1.1 top is run 043's: its DEF hashes the same
(``ef071156...``), so the ECO started from the signed-off database.

Verdicts
--------

* ``aff_band``: **SIGNOFF PASS**, 29 checks passed.
* ``aff_top_eco``: **SIGNOFF FAIL**, 30 checks passed, clocks failed::

      fail slew/func/typ_1p20V_25C: 509.35 ps (at most 150), u_estimator.stored_lock_reg/CLK; 1 of 2434 pins over

  Equivalence against the patched RTL's synthesis, frozen (7 of 7), the
  goals (10 of 10), slack in every mode and corner, DRC with the extra rules,
  LVS, gatesim (24 of 24, the patched bench on the final netlist), power, IR
  and mutants passed. Make stopped at the failed sign-off, so the own checks
  did not run.

Cause and fix
-------------

The stage had put ``stored_lock`` beside the buffer at state A's bit 18 pin
(x 1,727 um), where trial i of run 045 put it to keep the SRAM pin's load
down, and then hung it on the only stored-state leaf with room below the
fan-out limit, ``clknet_3_1__leaf_u_estimator.stored_clock``, whose
registers stand about 1.1 mm east. The leaf buffer drove that wire alone,
so the clock pin saw 509 ps at typical. Trial i's sign-off try had been
stopped before its clocks check. The stage now chooses the leaf first, by
its registers' distance to the pin buffer, and puts ``stored_lock`` among
that leaf's registers; the buffered read data crosses the distance instead.
A trial of the fix on run 046's database gave clocks 24 of 24 (worst clock
pin slew 88.6 ps at typical, port skew 0.454 ns), setup +1.876 ns and hold
+0.134 ns at the stage. Run 047 is the build with the fix.
