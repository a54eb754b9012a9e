# WINCANTON-AFF

WINCANTON-AFF is the anti-flicker event filter of an automotive event sensor's
logic die. It removes the events that LED headlamps and signs cause when they
pulse at 90 Hz to 2 kHz, and passes every other event unchanged. It is one
hardened block in IHP SG13G2 at 100 MHz: four band partitions (`aff_band`,
one per 80-column band of the 320 x 240 array, each with four 1024 x 64 map
SRAMs) under a top level (`aff_top`) with the flicker estimator (two 256 x 32
two-port SRAMs), the output merge, an AHB-Lite register port and a March C-
memory BIST over all 18 SRAMs.

<img src="runs/053-top-route.png" alt="aff_top of release 1.5 (run 053) after routing: four partitions along the south, the strip with the estimator SRAMs to the north" width="480">

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the integration notes in
[doc/integration.rst](doc/integration.rst) and the review table in
[doc/design_review.rst](doc/design_review.rst).

## Status

Release 1.5 changes the partition's scrubber (section Release 1.5) and lays
the partition out anew from the RTL frozen at 116f674, and the top again
from its global placement on that partition (run 053,
runs/053-release-1.5.rst). Run 053 ran in one checkout with its build folder
under `/var/cache`, brought to each commit that its record names; make took
the top's synthesis, floorplan and grid from run 052's build, since their
inputs' content is unchanged. Both levels' sign-offs ran at commit efe5a7f; the
project's own checks and the release runs ran at the same commit with run
053's recorded figures beside it, and the hand-off at 4a2db08; later commits change only
documents and records.

**Signed off.** Both levels give **SIGNOFF PASS**: the partition with 29
checks, the top with 30. `signoff run --release`, with the specification's
lock beside the checkout, gives **SIGNOFF PASS** for both, with 30 and 31
checks (lock, record, levels and goals included; as in earlier releases,
sign-off leaves the kit's extra DRC rules out of a release run of over
10,000 cells, and the two sign-off runs above ran them). The hand-off,
gathered by `make handoff` at commit 4a2db08, holds 77 files; the SHA-256
of its `SHA256SUMS` is
`8f6df62b2e1767c4977e8f1325245847c1ceecdbae4be3356ffb28f4eb3fa1f6`.

Closed (run 053): at the partition, every sign-off check, among them timing
in func, bist and shift at the slow, typical and fast corners (setup
+0.139 ns, hold +0.051 ns, TNS 0), the clock slew (109 ps), DRC with the
kit's extra rules, LVS and IR drop (0.053% VDD, 0.050% VSS); at the top,
every check: setup at slow +0.598 ns in func and bist, +3.156 ns at typical
and +3.702 ns at fast, +4.608 ns in shift, hold +0.150 ns at fast, the clock
tree (slew 93 ps at typical, port skew 0.408 ns), electrical, DRC with the
kit's extra rules, LVS, IR drop (0.226% VDD, 0.222% VSS), equivalence,
crossings, the gate-level runs, coverage (99.8% and 99.5%), mutants (28 of
30, 18 of 20), the levels check and the goals (block power 94.13 mW against
95). The project's own checks: four-state reset, scan shift through every
chain, the floorplan (utilization 56.1% against 56 within one point), the
flow's correlation with sign-off (-0.0 ps partition, +4.9 ps top), weak
buffers in series, supply EM (partition 0.604 and top 0.667 of the bar),
flat timing (setup +0.139 ns at slow, hold +0.051 ns at fast) and the BIST
of both final netlists together pass.

Open: nothing in the pending list. Known weaknesses: the integration notes
list them (section Known weaknesses), among them the old edge that the
estimator broadcasts after a source stops (review row MR-3), the epoch
bound's limit on ON events out of time order (459 us), noise density
against a locked source and noise alone per `lock_at` (rows RV-6 and RV-7),
a single vote unlocking a region at `LOCK` 0xFF (row RV-8), and the map's
clearing of newer pixels by an out-of-order event's write. The bench's
twelve runs took 28.3 s of simulator time together in the top's sign-off
(the check, with its compile, 78 s). The estimator repeats its window sums
for the edge and for the vote time (`duplicates`), left as frozen.

## Release 1.5

Release 1.4's scrubber counted a reload's forward jump as at most 63 us and
let a scrub write the scrub time's epoch up to 8.2 ms behind the local time,
so with its 42 us urgent wait a word could be read 57.3 ms after its epoch
was written, past the 53.5 ms that the epoch allows (review row CX-3).
Release 1.5 mends the scrubber alone; the top's RTL is unchanged.

