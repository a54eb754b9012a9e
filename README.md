# WINCANTON-AFF

WINCANTON-AFF is the anti-flicker event filter of an automotive event sensor's
logic die. It removes the events that LED headlamps and signs cause when they
pulse at 90 Hz to 2 kHz, and passes every other event unchanged. It is one
hardened block in IHP SG13G2 at 100 MHz: four band partitions (`aff_band`,
one per 80-column band of the 320 x 240 array, each with four 1024 x 64 map
SRAMs) under a top level (`aff_top`) with the flicker estimator (two 256 x 32
two-port SRAMs), the output merge, an AHB-Lite register port and a March C-
memory BIST over all 18 SRAMs.

<img src="runs/034-top-route.png" alt="aff_top routed, with the four partitions" width="480">

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the integration notes in
[doc/integration.rst](doc/integration.rst) and the review table in
[doc/design_review.rst](doc/design_review.rst).

## Status

Both levels give **SIGNOFF PASS** in the whole `signoff run` of one
`make signoff` on a clean checkout of commit 2ecf69d (run 034): the partition
`aff_band` with 28 checks passed and the top `aff_top` with 29, its `levels`
check included. Every figure below comes from that run unless its row names
another; the commits after it change only records, documents and the pending
list. The RTL is frozen at commit d347680 (specification, section RTL
freeze). The hand-off (`make handoff` in the same checkout) holds 77 files;
the SHA-256 of its `SHA256SUMS` is
`6688416f41de86666c1ec2527f8e1d5716731cd205427ac8dbf3b4f7055d1a44`.

Closed: specification, Murphi models, RTL, testbench, constraints of every
mode, the flow of both levels to GDS with ECO stages and hand-off views, and
every sign-off check of both levels. The partition's banks are turned in a
2 x 2 around a centre column (runs 030 to 032), which puts it at 55.6%
utilization inside its die-area goal. Setup, hold, recovery and removal are
met in func, bist and shift at the slow, typical and fast corners at both
levels and flat across them. The top is signed off on its ECO database. Of
the project's own checks, four-state reset, scan shift, the floorplan,
channel, TopMetal2, trunk and supply-tap checks, EM, flat timing and the
BIST of both final netlists together pass. `signoff/pending` is empty.

Open: nothing in the pending list. In run 034 the EM target failed as it is
written to, because the top's EM row was still listed while the check
passed; the row was removed after the run.

Known weaknesses: a few noise ON events with their own pixel history can
unlock a locked region, as the estimator law allows; three partition
mutants (a statistics pulse and the broadcast flag never reset, BIST read
enable stuck at 1) cannot be caught from the ports under the specified reset
lengths, and three of the top's thirty sampled mutants survive. The IR
solver joins each cell's supply pin shapes to one node, so rail current can
cross a cell and a single Metal1 finger segment reads high in the EM check
(the top's worst, 0.967 of the bar, is such a segment). The partition's own
ECO extraction reads some bank pin slews below sign-off's, so the ECO
buffers bank pins from 0.35 ns on. The top's flow reads its register file's
paths about 0.6 ns faster than sign-off, so its repairs keep a 0.6 ns setup
margin.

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

| Target | Specification | Measured (run 034) |
| --- | --- | --- |
| Throughput, four bands | at least 199.9 Mevents/s | 200.0 Mevents/s |
| Latency without contention | at most 10 cycles | 10 cycles |
| Output FIFO under a long stall | eight events per band | eight in every band (`+test=stall`) |
| Coverage | 90 % lines and branches | top 99.8 % / 99.4 %; partition 100 % / 99.3 % |
| Mutants | 85 % of 30, 70 % of 20 in control | top 27/30, 17/20; partition 28/30, 19/20 |
| Partition cells at synthesis | about 17,000, ceiling 34,000 | 17,534 (16,243 without buffers) |
| Top's own cells at synthesis | about 12,500, ceiling 25,000 | 11,764 without buffers |
| Partition setup / hold, 3 modes, 3 corners | slack at least 0 | worst +0.288 ns (func, slow) / +0.013 ns (shift, fast), TNS 0 |
| Top setup / hold, 3 modes, 3 corners | slack at least 0 | worst +0.425 ns (func, slow) / +0.111 ns (fast), TNS 0 |
| Flat timing, both levels | slack at least 0 | setup +0.315 ns (func and bist, slow), hold +0.018 ns (shift, fast) |
| Clock-pin slew at typical | at most 150 ps | partition 82 ps; top 58 ps |
| Port registers' clock skew | at most 0.5 ns from the mean | partition 0.235 ns; top 0.458 ns |
| Partition utilization | 56 % within one point | 55.6 % |
| Partition die area | at most 1,935,000 um2 | 1,894,386 um2 (1,000.32 x 1,893.78 um) |
| Block die area | at most 9,480,000 um2 | 9,255,662 um2 (4,161.12 x 2,224.32 um) |
| Channels between partitions | at most 40 um | 39.84 um |
| Clock trunks | double width and spacing | trunk check passes |
| TopMetal2 spacing | 5 um beside wide lines over 50 um | no violation |
| Static IR drop per level, 1.0 times | at most 0.8 % | partition 0.042 % VDD, 0.030 % VSS; top 0.250 % VDD, 0.232 % VSS |
| Static IR drop, both levels, 1.25 times | at most 2 % per rail | VDD 0.365 %, VSS 0.327 % |
| Supply EM, 1.25 times the currents | under 42 % of the LEF DC limit | partition 0.415 of that bar; top 0.967 (both Metal1) |
| DRC and LVS | no marker | 0 and pass, both levels |
| Scan shift | every chain | 4 chains, 3,631 flops (partition); 20 chains, 16,917 flops (block) |
| Four-state after reset | no unknown control output | none, on RTL and final netlists |
| Memory BIST on final netlists | all 18 SRAMs | pass and fault runs pass on each level's final netlist and on both together |
| Power, workload | | partition 21.5 mW; block 100.5 mW |

## Using the repository

Tools the project needs, all on the machine image: the `signoff` command
(the project's sign-off), Yosys with `read_slang`, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout, and the IHP SG13G2 kit in `$PDK_ROOT`
with OpenROAD-flow-scripts' platform files in `$FLOW_HOME`. `make model`
also needs Debian's `rumur`, which it installs.

| Command | What it does |
| --- | --- |
| `make ci` | The test command that CI runs: sign-off's lock, design, bench, mutants and coverage groups on the top, the partition flow to global placement with the floorplan check, and early sign-off of both levels |
| `make signoff` | Both levels from a clean checkout to GDS, ECOs included, the whole `signoff run` of each with `--record`, the project's own checks, the IR and EM reports and the BIST summary; 71 minutes on 8 threads (run 034) |
| `make handoff` | The hand-off of both levels from the last sign-off run, in `build/handoff`: GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC as written and as each sign-off timing session resolved it, the BIST runs, IR and EM at 1.25 times, port timing and a manifest |
| `make checks` | The project's own checks on the last sign-off run: four-state, scan shift, EM, flat timing, the floorplan, and the BIST of both final netlists together |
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
