Release 1.1 trials: correlation, outline, trees and hold
==========================================================

Runs 036 to 039 built the partition and the top on release 1.1's flow
changes before the clean run. Each ran in a snapshot of the working tree,
and sign-off judged each layout with ``signoff run`` (the record check fails
in all of them, since ``runs/signoff.csv`` still holds release 1.0).

Correlation
-----------

``scripts/correlation.py`` times sign-off's 100 worst setup endpoints (func,
slow) on the flow's own database, parasitics and constraints, and again on
sign-off's layout and parasitics, which must reproduce sign-off's slacks.

=========  ==========================================  ===================
Level      Flow's parasitics                           Largest difference
=========  ==========================================  ===================
aff_band   release 1.0 (views' SPEF)                   -0.1 ps
aff_top    release 1.0 (one nominal SPEF, slow, fast)  +542.4 ps
aff_top    release 1.0 layout, scaled per corner       -0.1 ps
aff_top    run 038                                     -0.1 ps (PASS)
=========  ==========================================  ===================

The partition's flow already read what sign-off reads: its SPEF is identical
to sign-off's after the header, and its bank pin slews agree to 0.0%. The
top's route and ECO stages extracted nominal parasitics and read the same
file at slow and fast, so at slow every net's wire capacitance was 1/1.12 of
sign-off's; each stage was faster, and the arrival on the register file path
came 0.569 ns early (+1.162 against +0.620 ns on one path). Both stages now
write a SPEF per corner with ``write_corner_parasitics``, and the top's
0.6 ns setup margin is gone (50 ps stays in its ECO for the ECO's own
rerouting). The platform's ``setRC.tcl`` also writes 2 ohm a cut into the
database, a tenth of the tech LEF's; extraction takes the via definitions'
own 20 ohm either way, so this changed nothing in the SPEF (extracted again
with 200 ohm a cut, the file was the same). The flow now gives the cut
layers the LEF's value back for its estimates. The partition's ECO still
buffers bank pins from 0.35 ns of slew: it reads 6_final before its own
edits, where address pins read up to 0.47 ns, and that rule repairs real
slews, not an extraction gap.

Run 036: partition on the 1.1 outline
-------------------------------------

Column 275.56 um, 499 rows, shared tie cells (804 in place of 3,829),
``sg13g2_buf_1`` out of the placement repair, the tree's roots and balancing
buffers ``sg13g2_buf_8``. A trial on release 1.0's outline that kept
``sg13g2_buf_1`` out of every stage, global placement included, ended the
tree stage at 416,675 um2 against 406,282 um2 with it out of the placement
repair alone, so only that stage kept it out. Placement 381,937 um2 (52.1%), tree 411,856 um2,
global route without overflow (412,477 um2, 56.3%), routed to 0 markers,
415,590 um2 (56.7%) after the ECO. Sign-off failed on hold::

    fail hold/func/slow_1p08V_125C: -0.21377 ns (at least 0), cfg_bypass to bypass$_DFF_P_/D; 53 of 7937 endpoints miss
    fail hold/shift/slow_1p08V_125C: -0.31378 ns (at least 0), cfg_bypass to bypass$_DFF_P_/D; 68 of 11628 endpoints miss

Every miss was an input port's path. The port budgets count from the
register at the registers' mean clock arrival, and the ECO read its
constraints before the extracted parasitics, so it chose that register on
estimates, 0.2 ns earlier than sign-off's, and saw hold met (-0.002 ns).
The ECO stages of both levels now read the parasitics first; the same ECO
then saw -0.201 ns and repaired it. Sign-off of the result still failed in
shift only (-0.061 ns, nine input paths), where the shortest input delay is
0 ns against func's 0.1 ns. The flow's repairs now read func with shift's
zero (``::flow_repair`` in both levels' constraints). Setup was +0.409 ns,
power 21.31 mW, the registers' mean clock arrival 2.60 ns.

Run 037: top strip of 280 um
----------------------------

The top on release 1.0's partition with a 280 um strip: global route without
overflow, setup +1.010 ns at global route. At 260 um (release 1.0's attempt)
it had not converged, with 191 overflowing gcells under and beside the east
end of the second estimator SRAM.

Run 038: top on run 036's partition
-----------------------------------

4,007.52 x 2,211.72 um (8,863,512 um2), channels 39.84 um, shared tie cells
(443 in place of 2,079), no ``sg13g2_buf_16`` in the trees, trunks balanced by
sizing their stages (the near trunks on ``sg13g2_buf_8`` and ``sg13g2_buf_4``,
one ``sg13g2_buf_8`` delay in all, where release 1.0 had eight
``sg13g2_buf_16`` in series). Global route without overflow, routed to 0
markers. Sign-off: every check passed but levels (run 036's partition
failed), record and one goal::

    fail power_mw: 97.284 (at most 95)

Setup +1.175 ns, hold +0.095 ns, IR 0.231%. The kit's extra DRC rules on
its GDS passed in 21 minutes (``--only drc``).

.. image:: 038-top-strip-route.png
   :width: 600

Run 039: partition clock tree balanced from the tree
----------------------------------------------------

The tree builder's latency balancing put 51 buffers in chains (eight in
series ahead of the registers) to wait for the 60 gated branches. Built
without it, the gates hang in groups of up to eight on an ``sg13g2_buf_8``
beside the tree buffer whose arrival suits them, and the root stands at the
clock pin. Variants that moved each gate up its own path, or put the group
buffers among the gates, slowed the tree by 0.3 to 0.6 ns.

==========================  ==========  ==========
After the tree and repair   run 036     run 039
==========================  ==========  ==========
mean arrival, slow          2.442 ns    1.798 ns
spread, slow                0.756 ns    0.516 ns
setup, slow (flow)          1.178 ns    1.594 ns
balancing buffers           51          0
==========================  ==========  ==========

The south banks now tap the clock pin's net at 1.05 ns before the mean,
under the 1.2 ns aimed at, and hold repair covers the rest. Sign-off passed
every check but record: setup +0.961 ns, hold +0.048 ns, power 21.33 mW,
56.70% of the free core, port skew 0.426 ns, clock slew 77 ps. The clean run
adds one row (500) so that the shift-wide hold repair, which run 039 ran at
its ECO only, keeps the figure under 57%.

.. image:: 039-band-route.png
   :width: 300

Power
-----

The partition's workload power fell only from 21.52 to 21.31 mW: its
registers (7.5 mW) and banks (7.2 mW) are set by the flip-flops' clock pins
and the SRAM accesses, and the smaller tree buffers saved 0.25 mW. The top's
own cells fell from 14.41 to 12.06 mW (clock tree 7.16 to 4.63 mW). A tree
with ``sg13g2_buf_2`` leaves stopped in the gated-branch rebuild and was not
pursued.
