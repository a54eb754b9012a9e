Release 1.1: gated registers, no sg13g2_buf_1, clean make signoff and release run
=================================================================================

Run 040 left two release 1.1 targets open: the block drew 97.60 mW at the
workload against 95 mW, and the partition's worst paths carried up to seven
``sg13g2_buf_1`` in series. This run builds the fixes of both from a clean
checkout and is the release build.

Changes, each from a report
---------------------------

* Power. Run 040's sign-off power report, read by instance, put most of
  each level's register power in flip-flops whose clock pins switch in
  every cycle (about 4.1 to 4.6 uW each at the workload, against about
  0.5 uW behind a clock gate). In each partition the 256 read data
  registers at the banks' pins, loaded in every cycle though the workload
  reads a bank in 37% of cycles, took 1.10 of 7.49 mW; at the top the 512
  counter flip-flops took 2.12 of 5.51 mW (the accepted counters count in
  47% of cycles, the suppressed ones in 10 to 13%, the invalid and dropped
  ones in none). Commit 130b8b2 gives each bank's read data register a clock
  gate enabled by a register of the bank's read strobe (functional or BIST)
  and each counter a clock gate enabled when it is written or counts
  (specification, section RTL freeze). Before the build, sign-off's design,
  bench, coverage and mutants groups passed on the new RTL at both levels:
  bench 16 of 16 runs, the top's mutants 26 of 30 and 17 of 20 (two new
  survivors in the counters' saturation term, which no run of the locked
  testbench reaches), the partition's 28 of 30 and 19 of 20.
* Buffering. Every ``sg13g2_buf_1`` of run 040's partition came from
  timing-driven global placement. ``flow/global_place.tcl`` now keeps the
  cell out of it as the later repairs do, and the floorplan gives the north
  band a 72nd row (501 rows, 961.92 x 1,908.90 um) for the 4,932 um2 of
  ``sg13g2_buf_2`` that run 042 measured in their place; the top's north
  taps move to y = 2,218.78 um (commit 85ad7ae).
* The pending list's two rows were removed (commit 7ea9623) once the
  partition's sign-off run had shown no ``sg13g2_buf_1`` in its netlist and
  20.81 mW, since sign-off fails a pending row under which nothing fails.

Run
---

