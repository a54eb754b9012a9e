Clean make signoff of both levels
=================================

``make signoff THREADS=8`` on a fresh clone of the repository, with an empty
build folder: both levels from the RTL (frozen at d347680) to GDS, the ECO
stages included, the whole ``signoff run`` of each with ``--record``, then
every own check, the IR and EM reports at 1.25 times and the BIST summary.
The partition is the turned 2 x 2 floorplan of runs 030 to 032.

Run 033 (commit 605faa5)
------------------------

The partition came out identical to run 032 (the same global-route summary
and sign-off figures) and gave **SIGNOFF PASS**, 28 checks passed. The top
gave SIGNOFF FAIL on two checks:

* ir: the configuration still fed the supply at the six taps of the column
  floorplan's outline (x = 770.28 um and so on), which no longer lie on a
  strap. The grid stage writes its taps to ``power_sources.toml``; the
  configuration now holds the new taps, and the grid stage fails where the
  two differ (``scripts/check_sources.py``, seen to fail on the old list).
* slack: -0.418 ns at slow in func and bist, 12 endpoints, from the bridge's
  ``register_access`` register to the register file's counters through
  nine levels of ``sg13g2_buf_1`` fan-out buffers. The flow's own
  extraction read the same layout at +0.161 ns after the ECO. The top's
  repairs had no setup margin; they now keep 0.6 ns at the clock tree,
  global route and ECO. A trial of that change on run 032's partition views
  gave +0.425 ns in sign-off's timing and passed its IR check.

``make signoff`` stopped after the top's sign-off, so no own check ran.

Run 034 (commit 2ecf69d)
------------------------

71 minutes on 8 threads (detailed routing 12). Stage times: partition
synthesis 11 s, global placement 57 s, clock tree 203 s, global route 33 s,
detailed route 972 s, ECO 203 s; top clock tree 168 s, route 424 s, ECO
427 s. The partition's sign-off ran beside the top's layout.

Both levels: **SIGNOFF PASS**. The partition with 28 checks passed, the top
with 29, its ``levels`` check reading the partition's PASS (lock, frozen,
rebuilt and faults not applicable; record written). The partition is
identical to run 033's.

=====  ======  =========================  =========================
Mode   Corner  aff_band setup / hold (ns)  aff_top setup / hold (ns)
=====  ======  =========================  =========================
func   slow    +0.288 / +0.164            +0.425 / +0.374
func   typ     +2.816 / +0.097            +3.245 / +0.226
func   fast    +3.110 / +0.049            +3.780 / +0.111
bist   slow    +0.288 / +0.164            +0.425 / +0.374
bist   typ     +2.816 / +0.097            +3.245 / +0.226
bist   fast    +3.110 / +0.049            +3.780 / +0.111
shift  slow    +18.530 / +0.107           +6.633 / +0.323
shift  typ     +22.292 / +0.055           +9.049 / +0.214
shift  fast    +24.404 / +0.013           +9.411 / +0.111
=====  ======  =========================  =========================

TNS is 0 in every mode and corner at both levels. The partition's worst
setup path runs from ``s2_forward[12]`` to a bank's write register; the
top's from the register bridge to the register file.

==========================  ==========================  ==========================
Figure                      aff_band                    aff_top
==========================  ==========================  ==========================
die                         1,000.32 x 1,893.78 um,     4,161.12 x 2,224.32 um,
                            1,894,386 um2 (goal         9,255,662 um2 (goal
                            1,935,000)                  9,480,000)
utilization (own check)     55.6% (56% within one       strip rows 32.2% (at
                            point)                      placement, own report)
placed cells                25,648 (443,969 um2)        17,072 (318,286 um2)
DRC, LVS                    0 markers (main and extra   0 markers (main rules);
                            rules); pass                pass
IR drop at 1.0 times        VDD 0.042%, VSS 0.030%      VDD 0.250%, VSS 0.232%
clock-pin slew, typical     82 ps                       58 ps
port skew, slow             0.235 ns                    0.458 ns
power, workload             21.52 mW                    100.50 mW
coverage, lines / branches  100% / 99.3%                99.8% / 99.4%
mutants, all / control      28/30 / 19/20               27/30 / 17/20
==========================  ==========================  ==========================

Own checks (``make -k checks``): four-state reset passes on the RTL and the
final netlists; scan shift passes (4 chains, 3,631 flops; 20 chains, 16,917
flops); the floorplan check passes on the signed-off partition (55.6%);
flat timing passes (setup +0.315 ns func and bist at slow, hold +0.018 ns
shift at fast); the BIST of both final netlists together passes its pass and
fault runs; EM passes at both levels (worst 0.415 of the bar on the
partition's Metal1, 0.967 on the top's Metal1). The EM target then failed,
as it is written to, because ``signoff/pending`` still listed the top's EM
row; that row was removed after the run, and nothing else failed.

IR drop and EM at 1.25 times (``build/reports/ir_em.txt``): VDD 0.053% +
0.313% = 0.365%, VSS 0.037% + 0.290% = 0.327%, against 2%; no supply
segment over the EM bar at either level.

.. image:: 034-band-route.png

.. image:: 034-top-route.png
