# WINCANTON-AFF

WINCANTON-AFF is the anti-flicker event filter of an automotive event sensor's
logic die. It removes the events that LED headlamps and signs cause when they
pulse at 90 Hz to 2 kHz, and passes every other event unchanged. It is one
hardened block in IHP SG13G2 at 100 MHz: four band partitions (`aff_band`,
one per 80-column band of the 320 x 240 array, each with four 1024 x 64 map
SRAMs) under a top level (`aff_top`) with the flicker estimator (two 256 x 32
two-port SRAMs), the output merge, an AHB-Lite register port and a March C-
memory BIST over all 18 SRAMs.

<img src="runs/028-top-route.png" alt="aff_top routed, with the four partitions" width="480">

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the integration notes in
[doc/integration.rst](doc/integration.rst) and the review table in
[doc/design_review.rst](doc/design_review.rst).

## Status

Both levels give **SIGNOFF PASS** in the whole `signoff run`: the partition
`aff_band` with 28 checks passed (run 027) and the top `aff_top` with 30
passed, its `levels` check included (run 028). The RTL is frozen at commit
d347680 (specification, section RTL freeze). The flow and constraints of runs 027
and 028 are those of commit a3a9d07, and run 029 adds the top grid change of
the commit that records it; the figures below come from the runs named
in the table, and the project's own checks were run on their results. The
hand-off (`make handoff`, 53 files) was gathered from runs 027 and 029 with the
Makefile of the commit that records them.

Closed: specification, Murphi models, RTL, testbench, constraints of every
mode, the flow of both levels to GDS with ECO stages and hand-off views, and
every sign-off check of both levels. Setup, hold, recovery and removal are
met in func, bist and shift at the slow, typical and fast corners at both
levels; clock slew, port skew and port buffers are met at the partition
(they were open in run 024). DRC (main rules; at the partition, the extra
rules too) and LVS pass at both levels, IR drop passes, coverage and mutants
pass. Of the project's own checks, four-state reset, scan shift (both
levels), the floorplan, channel, TopMetal2 and trunk checks, and EM at the
partition pass; EM at the top and flat timing fail (below).

Open (each stands in `signoff/pending` with its figure; none is a row of the
`signoff` command):

* EM at the top: 1.34 of the bar on one Metal1 segment of the top strip
  (run 029; 1.47 in run 026), where the sign-off solver's current runs from
  the VDD rail at 2,289.6, 1,995.8 um into a flop's 0.26 um supply finger.
  The current there, 0.147 mA at 1.25 times, stayed within 0.02 mA through
  three grid changes (straps added in the channels, at a 50 um pitch, and
  linked on TopMetal2 to the north buses), and Kirchhoff's sum at the
  finger's node does not close over the segments that the solver lists; the
  cause is not found. On the rail's own 0.44 um it would be 0.80 of the bar.
  The check was not changed.
* Flat timing (own check): -0.020 ns setup (TNS -0.077 ns) in func and bist
  at slow on u_band1's s2_forward to forward_word, which the partition alone
  meets by +0.205 ns, and -0.003 ns hold at fast from the top's
  stat_clearing[2] register to a merge skid register, which the top alone
  meets (run 028; -0.237 and -0.002 ns in run 026). The flat run reads the
  partition's path 0.22 ns slower than the partition's own run; the cause is
  not traced.
* Partition utilization 49.2% against 56% within one point: the spine was
  widened to 300 um so that detailed routing converges (runs 022 to 024, 027).
* The top's ECO stage runs, but its database left 13 clock trunk nets open
  (run 025), so the top is signed off on the routed database before the ECO,
  which meets timing without it.
* `make signoff` has not been run from a clean checkout in one go; runs 027
  and 028 ran its stages by their make targets on the cached build, every
  stage from global placement on (partition) and from the floorplan on (top)
  rerun on new content.

Known weaknesses: under long output stalls the partition's output FIFO holds
at most seven events, one fewer than its eight entries (cause not traced); a
few noise ON events with their own pixel history can unlock a locked region,
as the estimator law allows; three partition mutants (a statistics pulse and
the broadcast flag never reset, BIST read enable stuck at 1) cannot be caught
from the ports under the specified reset lengths. The partition's own ECO
extraction reads some bank pin slews well below sign-off's (0.38 against
0.60 ns on one pin), so the ECO buffers bank pins from 0.35 ns on.

