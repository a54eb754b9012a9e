Top strip straps linked on TopMetal2
====================================

Run 028 left the top's EM check at 1.36 of the bar on one Metal1 segment of
the strip, between the added strip straps at 2,263.7 and 2,309.5 um, which
then had no TopMetal2 above them. This run links each added strap on
TopMetal2 to the north bus of its rail (TopVia2 at the strap and at the bus)
and otherwise repeats run 028: the top flow from its grid on the same
partition views, then the whole ``signoff run`` (``--record``). Placement
and routing came out as in run 028 (1,530,458 um of wire, 0 markers); the
trunk, channel and TopMetal2 spacing checks pass.

Sign-off
--------

``signoff run signoff/aff_top.toml --record``: **SIGNOFF PASS**, 30 checks
passed, ``levels`` on the partition's run 027. Setup and hold are those of
run 028 to the picosecond (worst +0.309 ns setup, slow; +0.015 ns hold,
fast). IR drop: VDD 0.273% (0.275% in run 028), VSS 0.261% (0.265%).

Project checks
--------------

==========================  ==============================================
Check                       Result
==========================  ==============================================
EM, top                     **fail**, 1.342 of the bar on Metal1 at
                            2,289.6, 1,995.8 um (1.364 in run 028)
flat timing                 **fail**, as in run 028: setup -0.020 ns
                            func and bist slow; hold -0.003 ns fast in
                            every mode; shift setup +2.889 ns slow
four-state after reset      pass on RTL and on the final netlists
scan shift                  pass: partition 4 chains, 3,631 flops; block
                            20 chains, 16,917 flops
==========================  ==============================================

What the EM figure shows
------------------------

The worst segment did not move through three grid changes: one strap in
the middle of each channel gap (the trial of run 028), straps at a 50 um
pitch (run 028), and these links (this run). Its current stayed at 0.147 to
0.161 mA at 1.25 times. In the solver's segment list, 0.119 mA (at 1.0
times) runs along the VDD rail at y = 1,995.84 um into the node at 2,289.735,
1,995.45 um, inside the supply finger of u_merge.out_data[35]_reg, and the
only other segment listed at that node carries 5e-11 A: the listed segments
do not close Kirchhoff's sum there. The check judges that segment at the
finger's 0.26 um; on the rail's 0.44 um the same current is 0.80 of the bar.
The cause is not found and the check was not changed; the item stays in
``signoff/pending``.