| Change | Failing input (run) | Mend |
| --- | --- | --- |
| A word's epoch aged past 53.5 ms after an idle stretch and an event far ahead of the local time | probes in all 960 words of one bank, 20 ms idle, OFF events in every slot on rows of one residue, one event 8,000 us ahead, probe reads 66.3 ms after their writes; then two events 8,000 us ahead 1,500 us apart (`+test=errors,saturation,epoch_bound`): 17 to 19 errors against the model over five seeds | the wait time is the later of the local and scrub times, at most 4096 us ahead of the scrub time; its whole forward movement is paid for, 42 us a scrub with the excess carried, and a movement of 256 us or more holds `(m >> 4) + 31` slots in which every bank is scrubbed: a word is read at most 53.1 ms after its write, at every divider (all probe reads pass) |

The worst case keeps at most one taken slot in 2050 at the reset divider
(49,977 events a band in 100,000 cycles, 9,996 in 20,000 with stamps 1 us out
of order, `+test=hazards,scrub_rate`), and events up to 8192 us behind the
local time keep their pixels (`+test=table,late_events`). A band that resumes
after more than 4.35 ms without an event holds its input for up to 287 slots
(5.7 us at the reset divider), and one that takes an event more than 255 us
ahead of its local time for up to 798. `+test=resets,scrub_payment` pins the
payment of an urgent scrub in an event slot (a mutant of it survived the
first mutation run). The map pipeline's Murphi model follows the mend and
checks that no event is taken while a jump is unpaid.

The scrubber's elapsed times and hold count add 23 flip-flops a partition;
its first form, with 15-bit debts, would have put the partition near 58.4%
of its free core, and the built form leaves it at 56.1% (goal 56 within one
point). The partition's abstract is byte-equal to release 1.4's, so the
block's outline, pins, taps and grid stand. Scan chains hold 3,678 flops a
partition (17,178 in the block).

## Release 1.4

Release 1.4 changes the estimator and the scrubber for two costs of release
1.3's mends and for two faults that the review of that change found, and lays
both levels out anew (run 051, runs/051-release-1.4.rst). Each change has a
testbench run that fails on the RTL before it and passes after it, checked
against the reference model.

| Change | Failing input (run) | Mend |
| --- | --- | --- |
| Flicker that comes back after missing flashes, or in a new phase, was not taken on again | 2 x 3 pixels miss four flashes, 1 x 2 pixels come back 36.4 ms later in a new phase: 36 of 180 and 0 of 24 events per band suppressed (`+test=latency,stall,returning_source`) | a consistent observation within P/8 of P, 2P or 3P after the last vote also starts a new flash (180 of 180 and 24 of 24) |
| The scrubber's worst case below 199.9 Mevents/s | every event of four bands on rows of one residue mod 4 at the reset divider: 49,974 events a band in 100,000 cycles (`+test=hazards,scrub_rate`) | a bank is urgent at 42 us instead of 38 us, with the epoch bound restated (49,977) |
| Timestamps 1 us out of order made the scrubber take slots | the same with every other event stamped 1 us back: 9,880 events a band in 20,000 cycles, 197.6 Mevents/s | the wait counts the forward movement of the later of the local time and the scrub time (9,996) |
| A flash whose observations come out of time order never locked | six pixels stamped 20, 2, 34, 16, 0 and 35 us after the flash start: 0 of 36 ON events suppressed (`+test=latency,stall,returning_source,unordered_flash`) | an observation up to half a period behind the last vote votes neither (36 of 36) |

