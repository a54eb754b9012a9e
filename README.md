# WINCANTON-AFF

WINCANTON-AFF is the anti-flicker event filter of an automotive event sensor's
logic die. It removes the events that LED headlamps and signs cause when they
pulse at 90 Hz to 2 kHz, and passes every other event unchanged. It is one
hardened block in IHP SG13G2 at 100 MHz: four band partitions (`aff_band`,
one per 80-column band of the 320 x 240 array, each with four 1024 x 64 map
SRAMs) under a top level (`aff_top`) with the flicker estimator (two 256 x 32
two-port SRAMs), the output merge, an AHB-Lite register port and a March C-
memory BIST over all 18 SRAMs.

<img src="runs/040-top-route.png" alt="aff_top routed, with the four partitions" width="480">

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the integration notes in
[doc/integration.rst](doc/integration.rst) and the review table in
[doc/design_review.rst](doc/design_review.rst).

## Status

Release 1.1 is built by run 040, one `make signoff` of a clean checkout of
commit bd17594 (81 minutes on 8 threads). The partition `aff_band` gives
**SIGNOFF PASS** with 29 checks passed, the lock check included. The top
`aff_top` gives **SIGNOFF OPEN**: 29 checks passed, its `levels` check
included, and one goal open, the block's workload power at 97.60 mW against
release 1.1's own goal of 95 mW. Every figure below comes from run 040 unless
its row names another; later commits change only records, documents and the
pending list. The RTL is frozen for release 1.1 at commit 0d5f8ae
(specification, section RTL freeze).

Closed: every sign-off check of both levels, timing in func, bist and shift
at the slow, typical and fast corners and flat across the hierarchy, the
kit's main and extra DRC rules at both levels, LVS, IR drop, and the
project's own checks but one: four-state reset, scan shift, EM, flat timing,
the floorplan, the flow's correlation with sign-off, and the BIST of both
final netlists together. The partition is 56.4% utilized in 1,832,573 um2
and the block is 8,878,661 um2, inside release 1.1's area goals.

Open, in `signoff/pending`:

* `aff_top:goals:power_mw`: 97.60 mW against release 1.1's 95 mW (100.50 in
  release 1.0). The partitions' flip-flop clock pins and SRAM accesses take
  14.7 mW of each partition's 21.33 mW.
* `buffer_chains_aff_band`: the partition's 100 worst setup paths carry up to
  seven `sg13g2_buf_1` in series (`make buffer-chains` fails, so run 040's
  `make signoff` ended with exit 2). Timing-driven global placement inserts
  and keeps them; the top has none.

