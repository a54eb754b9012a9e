# WINCANTON-AFF

WINCANTON-AFF is the anti-flicker event filter of an automotive event sensor's
logic die. It removes the events that LED headlamps and signs cause when they
pulse at 90 Hz to 2 kHz, and passes every other event unchanged. It is one
hardened block in IHP SG13G2 at 100 MHz: four band partitions (`aff_band`,
one per 80-column band of the 320 x 240 array, each with four 1024 x 64 map
SRAMs) under a top level (`aff_top`) with the flicker estimator (two 256 x 32
two-port SRAMs), the output merge, an AHB-Lite register port and a March C-
memory BIST over all 18 SRAMs.

<img src="runs/047-eco-top.png" alt="aff_top with the lock ECO, its new cells marked" width="480">

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the integration notes in
[doc/integration.rst](doc/integration.rst) and the review table in
[doc/design_review.rst](doc/design_review.rst).

## Status

Release 1.2 is built by run 047: `make signoff THREADS=8` in the checkout of
run 046 (a fresh clone of commit 59dc790 beside the specification's lock,
with an empty build folder) brought to commit cc72855, which changes only the
ECO stage; the stages whose inputs' content was unchanged were kept. The
partition and the ECO'd top give **SIGNOFF PASS**: `aff_band` with 29 checks
passed and the ECO'd top (`signoff/aff_top_eco.toml`) with 31, the lock,
levels, equivalence, frozen, goals and the kit's extra DRC rules included.
On that build, with the lock beside it, `signoff run --release` gave
**SIGNOFF PASS** for `aff_band` (30 checks passed, lock and record
included) and **SIGNOFF PASS** for the ECO'd top (32 checks passed, lock,
record and levels included; run 048). The release runs leave out the kit's
extra DRC rules, as sign-off does for a release of over 10,000 cells; run
047's sign-off of the ECO'd top ran them (862 rules, no marker). The hand-off, gathered
by `make handoff` from run 047 at commit 4b698ad, holds 77 files; the SHA-256
of its `SHA256SUMS` is
`77c5cd42c474f594fd755ccdc9ba98b5b7650c5c72214579cbfc8b47714e553d`. Its
partition GDS is the rebuilt one, equal to release 1.1's but for the GDS
dates. Every figure below comes from run 047 unless its row names
another; later commits change only records, documents, the recorded figures,
the start check (GDS dates zeroed) and the database that the IR and EM report
names (the ECO'd one, not its start), which no build stage reads. Release 1.2's RTL is release 1.1's (frozen
at 130b8b2) with the ECO's patch (`eco/rtl.patch`).

Closed: every sign-off check of both levels, timing in func, bist and shift
at the slow, typical and fast corners and flat across the hierarchy, the
kit's main and extra DRC rules, LVS, IR drop, the ECO's frozen figures and
goals, equivalence of the ECO'd netlist with the patched RTL's synthesis, and
the project's own checks: four-state reset, scan shift, EM, flat timing, the
floorplan, the flow's correlation with sign-off, weak buffers in series, the
BIST of both final netlists together and the start check of the partition and
the release 1.1 top against release 1.1's. The block draws 92.70 mW at the
workload. The pending list is empty.

Open: nothing in `signoff/pending`.

Known weaknesses: with LOCK at its reset value a few noise ON events with
their own pixel history unlock a locked region, as in release 1.1; software
holds it with a lower `unlock_at`. Five of the top's fifty sampled mutants
survive, all in partition logic (the output FIFO's count bit 3, which the
FIFO of seven never sets, two of the prediction table's maintenance terms,
which delay an edge advance by one visit, the scrubber's reset constant and
the time divider's unreset count); no test was added for them. The hysteresis
run sees a region's lock only through suppressed probe events, never writes
LOCK while observations are in flight, and no run resets `hclk` alone to show
that LOCK keeps its value. The IR solver joins each cell's supply pin shapes
to one node, so a single Metal1 finger segment reads high in the EM check.
The partition's south banks are clocked ahead of the registers' mean. The
top's port registers on `core_clk` lie within 0.454 ns of the mean at slow,
46 ps inside the 0.5 ns limit: `u_mbist.mbist_done`'s register stands at the
strip's west end (349, 2007 um) on a leaf of band 0's register tree, whose
trunk reaches its delay gate 0.25 ns ahead of band 2's (two `sg13g2_buf_16`
and one `sg13g2_buf_8` against three `sg13g2_buf_4`), while most port
registers hang on the other branches; with the ECO's new sinks it moved 2 ps away from the limit.
Release 1.1's own top ECO (rebuilt in every build) spends about 14 minutes
with no output in its first detailed route: the third iteration's last worker
clears 31 violations alone (cpu time 14:33 for 14:31 elapsed); the lock ECO's
route shows no such pause. The ECO stage's path report is appended to, not
rewritten, when the stage runs twice in one build folder. A stricter copy of
the kit's antenna deck finds eight gates in release 1.1's strip at ratios of
200.6 to 212.0 against 200 (runs/043-release-1.1.rst); it was not run on the
ECO'd top.