## Targets and results

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Throughput, four bands | at least 199.9 Mevents/s | 200.0 Mevents/s | 020, 028 |
| Latency without contention | at most 10 cycles | 10 cycles | 028 |
| Coverage | 90 % lines and branches | top 99.8 % / 99.4 %; partition 100 % / 99.3 % | 027, 028 |
| Mutants | 85 % of 30, 70 % of 20 in control | top 27/30, 17/20; partition 28/30, 19/20 | 027, 028 |
| Partition cells at synthesis | about 17,000, ceiling 34,000 | 17,534 (16,243 without buffers) | 027 |
| Top's own cells at synthesis | about 12,500, ceiling 25,000 | 12,893 (11,764 without buffers) | 028 |
| Partition setup / hold, 3 modes, 3 corners | slack at least 0 | worst +0.205 ns (func, slow) / +0.041 ns (shift, fast), TNS 0 | 027 |
| Top setup / hold, 3 modes, 3 corners | slack at least 0 | worst +0.309 ns (func, slow) / +0.015 ns (fast), TNS 0 | 028, 029 |
| Clock-pin slew at typical | at most 150 ps | partition 67 ps; top 61 ps | 027, 028 |
| Port registers' clock skew | at most 0.5 ns from the mean | partition 0.336 ns; top 0.486 ns | 027, 028 |
| Flat timing, both levels | slack at least 0 | setup -0.020 ns (func and bist, slow), hold -0.003 ns (fast); shift setup met | 029 |
| Partition utilization | 56 % within one point | 49.2 % | 027 |
| Partition outline | about 950 x 1,900 um | 1,105.44 x 1,837.08 um | 023, 027 |
| Block outline | about 3.96 x 2.25 mm | 4,581.60 x 2,167.62 um | 028 |
| Channels between partitions | at most 40 um | 39.84 um | 028 |
| Clock trunks | double width and spacing | trunk check passes (8,576 um) | 028 |
| TopMetal2 spacing | 5 um beside wide lines over 50 um | no violation | 028 |
| Static IR drop per level | at most 0.8 % at 1.0 times | partition 0.041 % VDD, 0.037 % VSS; top 0.273 % VDD, 0.261 % VSS | 027, 029 |
| Supply EM, 1.25 times the currents | under 42 % of the LEF DC limit | partition 0.71 of that bar; top 1.34 (one Metal1 segment) | 027, 029 |
| DRC and LVS | no marker | 0 and pass, both levels | 027, 028, 029 |
| Scan shift | every chain | 4 chains, 3,631 flops (partition); 20 chains, 16,917 flops (block) | 027, 029 |
| Four-state after reset | no unknown control output | none, on RTL and final netlists | 029 |
| Memory BIST on final netlists | all 18 SRAMs | pass and fault runs pass on both levels' final netlists | 027, 028 |
| Power, workload | | partition 24.3 mW; block 111.4 mW | 027, 028 |

## Using the repository

Tools the project needs, all on the machine image: the `signoff` command
(the project's sign-off), Yosys with `read_slang`, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout, and the IHP SG13G2 kit in `$PDK_ROOT`
with OpenROAD-flow-scripts' platform files in `$FLOW_HOME`. `make model`
also needs Debian's `rumur`, which it installs.

| Command | What it does |
| --- | --- |
| `make ci` | The test command that CI runs: sign-off's lock, design, bench, mutants and coverage groups on the top, the partition flow to global placement with the floorplan check, and early sign-off of both levels |
| `make signoff` | Both levels from a clean checkout to GDS, ECOs included, the whole `signoff run` of each, and the project's own checks; it takes several hours |
| `make handoff` | The hand-off views of both levels in `build/handoff`: GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC as written and as each sign-off timing session resolved it, and the BIST runs on the final netlists |
| `make checks` | The project's own checks on the last sign-off run: four-state, scan shift, EM, flat timing |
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
| `scripts/` | CI runner and the project's own checks (floorplan, channels, TopMetal2 spacing, trunks, four-state reset, scan shift, EM, flat timing) |
| `signoff/` | Sign-off configuration and the pending list; `*.limits.toml` are the specification's limits, kept unchanged |
| `designs/` | Design descriptions that sign-off reads |
| `runs/` | Run table (`runs.csv`), sign-off figures (`signoff.csv`) and a record of each run that decided something |
| `doc/` | Specification, interface, integration notes, review table |