The change was reviewed on the requirements and the plan alone (review rows
CX-1, CX-2 and RV-1 to RV-10). The review's two faults are the last two rows
above; it also showed that the epoch bound's conditions were incomplete
(restated as a budget of uncounted forward jumps) and left four rows open
(RV-4, RV-6 to RV-8: the urgent slot wait in cycles, noise density against a
locked source, noise alone per `lock_at`, and `LOCK` 0xFF). The partition
grows by three rows and the top's strip shrinks by as much, so the partition's
utilization is back inside its goal at an unchanged block outline. The
block's 126 west pins below the strip's top rows moved with the strip (y
1,954.68 to 2,059.68 um, in a new order); its other pins and its taps are
unchanged. The top's clock tree gathers every spread leaf into groups with a
buffer each, its grid joins the channel straps to their neighbours on Metal5
below the SRAMs, its global route keeps less reserve on Metal3 and Metal5,
its ECO runs three rounds and ends by renaming nets that share a cell's
name, and two passes after the rounds put a buffer beside registers that
stand far from their clock leaf's driver. These took the top's EM under the
bar and its clock slew from 401 ps on 13 pins to 61 ps, but the longer update
left the first layout's setup at -0.246 ns at slow (run 051): the update's
decision crossed the strip from the logic east of SRAM B to the confidence
registers at SRAM A's west edge and back. Run 052 lays the top out again with
SRAM A mirrored, so that its confidence, period and lock pins face SRAM B,
with timing-driven global placement (as in the partition's flow) and with the
ten confidence and lock registers held in a region east of SRAM B during it.
Setup at slow after global routing went from -0.007 ns (run 051) to +0.700 ns
and after the ECO from -0.241 to +0.141 ns. After the ECO rounds, a buffer now
goes beside any SRAM input pin whose slew is over 90% of its limit (one write
pin of SRAM B stood at 0.621 ns against 0.595 in the first sign-off of run
052).

## Release 1.3

Release 1.3 mends three faults of release 1.2, each shown by a testbench run
that fails on release 1.2's RTL and passes on release 1.3's, and lays both
levels out anew from the mended RTL, with release 1.2's lock change folded
into `rtl/` and `tb/`.

| Fault | Failing input (run) | Mend |
| --- | --- | --- |
| BIST_EN switched next to an SRAM access at a core reset | core reset 9,259 cycles into the March C-: all 18 SRAM models report an access within one cycle of BIST_EN falling (`+test=mbist_pass,bist_reset`) | BIST_EN's registers clear at the second `core_clk` edge in the reset, not with it |
| Flicker whose pixels miss flashes never locked | 10 x 10 pixels per band at 1 kHz, each on 97% of the flashes: 0 of 3,092 events suppressed from the ninth flash on (`+test=regs,missed_flashes`) | a region votes down at most once per half period, and only a consistent observation on one of the next three predicted edges raises it (3,089 of 3,092 suppressed) |
| Pixels scrubbed against a local time that runs ahead of late events | a flash delivered 7,500 us late: 0 of 24 suppressed (`+test=table,late_events`) | the scrubber judges against a scrub time that holds at the latest event time until the local time is 8192 us ahead; a bank is urgent at 38 us (24 of 24 suppressed) |

The mended plan was reviewed once more on the requirements and the plan
alone (review rows MR-1 to MR-9). The review's failing cases became runs
(`noise_lock`, `period_change`, `predicted_edges` and `scrub_order`) and
changed the first mends: noise alone could lock a region, a source at half
the learned period never unlocked, the scrub time stepped back after an
event 1 us behind the last, and BIST_EN's clear raced the reset's assertion
to the first clock edge. MR-3, an old edge broadcast after a source stops,
is left open (integration notes, Known weaknesses). The map pipeline's
Murphi model now takes late and early events and scrubs against the scrub
time, and fails on a scrubber that judges against the local time. The
testbench compiles in under a minute (28 minutes before, one 13 MB C++ file
of inlined test tasks).

The release build (run 050) found faults in both levels' ECO stages. Two are fixed by a
scripted stage: bank 0 of the partition, clocked from a buffer beside the
clock pin, carried four antenna diodes on that long net and broke the SRAM's
clock-pin slew limit, so the partition's ECO now buffers such a bank's clock
pins and repairs their hold with more margin; the top's first ECO round left
the estimator's update paths at -0.035 ns after rerouting, so the top now
runs two rounds. The top's clock slew on the estimator's spread leaves was
not fixed: a leaf split tried in its ECO cost 0.2 ns of setup and was
reverted. Run 049 (runs/049-release-1.3-trials.rst) records the trials that
shaped the estimator's RTL for timing.

## Release 1.2

Release 1.2 added the LOCK register (0x018: `lock_at` [3:0], `unlock_at`
[7:4], reset value 0x0000_0044) and the estimator's stored lock flag with
hysteresis, as a functional ECO on the routed, signed-off release 1.1 top
(runs 045 to 048, runs/045-eco-trials.rst, runs/046-release-1.2-first-build.rst
and runs/047-release-1.2.rst). Run 047's build gave **SIGNOFF PASS** for
`aff_band` (29 checks) and for the ECO'd top (31 checks, equivalence with the
patched RTL's synthesis and the ECO's frozen comparison included), and the
release runs (048) **SIGNOFF PASS** with 30 and 32 checks. Its hand-off,
gathered at commit 4b698ad, holds 77 files; the SHA-256 of its `SHA256SUMS`
is `77c5cd42c474f594fd755ccdc9ba98b5b7650c5c72214579cbfc8b47714e553d`. The
ECO added 156 cells, removed 7, resized and moved none, and rerouted 382
nets; the block drew 92.70 mW at the workload, and the worst setup slack was
+1.876 ns at slow.

