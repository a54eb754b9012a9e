# WINCANTON-AFF

WINCANTON-AFF is the anti-flicker event filter of an automotive event sensor's
logic die. It removes the events that LED headlamps and signs cause when they
pulse at 90 Hz to 2 kHz, and passes every other event unchanged. It is one
hardened block in IHP SG13G2 at 100 MHz: four band partitions (`aff_band`,
one per 80-column band of the 320 x 240 array, each with four 1024 x 64 map
SRAMs) under a top level (`aff_top`) with the flicker estimator (two 256 x 32
two-port SRAMs), the output merge, an AHB-Lite register port and a March C-
memory BIST over all 18 SRAMs.

<img src="runs/043-top-route.png" alt="aff_top routed, with the four partitions" width="480">

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the integration notes in
[doc/integration.rst](doc/integration.rst) and the review table in
[doc/design_review.rst](doc/design_review.rst).

## Status

Release 1.1 is built by run 043, one `make signoff` of a clean checkout of
commit 85ad7ae, brought to 7ea9623 (the pending list only) before the top's
sign-off read it; 100 minutes on 8 threads, with no make error. Both
levels give **SIGNOFF PASS**: `aff_band` with 29 checks passed and `aff_top`
with 30, the lock, levels and the kit's extra DRC rules included, every
release 1.1 goal met. Every own check passed. Every figure below comes from
run 043 unless its row names another; later commits change only records,
documents and the recorded figures. The RTL is frozen for release 1.1 at
commit 130b8b2 (specification, section RTL freeze).

Closed: every sign-off check of both levels, timing in func, bist and shift
at the slow, typical and fast corners and flat across the hierarchy, the
kit's main and extra DRC rules at both levels, LVS, IR drop, and the
project's own checks: four-state reset, scan shift, EM, flat timing, the
floorplan, the flow's correlation with sign-off, weak buffers in series,
and the BIST of both final netlists together. The partition is 56.7%
utilized in 1,836,209 um2, the block is 8,893,809 um2 and draws 92.63 mW at
the workload, inside release 1.1's goals. The pending list is empty.

Open: nothing in `signoff/pending`. Release runs: see the next section.

