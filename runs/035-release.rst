Release 1.0
===========

``signoff run signoff/NAME.toml --release`` on the build of run 034 (the
clean ``make signoff`` of commit 2ecf69d), in the same checkout brought to
commit f099d91, which empties the pending list and holds the figures that
run 034 recorded. Each level ran with its own output folder, the top's
``levels`` check reading the partition's report of run 034.

========  ==============================  =================================
Level     Verdict                         Not applicable
========  ==============================  =================================
aff_band  SIGNOFF PASS, 29 checks passed  lock, frozen, rebuilt, levels,
                                          faults
aff_top   SIGNOFF PASS, 30 checks passed  lock, frozen, rebuilt, faults
========  ==============================  =================================

The record check compared each run's main figures with ``runs/signoff.csv``
and passed. The lock check had no lock beside that checkout;
``signoff lock`` in the repository passes. Sign-off noted that it left out
the kit's extra DRC rules at the release of a level over 10,000 cells, and
density.

Hand-off (``make handoff`` on run 034): 77 files, with a manifest and
``SHA256SUMS`` (SHA-256 of that file:
6688416f41de86666c1ec2527f8e1d5716731cd205427ac8dbf3b4f7055d1a44). It holds
the block GDS with the partitions in it, the partition's and the block's
LEF, Liberty per corner of both levels (each written in a session of its
own corner), netlists, SPEF per corner, the SDC of each mode as written and
as each sign-off timing session resolved it, the IR and EM reports at 1.25
times, the BIST runs of each level's final netlist and of both together with
their summary, the pin report and the port timing.

IR drop at 1.25 times the workload: VDD 0.053% (partition) + 0.313% (top) =
0.365%, VSS 0.037% + 0.290% = 0.327%, against 2%. Worst EM at 1.25 times:
0.415 of the bar on the partition's Metal1, 0.967 on the top's Metal1; no
segment over the bar. BIST: all 18 SRAMs pass, and the fault run flags
exactly band 1 bank 1 and estimator SRAM A, on each level's final netlist
(four start states) and on both final netlists together (seed 1).