The ECO's patches, scripts, sign-off configuration and design file stay in
`eco/`, outside the build and CI. They run at commit c50531e, where `make
signoff` rebuilds release 1.1's levels, applies the ECO and signs it off.
From release 1.3 the lock change is part of `rtl/` and `tb/`.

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

| Target | Specification | Measured (run 053: partition and top laid out and signed off) |
| --- | --- | --- |
| Throughput, four bands | at least 199.9 Mevents/s | 200.0 Mevents/s |
| Latency without contention | at most 10 cycles | 10 cycles |
| Output FIFO under a long stall | eight events per band | eight in every band (`+test=latency,stall`) |
| Coverage | 90 % lines and branches | top 99.8 % / 99.5 %; partition 100 % / 99.4 % |
| Mutants | 85 % of 30, 70 % of 20 in control | top 28/30, 18/20; partition 29/30, 19/20 |
| Partition cells at synthesis | about 17,000, ceiling 34,000 | 16,858 (15,543 without buffers) |
| Top's own cells at synthesis | about 12,500, ceiling 25,000 | 13,886 without ABC's buffers |
| Partition setup / hold, 3 modes, 3 corners | slack at least 0 | worst +0.139 ns (func, slow) / +0.051 ns (fast), TNS 0 |
| Top setup / hold, 3 modes, 3 corners | slack at least 0 | setup +0.598 ns (func and bist, slow), +3.156 ns typical, +3.702 ns fast, +4.608 ns shift; hold +0.149 ns (shift, fast), TNS 0 |
| Flat timing, both levels | slack at least 0 | setup +0.139 ns (func and bist, slow), hold +0.051 ns (fast); shift +3.780 / +0.051 ns |
| Clock-pin slew at typical | at most 150 ps | partition 109 ps; top 93 ps |
| Port registers' clock skew | at most 0.5 ns from the mean | partition 0.160 ns; top 0.408 ns (func, slow) |
| Partition utilization | 56 % within one point | 56.1 % |
| Partition die area | at most 1,935,000 um2 (release 1.1: 1,850,000) | 1,847,117 um2 (961.92 x 1,920.24 um) |
| Block die area | at most 9,480,000 um2 (release 1.1: 8,900,000) | 8,893,809 um2 (4,007.52 x 2,219.28 um) |
| Channels between partitions | at most 40 um | 39.84 um |
| Clock trunks | double width and spacing | trunk check passes |
| TopMetal2 spacing | 5 um beside wide lines over 50 um | no violation |
| Static IR drop per level, 1.0 times | at most 0.8 % | partition 0.0528 % VDD, 0.0503 % VSS; top 0.2255 % VDD, 0.2221 % VSS |
| Static IR drop, both levels, 1.25 times | at most 2 % per rail | VDD 0.348 %, VSS 0.340 % |
| Supply EM, 1.25 times the currents | under 42 % of the LEF DC limit | partition 0.604 of that bar; top 0.667 |
| DRC and LVS | no marker | 0 and pass, both levels, with the kit's extra rules |
| Scan shift | every chain | 4 chains, 3,678 flops (partition); 20 chains, 17,178 flops (block) |
| Four-state after reset | no unknown control output | none, on RTL and final netlists |
| Memory BIST on final netlists | all 18 SRAMs | pass and fault runs pass on each level's final netlist and on both together |
| Power, workload | (release 1.1: block at most 95 mW) | partition 21.09 mW; block 94.13 mW |
| BIST_EN at a core reset in the March C- | each SRAM idle a cycle before and after | as specified (`+test=mbist_pass,bist_reset`; release 1.2's RTL fails it in all 18 SRAMs) |
| Flicker with missed flashes | suppressed once the region has seen a few flashes | 3,089 of 3,092 events suppressed from the ninth flash on (`+test=regs,missed_flashes`; release 1.2: 0) |
| Late events after an output stall | judged at their own time | 24 of 24 suppressed after 7,500 us (`+test=table,late_events`; release 1.2: 0) |
| Lock hysteresis (release 1.2) | LOCK = 0x14 holds a locked region through three votes down; 0x44 as release 1.1 | as specified (`+test=hysteresis,noise_lock,period_change,predicted_edges`, bench and model) |
| Flicker that comes back (release 1.4) | taken on again within a few flashes | 180 of 180 events from the second flash back and 24 of 24 from the fourth in a new phase (`+test=latency,stall,returning_source`; before: 36 and 0) |
| Scrubber's worst case (release 1.4) | four bands at least 199.9 Mevents/s | 49,977 events a band in 100,000 cycles; 9,996 in 20,000 with stamps 1 us out of order (`+test=hazards,scrub_rate`; before: 49,974 and 9,880) |
| Flash with observations out of order (release 1.4) | locks as in time order | 36 of 36 ON events suppressed (`+test=latency,stall,returning_source,unordered_flash`; before: 0) |
| A word's epoch against every accepted event (release 1.5) | a pixel's age exact for every event that the reload accepts | all 1,920 OFF and 960 ON probe reads pass in each band, after an idle stretch and an event 8,000 us ahead, and after two such events (`+test=errors,saturation,epoch_bound`; release 1.4: 17 to 19 errors over five seeds) |

## Using the repository

Tools the project needs, all on the machine image: the `signoff` command
(the project's sign-off), Yosys with `read_slang`, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout, and the IHP SG13G2 kit in `$PDK_ROOT`
with OpenROAD-flow-scripts' platform files in `$FLOW_HOME`. `make model`
also needs Debian's `rumur`, which it installs.

| Command | What it does |
| --- | --- |
| `make ci` | The test command that CI runs: sign-off's lock, design, bench, mutants and coverage groups on the top, the partition flow to global placement with the floorplan check, and early sign-off of both levels |
| `make signoff` | Both levels from a clean checkout to GDS, each level's flow ECO included, the partition's `signoff run` beside the top's layout, then the top's, each with `--record`, the project's own checks, the IR and EM reports and the BIST summary |
| `make handoff` | The hand-off of both levels from the last sign-off run, in `build/handoff`: GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC as written and as each sign-off timing session resolved it, the BIST runs, IR and EM at 1.25 times, port timing and a manifest |
| `make checks` | The project's own checks on the last sign-off run: four-state, scan shift, EM, flat timing, the floorplan, the flow's correlation with sign-off, weak buffers in series on the worst paths, and the BIST of both final netlists together |
| `make power-reports` | IR and EM at 1.25 times, and the power by group and the cells by class of each level, from the last sign-off run |
| `make bench` | The testbench on the RTL through sign-off |
| `make model` | The two Murphi models (map pipeline, register bridge); `make model-selftest` runs their broken variants |
| `make band-route`, `make top-route` | A level's flow to a stage; the stages are listed in `flow/flow.mk` and `flow/top.mk` |
| `make top-estimator-image` | The picture of the estimator's registers in the top's placed strip, for the run records |
| `make checks-selftest`, `make band-check-selftest`, `make top-check-selftest` | The project's own checks on bad inputs, where each must fail |

Make `build/` a link to a folder outside the checkout (for example under
`/var/cache`) before long runs. Every stage records a hash of its inputs'
content and reruns only when that changes.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file; `aff_pkg.sv` holds the parameters |
| `tb/` | Self-checking top-level testbench, reference model and SRAM models with fault injection |
| `eco/` | Release 1.2's lock ECO on the release 1.1 top: the RTL and testbench patches, the patch module, the ECO stage, its make fragment, its sign-off configuration and design file, and release 1.1's reference hashes. Outside the build and CI; they run at commit c50531e |
| `model/` | Murphi models |
| `constraints/` | SDC for each level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their make fragments |
| `scripts/` | CI runner, the project's own checks (floorplan, channels, TopMetal2 spacing, trunks, supply taps, four-state reset, scan shift, EM, flat timing, BIST of both final netlists) and the hand-off's reports |
| `signoff/` | Sign-off configuration and the pending list; `*.limits.toml` are the specification's limits, kept unchanged |
| `designs/` | Design descriptions that sign-off reads |
| `runs/` | Run table (`runs.csv`), sign-off figures (`signoff.csv`) and a record of each run that decided something |
| `doc/` | Specification, interface, integration notes, review table |