Known weaknesses: a few noise ON events with their own pixel history can
unlock a locked region, as the estimator law allows; three partition
mutants (a statistics pulse and the broadcast flag never reset, BIST read
enable stuck at 1) cannot be caught from the ports under the specified reset
lengths, and four of the top's thirty sampled mutants survive, two of them
the counters' saturation term, since no run of the locked testbench fills a
32-bit counter. The IR solver joins each cell's supply pin shapes to one
node, so rail current can cross a cell and a single Metal1 finger segment
reads high in the EM check. The partition's south banks are clocked ahead
of the registers' mean, and its bank clock pins see up to 0.59 ns of slew
at slow (inside the SRAM's Liberty limit). The top's port registers on
`core_clk` lie within 0.456 ns of the mean at slow, 44 ps inside the 0.5 ns
limit (0.337 ns in run 040). A stricter copy of the kit's antenna deck,
which counts no diode that only a higher metal joins, finds eight gates in
the top's strip at cumulative ratios of 200.6 to 212.0 against 200, which
the kit's own deck and sign-off pass (runs/043-release-1.1.rst).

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
record and goals checks and the kit's extra DRC rules included. The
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

| Target | Specification | Measured (run 043) |
| --- | --- | --- |
| Throughput, four bands | at least 199.9 Mevents/s | 200.0 Mevents/s |
| Latency without contention | at most 10 cycles | 10 cycles |
| Output FIFO under a long stall | eight events per band | eight in every band (`+test=stall`) |
| Coverage | 90 % lines and branches | top 99.8 % / 99.4 %; partition 100 % / 99.3 % |
| Mutants | 85 % of 30, 70 % of 20 in control | top 26/30, 17/20; partition 28/30, 19/20 |
| Partition cells at synthesis | about 17,000, ceiling 34,000 | 17,481 (16,186 without buffers) |
| Top's own cells at synthesis | about 12,500, ceiling 25,000 | 11,368 without buffers |
| Partition setup / hold, 3 modes, 3 corners | slack at least 0 | worst +1.097 ns (func, slow) / +0.049 ns (fast), TNS 0 |
| Top setup / hold, 3 modes, 3 corners | slack at least 0 | worst +1.890 ns (func, slow) / +0.134 ns (fast), TNS 0 |
| Flat timing, both levels | slack at least 0 | setup +1.097 ns (func and bist, slow), hold +0.049 ns (fast) |
| Clock-pin slew at typical | at most 150 ps | partition 71 ps; top 89 ps |
| Port registers' clock skew | at most 0.5 ns from the mean | partition 0.224 ns; top 0.456 ns (func, slow; shift 0.533 ns against its 1.2 ns) |
| Partition utilization | 56 % within one point | 56.7 % |
| Partition die area | at most 1,935,000 um2 (release 1.1: 1,850,000) | 1,836,209 um2 (961.92 x 1,908.90 um) |
| Block die area | at most 9,480,000 um2 (release 1.1: 8,900,000) | 8,893,809 um2 (4,007.52 x 2,219.28 um) |
| Channels between partitions | at most 40 um | 39.84 um |
| Clock trunks | double width and spacing | trunk check passes |
| TopMetal2 spacing | 5 um beside wide lines over 50 um | no violation |
| Static IR drop per level, 1.0 times | at most 0.8 % | partition 0.050 % VDD, 0.098 % VSS; top 0.217 % VDD, 0.218 % VSS |
| Static IR drop, both levels, 1.25 times | at most 2 % per rail | VDD 0.333 %, VSS 0.396 % |
| Supply EM, 1.25 times the currents | under 42 % of the LEF DC limit | partition 0.564 of that bar; top 0.893 (both Metal1) |
| DRC and LVS | no marker | 0 and pass, both levels (the top with the kit's extra rules) |
| Scan shift | every chain | 4 chains, 3,635 flops (partition); 20 chains, 16,965 flops (block) |
| Four-state after reset | no unknown control output | none, on RTL and final netlists |
| Memory BIST on final netlists | all 18 SRAMs | pass and fault runs pass on each level's final netlist and on both together |
| Power, workload | (release 1.1: block at most 95 mW) | partition 20.8 mW; block 92.6 mW |

## Using the repository

Tools the project needs, all on the machine image: the `signoff` command
(the project's sign-off), Yosys with `read_slang`, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout, and the IHP SG13G2 kit in `$PDK_ROOT`
with OpenROAD-flow-scripts' platform files in `$FLOW_HOME`. `make model`
also needs Debian's `rumur`, which it installs.

| Command | What it does |
| --- | --- |
| `make ci` | The test command that CI runs: sign-off's lock, design, bench, mutants and coverage groups on the top, the partition flow to global placement with the floorplan check, and early sign-off of both levels |
| `make signoff` | Both levels from a clean checkout to GDS, ECOs included, the whole `signoff run` of each with `--record`, the project's own checks, the IR and EM reports and the BIST summary; 100 minutes on 8 threads (run 043) |
| `make handoff` | The hand-off of both levels from the last sign-off run, in `build/handoff`: GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC as written and as each sign-off timing session resolved it, the BIST runs, IR and EM at 1.25 times, port timing and a manifest |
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
| `rtl/` | SystemVerilog RTL, one module per file; `aff_pkg.sv` holds the parameters |
| `tb/` | Self-checking top-level testbench, reference model and SRAM models with fault injection |
| `model/` | Murphi models |
| `constraints/` | SDC for each level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their make fragments |
| `scripts/` | CI runner, the project's own checks (floorplan, channels, TopMetal2 spacing, trunks, supply taps, four-state reset, scan shift, EM, flat timing, BIST of both final netlists) and the hand-off's reports |
| `signoff/` | Sign-off configuration and the pending list; `*.limits.toml` are the specification's limits, kept unchanged |
| `designs/` | Design descriptions that sign-off reads |
| `runs/` | Run table (`runs.csv`), sign-off figures (`signoff.csv`) and a record of each run that decided something |
| `doc/` | Specification, interface, integration notes, review table |