Known weaknesses: a few noise ON events with their own pixel history can
unlock a locked region, as the estimator law allows; three partition
mutants (a statistics pulse and the broadcast flag never reset, BIST read
enable stuck at 1) cannot be caught from the ports under the specified reset
lengths, and three of the top's thirty sampled mutants survive. The IR
solver joins each cell's supply pin shapes to one node, so rail current can
cross a cell and a single Metal1 finger segment reads high in the EM check.
The partition's south banks are clocked 1.05 ns ahead of the registers'
mean, short of the 1.2 ns aimed at, and their clock pins see about 0.5 ns of
slew at slow (inside the SRAM's Liberty limit).

## Release 1.1

Release 1.1 recovers area and power from release 1.0 and brings the flow's
timing in line with sign-off's. The partition's outline shrank to a 275.56 um
column and 500 rows (961.92 x 1,905.12 um), reviewed as rows OR-1 to OR-6 of
the review table, and the top's strip to 280 um. Tie cells are shared by up
to eight loads; the trees lost their `sg13g2_buf_16` cells, the partition's
tree is balanced from its own buffers without the tree builder's chains,
and the top's trunks are balanced by sizing their stages; the top's repairs
no longer use `sg13g2_buf_1`; the register file decodes its counter accesses
a cycle early. The top's route and ECO now extract one SPEF per corner,
which closed a 0.54 ns gap to sign-off, so its 0.6 ns setup margin is gone.
Runs 036 to 039 are the trials and run 040 the build
(runs/036-release-1.1-trials.rst, runs/040-release-1.1.rst).

On run 040's build in the same checkout, with the specification's lock
beside it, `signoff run --release` gave **SIGNOFF PASS** for `aff_band` with
30 checks passed, the lock check included. For `aff_top` it gave
**SIGNOFF FAIL** with 30 checks passed (lock, levels, record and the kit's
extra DRC rules included) and one failed: the power goal, which a release
may not leave open. Release 1.1 is therefore signed off at the partition and
open at the block on that one figure.
The hand-off, gathered by `make handoff` from run 040, holds 77 files; the
SHA-256 of its `SHA256SUMS` is
`217ae829f875d1ad1be56f262ce488c090af5d5e561c6d72522809d25bd1816d`.

| Target | Release 1.0 (run 034) | Release 1.1 goal | Release 1.1 (run 040) |
| --- | --- | --- | --- |
| Partition die area | 1,894,386 um2 | at most 1,850,000 um2 | 1,832,573 um2 (961.92 x 1,905.12 um) |
| Partition utilization | 55.6 % | 56 % within one point | 56.4 % |
| Block die area | 9,255,662 um2 | at most 8,900,000 um2 | 8,878,661 um2 (4,007.52 x 2,215.50 um) |
| Block power at the workload | 100.50 mW | at most 95.0 mW | 97.60 mW (open) |
| Flow against sign-off, 100 worst endpoints, slow | partition -0.1 ps, top +542.4 ps | within 50 ps | partition +0.0 ps, top -0.0 ps |
| Setup margin in the top's repairs | 0.6 ns | what the spread justifies | none; 50 ps in the ECO for its own rerouting |
| `sg13g2_buf_1` in series, 100 worst paths | partition 5, top 4 | none | partition 7 (open), top 0 |

| Cells (count / um2) | aff_band 1.0 | aff_band 1.1 | aff_top 1.0 | aff_top 1.1 |
| --- | --- | --- | --- | --- |
| Registers | 3,631 / 230,768 | 3,631 / 230,772 | 2,393 / 152,353 | 2,425 / 154,429 |
| Clock buffers and dummy loads | 1,330 / 33,601 | 1,380 / 23,043 | 841 / 31,612 | 857 / 16,912 |
| Clock gates | 60 / 1,851 | 60 / 1,851 | 39 / 1,203 | 39 / 1,203 |
| Repair buffers | 4,115 / 39,376 | 4,285 / 43,246 | 3,522 / 46,128 | 3,657 / 63,597 |
| Tie cells | 3,829 / 27,789 | 813 / 5,900 | 2,079 / 15,089 | 445 / 3,230 |
| Logic | 12,552 / 109,871 | 12,552 / 109,891 | 7,245 / 66,714 | 7,574 / 68,109 |
| Placed cells, antenna cells included | 25,648 / 443,969 | 22,902 / 415,688 | 17,072 / 318,286 | 15,953 / 312,683 |

| Power at the workload, mW | aff_band 1.0 | aff_band 1.1 | aff_top 1.0 | aff_top 1.1 |
| --- | --- | --- | --- | --- |
| Clock tree | 4.38 | 4.14 | 7.16 | 4.77 |
| Registers | 7.51 | 7.49 | 5.37 | 5.51 |
| SRAMs | 7.20 | 7.20 | 0.56 | 0.56 |
| Combinational logic | 1.08 | 1.09 | 0.34 | 0.33 |
| Repair buffers | 1.34 | 1.42 | 0.97 | 1.12 |
| Tie cells | 0.00 | 0.00 | 0.00 | 0.00 |
| Four partitions | | | 86.09 | 85.31 |
| Total | 21.52 | 21.33 | 100.50 | 97.60 |

| Setup / hold slack, ns | aff_band 1.0 | aff_band 1.1 | aff_top 1.0 | aff_top 1.1 |
| --- | --- | --- | --- | --- |
| func (= bist), slow | +0.288 / +0.164 | +0.406 / +0.175 | +0.425 / +0.374 | +1.701 / +0.246 |
| func (= bist), typ | +2.816 / +0.097 | +2.771 / +0.105 | +3.245 / +0.226 | +3.250 / +0.167 |
| func (= bist), fast | +3.110 / +0.049 | +3.052 / +0.050 | +3.780 / +0.111 | +3.774 / +0.120 |
| shift, slow | +18.530 / +0.107 | +19.073 / +0.175 | +6.633 / +0.323 | +6.251 / +0.246 |
| shift, typ | +22.292 / +0.055 | +22.568 / +0.105 | +9.049 / +0.214 | +7.797 / +0.167 |
| shift, fast | +24.404 / +0.013 | +24.575 / +0.050 | +9.411 / +0.111 | +8.629 / +0.120 |
| Flat, func, slow / fast | | | +0.315 / hold +0.018 (shift, fast) | +0.406 / hold +0.050 (fast) |

TNS is 0 in every mode and corner at both levels in both releases. Release
1.0 stays buildable: `make signoff` on a checkout of commit 2ecf69d rebuilds
it.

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

| Target | Specification | Measured (run 040) |
| --- | --- | --- |
| Throughput, four bands | at least 199.9 Mevents/s | 200.0 Mevents/s |
| Latency without contention | at most 10 cycles | 10 cycles |
| Output FIFO under a long stall | eight events per band | eight in every band (`+test=stall`) |
| Coverage | 90 % lines and branches | top 99.8 % / 99.4 %; partition 100 % / 99.3 % |
| Mutants | 85 % of 30, 70 % of 20 in control | top 27/30, 18/20; partition 28/30, 19/20 |
| Partition cells at synthesis | about 17,000, ceiling 34,000 | 17,534 (16,243 without buffers) |
| Top's own cells at synthesis | about 12,500, ceiling 25,000 | 12,125 without buffers |
| Partition setup / hold, 3 modes, 3 corners | slack at least 0 | worst +0.406 ns (func, slow) / +0.050 ns (fast), TNS 0 |
| Top setup / hold, 3 modes, 3 corners | slack at least 0 | worst +1.701 ns (func, slow) / +0.120 ns (fast), TNS 0 |
| Flat timing, both levels | slack at least 0 | setup +0.406 ns (func and bist, slow), hold +0.050 ns (fast) |
| Clock-pin slew at typical | at most 150 ps | partition 78 ps; top 92 ps |
| Port registers' clock skew | at most 0.5 ns from the mean | partition 0.187 ns; top 0.337 ns |
| Partition utilization | 56 % within one point | 56.4 % |
| Partition die area | at most 1,935,000 um2 (release 1.1: 1,850,000) | 1,832,573 um2 (961.92 x 1,905.12 um) |
| Block die area | at most 9,480,000 um2 (release 1.1: 8,900,000) | 8,878,661 um2 (4,007.52 x 2,215.50 um) |
| Channels between partitions | at most 40 um | 39.84 um |
| Clock trunks | double width and spacing | trunk check passes |
| TopMetal2 spacing | 5 um beside wide lines over 50 um | no violation |
| Static IR drop per level, 1.0 times | at most 0.8 % | partition 0.054 % VDD, 0.055 % VSS; top 0.233 % VDD, 0.238 % VSS |
| Static IR drop, both levels, 1.25 times | at most 2 % per rail | VDD 0.358 %, VSS 0.366 % |
| Supply EM, 1.25 times the currents | under 42 % of the LEF DC limit | partition 0.866 of that bar; top 0.822 (both Metal1) |
| DRC and LVS | no marker | 0 and pass, both levels (the top with the kit's extra rules) |
| Scan shift | every chain | 4 chains, 3,631 flops (partition); 20 chains, 16,949 flops (block) |
| Four-state after reset | no unknown control output | none, on RTL and final netlists |
| Memory BIST on final netlists | all 18 SRAMs | pass and fault runs pass on each level's final netlist and on both together |
| Power, workload | (release 1.1: block at most 95 mW) | partition 21.3 mW; block 97.6 mW (open) |

## Using the repository

Tools the project needs, all on the machine image: the `signoff` command
(the project's sign-off), Yosys with `read_slang`, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout, and the IHP SG13G2 kit in `$PDK_ROOT`
with OpenROAD-flow-scripts' platform files in `$FLOW_HOME`. `make model`
also needs Debian's `rumur`, which it installs.

| Command | What it does |
| --- | --- |
| `make ci` | The test command that CI runs: sign-off's lock, design, bench, mutants and coverage groups on the top, the partition flow to global placement with the floorplan check, and early sign-off of both levels |
| `make signoff` | Both levels from a clean checkout to GDS, ECOs included, the whole `signoff run` of each with `--record`, the project's own checks, the IR and EM reports and the BIST summary; 81 minutes on 8 threads (run 040) |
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