Run 043 is ``make signoff THREADS=8`` on a fresh clone of commit 85ad7ae,
beside the specification's lock, the build folder empty.
The clone was brought to 7ea9623 (the pending list only, read by no build
stage) before the top's sign-off started. It took 100 minutes (detailed
routing 12 threads), and its log holds no make error: partition global
placement 64 s, clock tree 314 s, global route 37 s, detailed route 1,038 s,
ECO 205 s; top clock tree 238 s, route 548 s, ECO 1,221 s (two antenna
repair passes, each rerouted, against one in run 040's 314 s); the top's sign-off
with the kit's extra DRC rules (drc 1,278 s).

Verdicts
--------

* ``aff_band``: **SIGNOFF PASS**, 29 checks passed, lock included.
* ``aff_top``: **SIGNOFF PASS**, 30 checks passed, lock, levels, goals and
  the kit's extra DRC rules included.
* Own checks, all passed: four-state (RTL and netlist), scan shift (4 chains
  of 3,635 flops; 20 chains of 16,965 in the block), EM, flat timing,
  floorplan (56.7% at the final partition), correlation (partition -0.8 ps
  and SRAM input slews 0.0% apart, top -0.1 ps, on the 100 worst endpoints),
  buffer chains (no ``sg13g2_buf_1`` in series at either level; the
  partition has none; the top has one, alone on its path), and the
  BIST of both final netlists together (18 runs pass in the summary).

Figures
-------

=====  ======  ===========================  ===========================
Mode   Corner  aff_band setup / hold (ns)   aff_top setup / hold (ns)
=====  ======  ===========================  ===========================
func   slow    +1.097 / +0.178              +1.890 / +0.267
func   typ     +2.751 / +0.103              +3.021 / +0.191
func   fast    +3.042 / +0.049              +3.661 / +0.134
bist   slow    +1.097 / +0.178              +1.890 / +0.267
bist   typ     +2.751 / +0.103              +3.021 / +0.191
bist   fast    +3.042 / +0.049              +3.661 / +0.134
shift  slow    +19.924 / +0.178             +6.860 / +0.267
shift  typ     +23.084 / +0.103             +8.127 / +0.191
shift  fast    +24.891 / +0.049             +8.826 / +0.134
=====  ======  ===========================  ===========================

TNS is 0 everywhere. Flat timing across both levels: setup +1.097 ns (func
and bist, slow), +6.860 ns (shift, slow), +3.743 ns (func and bist, fast),
+8.826 ns (shift, fast); hold +0.178 ns at slow and +0.049 ns at fast.

=======================  =====================  =====================
Item                     aff_band               aff_top
=======================  =====================  =====================
die                      961.92 x 1,908.90 um   4,007.52 x 2,219.28 um
die area                 1,836,209 um2          8,893,809 um2
cells over free core     56.70%
placed cells, area       22,786, 419,836 um2    15,386, 309,464 um2
tie cells                819                    483
sg13g2_buf_1             0                      1
power (workload)         20.81 mW               92.63 mW
clock latency, slow      1.60 ns                2.65 ns
port skew, func slow     0.224 ns               0.456 ns (limit 0.5)
clock slew, typical      71 ps                  89 ps
IR at 1.0, VDD / VSS     0.050% / 0.098%        0.217% / 0.218%
EM at 1.25, worst        0.564 (Metal1)         0.893 (Metal1)
DRC, LVS                 0, pass                0 (extra rules), pass
=======================  =====================  =====================

IR at 1.25 times summed over the levels: VDD 0.333%, VSS 0.396% (limit 2%).
The partition's worst VSS drop (1.18 mV, 0.098%, against 0.055% in run 040)
lies beside bank 3's write enable register at (601, 1232) um; it was not
traced further. Power by group (mW, workload, typical):

=====================  ========  ========  ========  ========
Group                  aff_band  run 040   aff_top   run 040
=====================  ========  ========  ========  ========
clock tree             4.13      4.14      3.79      4.77
registers              6.81      7.49      3.74      5.51
SRAMs                  7.20      7.20      0.56      0.56
combinational logic    1.04      1.09      0.26      0.33
repair buffers         1.63      1.42      1.05      1.12
four partitions                            83.23     85.31
total                  20.81     21.33     92.63     97.60
=====================  ========  ========  ========  ========

The read data registers fell from 1.10 to 0.43 mW, and the partition's repair
buffers rose by 0.21 mW with ``sg13g2_buf_2`` in the place of
``sg13g2_buf_1``. The top's counters fell from 2.12 to 0.47 mW, and its tree
by 0.98 mW with them.

The partition's worst path (func, slow) runs 8.0 ns from ``s2_forward[12]``
to ``forward_word[34]`` through 26 cells, eight of them ``sg13g2_buf_2``
fan-out buffers of placement, in runs of four and two. The top's worst
runs from the input port ``out_ready`` (5.0 ns budget) through five cells to
the merge's spare clock gate enable.

The top's port registers on ``core_clk`` lie up to 0.456 ns from the mean at
slow (``u_mbist.mbist_done``, early), against 0.337 ns in run 040; it was not
traced.

.. image:: 043-band-route.png
   :width: 300

.. image:: 043-top-route.png
   :width: 600

Strict antenna deck
-------------------

The copy of the kit's antenna deck that counts no diode joined only by a
higher metal ran on both GDS files of this build (KLayout, 9 minutes on the
block, 5 on the partition). The partition has no marker. The block has 38
markers on eight gates of four nets in the top's strip (around x 1,010,
1,647, 2,048 and 2,374 um, y 1,959 to 2,125 um), at cumulative ratios of
200.6 (six gates) and 212.0 (two) against 200 (Ant.b, from Metal3 up). The
kit's own deck and sign-off's antenna check pass them; they were not
repaired.

Release run
-----------

In the same checkout after run 043, with the lock beside it, at commit
7ea9623 (the recorded figures in ``runs/signoff.csv`` as ``--record`` had
written them, uncommitted):

* ``signoff run signoff/aff_band.toml --release``: **SIGNOFF PASS**, 30
  checks passed, lock, goals and record included.
* ``signoff run signoff/aff_top.toml --release``: **SIGNOFF PASS**, 31
  checks passed, lock, levels, goals, record and the kit's extra DRC rules
  included.

``make handoff`` from run 043, with the checkout brought to commit 316faaa
(those recorded figures committed), gathered 77 files; the SHA-256 of its
``SHA256SUMS`` is
``2a96b0dc43ac7b7b8d8cf35ec86be89d5cbe3fea0a161eee8548416f0d76bb3d``, and
``sha256sum -c`` passes on it.

Not traced
----------

The top's ECO stopped printing for
about eleven minutes in a detailed routing pass after its first antenna
repair (31 markers left at 80% of a guide-tile iteration) and then ended
with none; the cause was not looked into.
