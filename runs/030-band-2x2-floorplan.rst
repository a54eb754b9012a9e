Partition floorplan turned in a 2 x 2
=====================================

The column floorplan (runs 022 to 027) routed only with its spine widened
to 300 um, at 49.2% utilization and 2,030,782 um2 of die, against 56% within
one point and at most 1,935,000 um2. Its banks blocked Metal1 to Metal4 over
1.35 mm of height, so the spine was the only north-south routing and also
most of the placeable area, and about 1,000 nets crossed it at mid-height.
These runs build the arrangement of the specification, section Floorplan:
the four banks turned in a 2 x 2 around a centre column, every pin edge
facing it, on the RTL of commit d347680 (first synthesis 16,249 cells
without ABC's buffers). Runs 030 to 032 stop at global route or at the
views; the partition that is signed off is built from a clean checkout by
``make signoff`` (run 033).

Changes
-------

* Floorplan: banks 0 and 2 against the west edge in R90 (pins east), banks
  1 and 3 against the east edge in MXR90 (pins west, same bit order), the
  south pair on the core's south edge. The column is 313.96 um wide, so that
  a VDD strap of the TopMetal1 grid crosses each bank's 38.8 um periphery
  supply strip.
* Power grid: the banks' Metal4 supply pins now run east-west, so each
  TopMetal1 strap joins the pins of its rail under it by via stacks (Metal4
  to TopMetal1). The stage stops if a bank's ``VDD!`` strip has no via.
  ``check_power_grid`` passes on both rails.
* Placement: the pin registers stand beside each bank's pins, in the row
  nearest each pin, at most 30 um from the halo, two sites apart so that
  repair can upsize them in place (upsized against the row's end, eight of
  them broke the row check in the first try). The write in flight sits in
  the centre band, the input register at the column's south end.
* Nets between bands on one side of the column get a buffer at the column's
  edge at their loads' height, as the spine's crossings did.
* Global route writes the number of nets that cross the column at each
  bank's quarter, middle and three-quarter heights against the column's
  vertical tracks on Metal2 and Metal4 less the router's reserves.

Attempts
--------

==========  =========================================  ====================
Run         Floorplan                                  Result
==========  =========================================  ====================
030         503 rows; south band 8 rows, centre band   global route
            22 rows, north band 54 rows                overflow 15,079
031         503 rows; south pair on the core edge,     overflow 0; routed
            centre band 7 rows, north band 74 rows     to 0 markers
032         497 rows; north band 68 rows               overflow 0
==========  =========================================  ====================

Run 030: the north band held the table's 1,680 registers (106,941 um2), its
own logic (12,106 um2) and 48,637 um2 of other logic around it, 84% of its
rows. Its rows overflowed horizontally (4,564) and the nets that the router
then took over the north-west bank overflowed there (8,485 in all on
blocked edges); the column had 6. Moving the south pair onto the core's
edge and the centre band down to seven rows gave the north band 20 more
rows (61% full) at the same outline.

Run 031 at global route: overflow 0, setup +0.242 ns at slow on the
router's estimates, hold +0.004 / +0.011 ns at slow / fast, 54.4% of the
core less the banks. Detailed routing then ended with 0 markers and 0
antenna nets in about 20 minutes on 12 threads (setup +0.761 ns at slow on
its extraction), and the ECO stage (93 bank-pin buffers for 270 pins, hold
repair) and the views ran clean. Utilization after the ECO was 54.6%, so
run 032 took six rows off the north band.

Run 032 at global route: overflow 0, setup +0.516 ns at slow, 55.0%.
The router's hold figure at this stage (-0.336 ns at slow, on input-port
paths) compares against a clock reference pin that the constraints chose
on placement estimates; the ECO stage repairs hold on the extracted
layout.

Column crossings at global route (nets whose pins lie on both sides of the
line) against 1,144 vertical tracks in the column (298.84 um of rows, 20% of
Metal2 and 5% of Metal4 held back):

==========  ========  ========
y (um)      run 031   run 032
==========  ========  ========
203.68      289       297
399.80      500       460
595.92      590       595
1,033.26    539       484
1,229.38    481       477
1,425.50    401       354
==========  ========  ========

The column floorplan's spine had 1,034 crossings against 846 tracks at
203 um and did not converge (runs 022, 023).

The worst setup endpoints at global route are still the write in flight
(``forward_word[54]``, +0.24 ns in run 031), so forwarding stays central and
is not split per bank.

Not run here: sign-off of runs 031 and 032 (run 033 signs off the partition
from a clean checkout).

.. image:: 032-band-route.png

Run 032 after detailed routing: the banks' supply via stacks show on the
TopMetal1 straps, the table fills the north band, the pipeline the column.
