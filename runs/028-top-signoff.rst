Top on the signed-off partition
===============================

The top was built again from its floorplan on the views of run 027's
partition, with the strip grid and hold margin below, and signed off with the
whole ``signoff run`` (``--record``). Flow of commit a3a9d07.

Trial first
-----------

Before the partition was final, the top flow ran on run 024's partition views
with the new strip straps, into a scratch build, and ``signoff run`` judged
that layout under a scratch configuration (not kept). It found two faults,
both fixed in the flow before the real run:

* a strip strap run down a channel between partitions crossed the other
  rail's TopMetal1 bus along the south edge (a VDD to VSS short at
  1,141.3, 21.1 um, in routing and LVS). The added straps are now cut back
  to 2 um above the partitions, with the via stacks and pads under them;
* one scan hop between top registers (u_mbist.mbist_fail_flags[10] to
  pred_data[2]) missed hold at the fast corner by 1.2 ps. The hold repair at
  global routing now keeps 0.1 ns of margin in place of 0.05.

The EM check on the trial's currents with one added strap per gap still gave
1.29 of the bar on Metal1, one micron from the new strap; the straps now fill
each gap at a pitch of 50 um at most (nine straps in the three channels).

Flow figures
------------

===============================  ===========================================
Stage                            Result
===============================  ===========================================
grid                             9 strip straps added (6 VDD, 3 VSS) in the
                                 three channels; channels 39.84 um; TopMetal2
                                 check passes
global route                     overflow 0; 935 partition-pin diodes; 22
                                 hold buffers; setup +0.450 ns, hold +0.096
                                 ns fast on its estimates
detailed route                   0 markers, 0 antenna nets, 1,530,458 um;
                                 trunk check passes (8,576 um of trunk)
===============================  ===========================================

Sign-off
--------

``signoff run signoff/aff_top.toml --record``: **SIGNOFF PASS**, 30 checks
passed (frozen, rebuilt, faults and record not applicable). ``levels`` reads
the partition's run 027, which says PASS. The row ``aff_top:levels`` was
removed from ``signoff/pending`` before this run. A first start of this run
was stopped: it had begun while the partition's own run was still writing
its report, and its LVS found no clean record of the partition.

=====  ======  ==============  ==============  ==============
Mode   Corner  setup WNS (ns)  TNS (ns)        hold WNS (ns)
=====  ======  ==============  ==============  ==============
func   slow    +0.309          0               +0.193
func   typ     +2.989          0               +0.074
func   fast    +3.621          0               +0.015
bist   slow    +0.309          0               +0.193
bist   typ     +2.989          0               +0.074
bist   fast    +3.621          0               +0.015
shift  slow    +5.781          0               +0.193
shift  typ     +8.933          0               +0.074
shift  fast    +9.347          0               +0.015
=====  ======  ==============  ==============  ==============

==========================  ==============================================
Figure                      Result
==========================  ==============================================
die                         4,581.60 x 2,167.62 um (unchanged)
placed cells                16,813 at the top; 74,648 cells on all levels
DRC, LVS                    0 markers (main rules); pass
IR drop                     VDD 0.275%, VSS 0.265% against 0.8%
power                       111.4 mW (SRAMs and partitions 97.8)
clock-pin slew, typical     61 ps, limit 150
port skew                   0.486 ns at u_merge.output_ready, limit 0.5
mutants                     27 of 30, 17 of 20 in control
coverage                    99.8% lines, 99.4% branches
==========================  ==============================================

Project checks
--------------

``make checks`` on both runs' results (``make flat-timing`` run on its own,
since ``make checks`` stops at the first failing check):

==========================  ==============================================
Check                       Result
==========================  ==============================================
four-state after reset      pass on RTL and on the final netlists
scan shift                  pass: partition 4 chains, 3,631 flops; block
                            20 chains, 16,917 flops
EM, partition               pass, worst 0.707 of the bar (Metal1)
EM, top                     **fail**, 1.364 of the bar on Metal1 at
                            2289.6, 1995.8 um (1.471 in run 026)
flat timing                 **fail**: setup -0.020 ns (TNS -0.077) func
                            and bist slow, u_band1 s2_forward[12] to
                            forward_word[52]; hold -0.003 ns fast, every
                            mode, stat_clearing[2] to a merge skid register;
                            shift setup +2.888 ns slow
==========================  ==============================================

The top's EM miss sits on the VDD rail of the strip between the added straps
at 2,263.7 and 2,309.5 um. Those straps have via stacks to every rail and to
the strip's one Metal5 stripe, but no TopMetal2 above them, so they feed the
rails only from that stripe, and the rail there still carries 0.149 mA (at
1.25 times). The check judges the solver's segment from the rail into a
flop's supply finger at the finger's 0.26 um; on the rail's own 0.44 um it
would be 0.81 of the bar. The check was not changed. The straps need
TopMetal2 links to the north buses of their rails, which this run did not
make.

.. image:: 028-top-route.png
