Release 1.2: lock ECO trials on the release 1.1 top
===================================================

Run 045 is the series of ECO stage runs (``make eco-layout THREADS=8``) that
built the lock ECO on run 043's routed release 1.1 top, with two sign-off
tries of the ECO's configuration. Every trial started from the same
database (run 043's ``build/aff_top/6_1_eco.odb``, whose DEF and netlist
``make eco-start-check`` holds to run 043's), so the trials differ only by
the stage script. A stage run took 5 to 7 minutes at 8 threads, two thirds
of it in detailed routing.

Trials
------

======  =================================================  ========  =========  ======  ======
Trial   Stage as run                                       Added     Setup ns   Hold    Result
======  =================================================  ========  =========  ======  ======
a       resets from the configuration registers only       (stop)                     no reset net with room
b       every new cell at the middle of its pins           162       -6.104     0.118   failed
c       two groups, flops counted in the flag's group      324       +1.127     0.101   2 start cells resized
d       LOCK by the bridge, unchanged nets held            198       +0.976     0.116   slow flag gates
e       flag logic held beside ``write_lock``              190       +1.872     0.134   sign-off try 1
f       trunk wires kept (4 threads)                       194       +1.841     0.070   6 trunk nets open
g       fill renamed in place                              (stop)                     DRT-0297
h       fill made anew where it stood                      164       +1.887     0.134
i       ``stored_lock`` behind the SRAM pin's buffer       169       +1.823     0.134   sign-off try 2
======  =================================================  ========  =========  ======  ======

Setup and hold are the stage's own figures at slow and fast on its
extraction, in the functional constraints with ``scan_en`` free.

Trial b put every new cell at the middle of the placed pins that it reaches,
so the comparators landed between the bridge (x 270 um) and the estimator's
write register (x 3,078 um), and repair strung seven buffers on the
confidence nets::

    0.34    8.77 ^ _14818_/Y (sg13g2_a21oi_1)
    0.36    9.13 ^ wire3732/X (sg13g2_buf_2)
    ...
    1.68   12.94 ^ eco_lock_56/Y (sg13g2_a21oi_1)
    2.26   17.83 ^ eco_lock_71/Y (sg13g2_a21oi_1)
          -6.104   slack (VIOLATED)

The stage then placed two groups apart: the lock flag's logic (the fan-in of
``write_lock``'s new D) and LOCK with its read path. In trial c the breadth
search also took LOCK's flip-flops into the flag's group, so they stood by
the estimator and 220 buffers carried the bridge's address and data east,
and repair resized two start cells on nets that the ECO had not touched
(``_15207_``, ``pred_data[22]_reg``), since it reads unrepaired nets through
wire-load models. From trial d on, unchanged nets are held (``setDoNotTouch``)
during repair, and no start cell is resized. Trial d's flag gates stood
between their inputs and drove ``write_lock`` over a long wire (0.57 and
0.88 ns); holding the flag's logic beside ``write_lock`` gave +1.872 ns in
trial e, against +1.890 ns for release 1.1's worst path.

Trial f kept the clock trunks' wires and routed only the changed nets. The
router reworked the trunks that it passed and left six of them open, which
sign-off's routing check showed::

    fail opens: 6 of 15010 signal nets open: u_band0_clock_2 (u_band0_clock_buffer_2/X on Metal1 at
    1030.020 1952.375 um does not reach u_band0_clock_buffer_3/A), u_band3_clock_2 ...

so the stage routes every trunk again, as release 1.1's own ECO does.

Sign-off try 1 (trial e, bench without the saturation run's final form)
-------------------------------------------------------------------

Equivalence against the patched RTL's synthesis passed (6 of 6 items, 1,421
s), and so did slack, clocks, routing, crossings and the bench. It failed:

* placement: 74,980 overlapping fill cells. The stage had put the start's
  fill back by hand and then run ``filler_placement``, which ignores fill and
  filled every gap again. Fill is now placed once, and a filler that lands
  where a start filler stood takes that filler's name; renaming it (trial g)
  stopped the router (``DRT-0297 inst ECO_FILL_0_0 not found in db``), so the
  cell is made anew under the old name.
* LVS, from the same overlaps (``Magic kept 53295 of 128124 instances``).
* electrical: ``u_estimator.u_state_a.u_sram/A_DOUT[18]`` at 127.4 fF against
  the SRAM's 64 fF. ``stored_lock`` read the pin's net and stood 600 um away;
  it now reads the output of the buffer that the flow put at the pin, and
  stands beside it (trial i).
* frozen: the seven removed gates and the nine new flops, which the
  configuration now names under ``except``.

Sign-off try 2 (trial i)
------------------------

See the run table: try 2's verdict and figures are recorded with the clean
build that follows (run 046), which runs the same stage.