## Release 1.2

Release 1.2 adds a programmable lock hysteresis to the estimator, as a
functional ECO on the routed, signed-off release 1.1 top. In release 1.1 a
region's lock flag was `confidence >= 4`, so a region that had just locked
unlocked on its first inconsistent (noise) observation. The new LOCK register
(0x018: `lock_at` [3:0], `unlock_at` [7:4], reset value 0x0000_0044) sets the
confidence at which a region locks and the one down to which it stays locked,
and the estimator keeps each region's flag in bit 18 of state A, cleared by
the clear sweep. With the reset value the block filters exactly as release
1.1 (only a read of 0x018 tells them apart); with LOCK = 0x14 a region that has just locked stays locked through
three inconsistent observations and unlocks on the fourth (`+test=hysteresis`,
checked against the model). The specification's Estimator, Register port and
Release 1.2 ECO sections and the interface description give the law, every
field value's outcome and the ECO plan, which was reviewed once on the
requirements alone (review rows EC-1 to EC-15).

The partitions and the top's release 1.1 RTL, testbench, scripts and
database are unchanged, and make rebuilds them: the RTL and testbench change
is a patch in `eco/` that `make eco-src` applies to a copy under `build/`,
and `make eco-layout` runs the ECO on the top database that release 1.1's
flow writes. The change is written once more at the frozen netlist's
register boundary (`eco/lock_patch.sv`), mapped with the top's synthesis
script, and placed in free sites of the strip with every start cell locked;
sign-off proves the final netlist equivalent to the patched RTL's synthesis.
`make eco-start-check` holds the rebuilt partition (GDS, abstract, timing
views) and the rebuilt top's DEF and netlist to release 1.1's byte for byte,
the GDS with its dates zeroed.
Runs 045 (the stage's trials), 046 (the first clean build, which failed one
clock pin's slew) and 047 (the release build) are recorded in
runs/045-eco-trials.rst, runs/046-release-1.2-first-build.rst and
runs/047-release-1.2.rst.

Run 047, `make signoff THREADS=8` in the checkout of run 046 brought to
commit cc72855 (the stage's fix), kept every stage whose inputs' content was
unchanged (both levels of release 1.1 and the patched RTL's synthesis) and
ran the ECO stage and everything after it: **SIGNOFF PASS** for `aff_band`
(29 checks passed) and for the ECO'd top (`signoff/aff_top_eco.toml`, 31
checks passed, equivalence, frozen, goals, levels and the kit's extra DRC
rules included). The figures below are run 047's unless a row names another.

| Frozen figure (sign-off's count, fill aside) | Plan | Run 047 |
| --- | --- | --- |
| Cells added | at most 206 | 156: the patch's 86 and 70 repair buffers (the stage also added 11 antenna diodes, which sign-off counts with fill) |
| Cells removed | at most 7 | 7 (the gates of `write_lock`'s old `>= 4` term) |
| Cells resized | 0 | 0 |
| Start cells moved | 0 | 0 |
| Nets rerouted | at most 400 | 382 (240 taken off by the stage, trunks included) |
| Ports, pins, pin order, outline | unchanged | unchanged; die 8,893,809 um2 |
| Partitions | release 1.1's by hash | equal to the release 1.1 hand-off's GDS, abstract and Liberty |
| Equivalence with the patched RTL's synthesis | proved | 2,434 of 2,434 registers, 107 outputs, 1,104 macro inputs |

| Setup / hold slack, ns | Release 1.1 (run 043) | Release 1.2 (run 047) |
| --- | --- | --- |
| func (= bist), slow | +1.890 / +0.267 | +1.876 / +0.266 |
| func (= bist), typ | +3.021 / +0.191 | +3.015 / +0.191 |
| func (= bist), fast | +3.661 / +0.134 | +3.657 / +0.134 |
| shift, slow | +6.860 / +0.267 | +6.910 / +0.266 |
| shift, typ | +8.127 / +0.191 | +8.154 / +0.191 |
| shift, fast | +8.826 / +0.134 | +8.841 / +0.134 |

TNS is 0 in every mode and corner before and after. The worst setup path is
release 1.1's (`out_ready` to the merge's spare clock gate); the lock flag's
path ends at `write_lock` with +2.09 ns and `stored_lock`'s at +2.82 ns
(the stage's timing at slow).

| Power at the workload, mW (typical) | Release 1.1 (run 043) | Release 1.2 (run 047) |
| --- | --- | --- |
| Top's clock tree | 3.79 | 3.82 |
| Top's registers | 3.74 | 3.77 |
| Top's SRAMs | 0.56 | 0.56 |
| Top's combinational logic | 0.26 | 0.26 |
| Top's repair buffers | 1.05 | 1.06 |
| Four partitions | 83.23 | 83.23 |
| Block | 92.63 | 92.70 (goal 95.0) |

Every own check ran on the ECO'd block: four-state reset (RTL and final
netlists), scan shift through all 20 chains (16,974 flops; the top's chains
785, 777, 778 and 94), supply EM at 1.25 times (top 0.896 of the bar, Metal1),
flat timing (setup +1.097 ns at slow and +3.740 ns at fast, hold +0.049 ns at
fast, the partition's paths as in release 1.1), the floorplan, the flow's
correlation with sign-off (top -0.1 ps), weak buffers in series (none) and
the BIST of both final netlists together. All passed in run 047 except
`eco-start-check`, which then compared the partition GDS byte for byte and
failed on its dates: the rebuilt GDS differs from release 1.1's in 1,224
bytes, all of them the BGNLIB and BGNSTR dates that the stream writes. The
check now zeroes those dates (commit 8538a78), and `make -k checks` on run
047's build then passed, that check included; the abstract, the Liberty views
and the rebuilt top's DEF and netlist are equal byte for byte. IR drop at 1.0
times: top 0.217 % VDD and 0.217 % VSS; both levels at 1.25 times 0.333 % VDD
and 0.394 % VSS. Port skew on `core_clk` is 0.454 ns at slow (0.456 ns in
release 1.1), and the worst clock-pin slew 88.6 ps.

Release 1.1's top stays one make target away (`make signoff-top-1.1`), and
release 1.1 and 1.0 are built by `make signoff` on their own commits (85ad7ae
and 2ecf69d).

## Release 1.1

Release 1.1 recovers area and power from release 1.0 and brings the flow's
timing in line with sign-off's. The partition's outline shrank to a 275.56 um
column and 501 rows (961.92 x 1,908.90 um), reviewed as rows OR-1 to OR-6 of
the review table, and the top's strip to 280 um. Tie cells are shared by up
to eight loads; the trees lost their `sg13g2_buf_16` cells, the partition's
tree is balanced from its own buffers without the tree builder's chains,
and the top's trunks are balanced by sizing their stages; no repair or
placement stage of either level uses `sg13g2_buf_1`; the register file
decodes its counter accesses a cycle early. The top's route and ECO extract
one SPEF per corner, which closed a 0.54 ns gap to sign-off, so its 0.6 ns
setup margin is gone. The banks' read data registers and the 16 counters
are clock-gated, the reason for the RTL's last freeze. Runs 036 to 039 are
the trials, run 040 the first build (power 97.60 mW and the partition's
`sg13g2_buf_1` chains left open), run 042 the placement trial of the
chains' fix, and run 043 the release build (runs/036-release-1.1-trials.rst,
runs/040-release-1.1.rst, runs/043-release-1.1.rst).

On run 043's build in the same checkout, with the specification's lock
beside it, `signoff run --release` gave **SIGNOFF PASS** at both levels:
`aff_band` with 30 checks passed and `aff_top` with 31, the lock, levels,
record and goals checks included. Those release runs left out the kit's extra
DRC rules (a release of over 10,000 cells), which run 043's sign-off ran. The
hand-off, gathered by `make handoff` from run 043 at commit 316faaa (the
recorded figures added), holds 77 files; the SHA-256 of its `SHA256SUMS` is
`2a96b0dc43ac7b7b8d8cf35ec86be89d5cbe3fea0a161eee8548416f0d76bb3d`. Run 040's
release run (041) had failed the top on its open power goal; its hand-off
(SHA-256 of `SHA256SUMS` 217ae829...) is superseded.

| Target | Release 1.0 (run 034) | Release 1.1 goal | Run 040 | Release 1.1 (run 043) |
| --- | --- | --- | --- | --- |
| Partition die area | 1,894,386 um2 | at most 1,850,000 um2 | 1,832,573 um2 | 1,836,209 um2 (961.92 x 1,908.90 um) |
| Partition utilization | 55.6 % | 56 % within one point | 56.4 % | 56.7 % |
| Block die area | 9,255,662 um2 | at most 8,900,000 um2 | 8,878,661 um2 | 8,893,809 um2 (4,007.52 x 2,219.28 um) |
| Block power at the workload | 100.50 mW | at most 95.0 mW | 97.60 mW | 92.63 mW |
| Flow against sign-off, 100 worst endpoints, slow | partition -0.1 ps, top +542.4 ps | within 50 ps | partition +0.0 ps, top -0.0 ps | partition -0.8 ps, top -0.1 ps |
| Setup margin in the top's repairs | 0.6 ns | what the spread justifies | none; 50 ps in the ECO | none; 50 ps in the ECO for its own rerouting |
| `sg13g2_buf_1` in series, 100 worst paths | partition 5, top 4 | none | partition 7, top 0 | none at either level (the partition has no `sg13g2_buf_1`) |

| Cells (count / um2) | aff_band 1.0 | aff_band 1.1 | aff_top 1.0 | aff_top 1.1 |
| --- | --- | --- | --- | --- |
| Registers | 3,631 / 230,768 | 3,635 / 230,993 | 2,393 / 152,353 | 2,425 / 154,482 |
| Clock buffers and dummy loads | 1,330 / 33,601 | 1,415 / 24,297 | 841 / 31,612 | 940 / 18,574 |
| Clock gates | 60 / 1,851 | 64 / 1,974 | 39 / 1,203 | 55 / 1,697 |
| Repair buffers | 4,115 / 39,376 | 4,175 / 46,465 | 3,522 / 46,128 | 3,683 / 64,001 |
| Tie cells | 3,829 / 27,789 | 819 / 5,944 | 2,079 / 15,089 | 483 / 3,505 |
| Logic | 12,552 / 109,871 | 12,481 / 109,091 | 7,245 / 66,714 | 6,801 / 61,768 |
| Placed cells, antenna cells included | 25,648 / 443,969 | 22,786 / 419,836 | 17,072 / 318,286 | 15,386 / 309,464 |

| Power at the workload, mW | aff_band 1.0 | aff_band run 040 | aff_band 1.1 | aff_top 1.0 | aff_top run 040 | aff_top 1.1 |
| --- | --- | --- | --- | --- | --- | --- |
| Clock tree | 4.38 | 4.14 | 4.13 | 7.16 | 4.77 | 3.79 |
| Registers | 7.51 | 7.49 | 6.81 | 5.37 | 5.51 | 3.74 |
| SRAMs | 7.20 | 7.20 | 7.20 | 0.56 | 0.56 | 0.56 |
| Combinational logic | 1.08 | 1.09 | 1.04 | 0.34 | 0.33 | 0.26 |
| Repair buffers | 1.34 | 1.42 | 1.63 | 0.97 | 1.12 | 1.05 |
| Tie cells | 0.00 | 0.00 | 0.00 | 0.00 | 0.00 | 0.00 |
| Four partitions | | | | 86.09 | 85.31 | 83.23 |
| Total | 21.52 | 21.33 | 20.81 | 100.50 | 97.60 | 92.63 |

| Setup / hold slack, ns | aff_band 1.0 | aff_band 1.1 | aff_top 1.0 | aff_top 1.1 |
| --- | --- | --- | --- | --- |
| func (= bist), slow | +0.288 / +0.164 | +1.097 / +0.178 | +0.425 / +0.374 | +1.890 / +0.267 |
| func (= bist), typ | +2.816 / +0.097 | +2.751 / +0.103 | +3.245 / +0.226 | +3.021 / +0.191 |
| func (= bist), fast | +3.110 / +0.049 | +3.042 / +0.049 | +3.780 / +0.111 | +3.661 / +0.134 |
| shift, slow | +18.530 / +0.107 | +19.924 / +0.178 | +6.633 / +0.323 | +6.860 / +0.267 |
| shift, typ | +22.292 / +0.055 | +23.084 / +0.103 | +9.049 / +0.214 | +8.127 / +0.191 |
| shift, fast | +24.404 / +0.013 | +24.891 / +0.049 | +9.411 / +0.111 | +8.826 / +0.134 |
| Flat, func, slow / fast | | | +0.315 / hold +0.018 (shift, fast) | +1.097 / hold +0.049 (fast) |

TNS is 0 in every mode and corner at both levels in both releases. Release
1.0 stays buildable: `make signoff` on a checkout of commit 2ecf69d rebuilds
it, and run 040's build is that of commit bd17594.

## Release 1.0

Release 1.0 is the layout built by run 034, `make signoff` on a clean
checkout of commit 2ecf69d. On the same build, with the pending list empty
(commit f099d91, which changes only the pending list and the recorded
figures), `signoff run --release` gave **SIGNOFF PASS** at both levels:
`aff_band` with 29 checks passed and `aff_top` with 30, the record check
included (lock not applicable in that checkout, which has no lock beside it;
`signoff lock` passes in this repository). The hand-off, gathered by
`make handoff` from run 034, holds 77 files; the SHA-256 of its `SHA256SUMS` is
`6688416f41de86666c1ec2527f8e1d5716731cd205427ac8dbf3b4f7055d1a44`
(runs/035-release.rst). Signed off: timing in every mode and corner, DRC,
LVS, IR drop and the release bars of both levels. The project's own checks
(EM, flat timing, scan shift, four-state reset, floorplan, BIST of both
final netlists) passed in run 034. The release does not cover the kit's
extra DRC rules at the top, which sign-off leaves out of a release over
10,000 cells, nor the strict antenna deck.

## Targets and results

| Target | Specification | Measured (run 047) |
| --- | --- | --- |
| Throughput, four bands | at least 199.9 Mevents/s | 200.0 Mevents/s |
| Latency without contention | at most 10 cycles | 10 cycles |
| Output FIFO under a long stall | eight events per band | eight in every band (`+test=stall`) |
| Coverage | 90 % lines and branches | top 99.8 % / 99.4 % (patched copy); partition 100 % / 99.3 % |
| Mutants | 85 % of 30, 70 % of 20 in control | top 27/30, 18/20 (patched copy); partition 28/30, 19/20 |
| Partition cells at synthesis | about 17,000, ceiling 34,000 | 17,481 (16,186 without buffers) |
| Top's own cells at synthesis | about 12,500, ceiling 25,000 | 11,368 without buffers (release 1.1's netlist, which the ECO keeps; the patched RTL alone gives 11,149) |
| Partition setup / hold, 3 modes, 3 corners | slack at least 0 | worst +1.097 ns (func, slow) / +0.049 ns (fast), TNS 0 |
| Top setup / hold, 3 modes, 3 corners | slack at least 0 | worst +1.876 ns (func, slow) / +0.134 ns (fast), TNS 0 |
| Flat timing, both levels | slack at least 0 | setup +1.097 ns (func and bist, slow), hold +0.049 ns (fast) |
| Clock-pin slew at typical | at most 150 ps | partition 71 ps; top 89 ps |
| Port registers' clock skew | at most 0.5 ns from the mean | partition 0.224 ns; top 0.454 ns (func, slow; shift 0.535 ns against its 1.2 ns) |
| Partition utilization | 56 % within one point | 56.7 % |
| Partition die area | at most 1,935,000 um2 (release 1.1: 1,850,000) | 1,836,209 um2 (961.92 x 1,908.90 um) |
| Block die area | at most 9,480,000 um2 (release 1.1: 8,900,000) | 8,893,809 um2 (4,007.52 x 2,219.28 um) |
| Channels between partitions | at most 40 um | 39.84 um |
| Clock trunks | double width and spacing | trunk check passes |
| TopMetal2 spacing | 5 um beside wide lines over 50 um | no violation |
| Static IR drop per level, 1.0 times | at most 0.8 % | partition 0.050 % VDD, 0.098 % VSS; top 0.217 % VDD, 0.217 % VSS |
| Static IR drop, both levels, 1.25 times | at most 2 % per rail | VDD 0.333 %, VSS 0.394 % |
| Supply EM, 1.25 times the currents | under 42 % of the LEF DC limit | partition 0.564 of that bar; top 0.896 (both Metal1) |
| DRC and LVS | no marker | 0 and pass, both levels (the ECO'd top with the kit's extra rules) |
| Scan shift | every chain | 4 chains, 3,635 flops (partition); 20 chains, 16,974 flops (block) |
| Four-state after reset | no unknown control output | none, on RTL and final netlists |
| Memory BIST on final netlists | all 18 SRAMs | pass and fault runs pass on each level's final netlist and on both together |
| Power, workload | (release 1.1: block at most 95 mW) | partition 20.8 mW; block 92.7 mW |
| Lock hysteresis (release 1.2) | LOCK = 0x14 holds a locked region through three inconsistent observations; 0x44 as release 1.1 | as specified (`+test=hysteresis`, bench and model) |

## Using the repository

Tools the project needs, all on the machine image: the `signoff` command
(the project's sign-off), Yosys with `read_slang`, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout, and the IHP SG13G2 kit in `$PDK_ROOT`
with OpenROAD-flow-scripts' platform files in `$FLOW_HOME`. `make model`
also needs Debian's `rumur`, which it installs.

| Command | What it does |
| --- | --- |
| `make ci` | The test command that CI runs: sign-off's lock, design, bench, mutants and coverage groups on release 1.1's top and on release 1.2's patched copy, the partition flow to global placement with the floorplan check, and early sign-off of both levels and of the ECO's configuration |
| `make signoff` | Both levels of release 1.1 from a clean checkout to GDS, ECOs included, the partition's `signoff run`, the lock ECO on the top and the ECO'd top's `signoff run` (`signoff/aff_top_eco.toml`, into `build/signoff/aff_top`), each with `--record`, the project's own checks on the partition and the ECO'd top, the IR and EM reports and the BIST summary; 124 minutes on 8 threads (run 046) |
| `make signoff-top-1.1` | Release 1.1's top, without the ECO, through its own sign-off |
| `make eco-src`, `make eco-layout` | The patched copy of the RTL and testbench under `build/aff_top_eco/src`; the ECO stage on the routed release 1.1 top (then `eco-gds`, `eco-views`) |
| `make eco-start-check` | The rebuilt partition and release 1.1 top against release 1.1's, by hash |
| `make handoff` | The hand-off of the partition and the ECO'd top from the last sign-off run, in `build/handoff`: GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC as written and as each sign-off timing session resolved it, the BIST runs, IR and EM at 1.25 times, port timing and a manifest |
| `make checks` | The project's own checks on the last sign-off run: four-state, scan shift, EM, flat timing, the floorplan, the flow's correlation with sign-off, weak buffers in series on the worst paths, and the BIST of both final netlists together |
| `make power-reports` | IR and EM at 1.25 times, and the power by group and the cells by class of each level, from the last sign-off run |
| `make bench` | The testbench on the RTL through sign-off |
| `make model` | The two Murphi models (map pipeline, register bridge); `make model-selftest` runs their broken variants |
| `make band-route`, `make top-route` | A level's flow to a stage; the stages are listed in `flow/flow.mk` and `flow/top.mk` |
| `make checks-selftest`, `make band-check-selftest`, `make top-check-selftest` | The project's own checks on bad inputs, where each must fail |

Make `build/` a link to a folder outside the checkout (for example under
`/var/cache`) before long runs. Every stage records a hash of its inputs'
content and reruns only when that changes.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL of release 1.1, one module per file; `aff_pkg.sv` holds the parameters |
| `tb/` | Self-checking top-level testbench, reference model and SRAM models with fault injection (release 1.1's, locked) |
| `eco/` | Release 1.2's lock ECO: the RTL and testbench patches, the patch module at the frozen netlist's register boundary, the ECO stage, its make fragment and release 1.1's reference hashes |
| `model/` | Murphi models |
| `constraints/` | SDC for each level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their make fragments |
| `scripts/` | CI runner, the project's own checks (floorplan, channels, TopMetal2 spacing, trunks, supply taps, four-state reset, scan shift, EM, flat timing, BIST of both final netlists) and the hand-off's reports |
| `signoff/` | Sign-off configuration and the pending list; `*.limits.toml` are the specification's limits, kept unchanged |
| `designs/` | Design descriptions that sign-off reads |
| `runs/` | Run table (`runs.csv`), sign-off figures (`signoff.csv`) and a record of each run that decided something |
| `doc/` | Specification, interface, integration notes, review table |
