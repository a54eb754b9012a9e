# WINCANTON-AFF

WINCANTON-AFF is the anti-flicker event filter of an automotive event sensor's
logic die. It removes the events that LED headlamps and signs cause when they
pulse at 90 Hz to 2 kHz, and passes every other event unchanged. It is one
hardened block in IHP SG13G2 at 100 MHz: four band partitions (`aff_band`,
one per 80-column band of the 320 x 240 array, each with four 1024 x 64 map
SRAMs) under a top level (`aff_top`) with the flicker estimator (two 256 x 32
two-port SRAMs), the output merge, an AHB-Lite register port and a March C-
memory BIST over all 18 SRAMs.

<img src="runs/025-top-route.png" alt="aff_top routed, with the four partitions" width="480">

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the integration notes in
[doc/integration.rst](doc/integration.rst) and the review table in
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**. Both levels have been built from RTL to GDS
and through the whole `signoff run`: the partition gives SIGNOFF OPEN with 26
checks passed and clocks and electrical open (run 024), the top SIGNOFF OPEN
with 29 passed and levels open (run 026). The RTL is frozen at commit d347680
(specification, section RTL freeze). The figures below come from the runs
named in the table. The whole sign-off runs were made on commit 0086be0,
whose top ECO script lacked only the change of 3325c72 that the run already
used; the flat timing figures come from the check of 54bdc50, and the
hand-off from the Makefile of d360a89.

Closed: specification, Murphi models, RTL, testbench, constraints of every
mode, the flow of both levels to GDS with ECO stages and hand-off views, and
every sign-off check of both levels but those below. Setup, hold, recovery and
removal are met in func, bist and shift at the slow, typical and fast corners
at both levels. DRC (main rules; at the partition, the extra rules too) and
LVS pass at both levels, IR drop passes, coverage and mutants pass.

Open (each stands in `signoff/pending` with its figure):

* Partition clocks: one port register 0.61 ns from the registers' mean arrival
  (limit 0.5 ns), and 63 clock pins with up to 379 ps of slew at the typical
  corner (limit 150 ps), all on the bank write gates' branches.
* Partition ports: 75 ports reach logic with no buffer; the partition flow has
  no port-buffering step.
* Partition utilization 49.2% against 56% within one point: the spine was
  widened to 300 um so that detailed routing converges (runs 022 to 024).
* Top: its `levels` check stays open while the partition's run is not PASS.
* The hand-off SDC files source the `signoff` command's `sdc.tcl` for the port
  budgets' reference to the mean clock arrival, so they need that file.
* Project checks: EM at the top (1.47 of the bar on one Metal1 rail segment in
  the top strip) and flat timing (-0.237 ns setup in a partition's forwarding
  path, which the partition alone meets by 0.016 ns, and -0.002 ns hold on one
  top path).
* The top's ECO stage runs, but its database left 13 clock trunk nets open,
  so the top is signed off on the routed database before the ECO, which meets
  timing without it.

Known weaknesses: under long output stalls the partition's output FIFO holds
at most seven events, one fewer than its eight entries (cause not traced); a
few noise ON events with their own pixel history can unlock a locked region,
as the estimator law allows; three partition mutants (a statistics pulse and
the broadcast flag never reset, BIST read enable stuck at 1) cannot be caught
from the ports under the specified reset lengths.

## Targets and results

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Throughput, four bands | at least 199.9 Mevents/s | 200.0 Mevents/s | 020, 026 |
| Latency without contention | at most 10 cycles | 10 cycles | 026 |
| Coverage | 90 % lines and branches | top 99.8 % / 99.4 %; partition 100 % / 99.3 % | 024, 026 |
| Mutants | 85 % of 30, 70 % of 20 in control | top 27/30, 17/20; partition 28/30, 19/20 | 024, 026 |
| Partition cells at synthesis | about 17,000, ceiling 34,000 | 17,534 (16,243 without buffers) | 024 |
| Top's own cells at synthesis | about 12,500, ceiling 25,000 | 12,893 (11,764 without buffers) | 026 |
| Partition setup / hold, 3 modes, 3 corners | slack at least 0 | worst +0.016 ns (func, slow) / +0.022 ns (fast), TNS 0 | 024 |
| Top setup / hold, 3 modes, 3 corners | slack at least 0 | worst +0.081 ns (func, slow) / +0.024 ns (fast), TNS 0 | 026 |
| Flat timing, both levels | slack at least 0 | setup -0.237 ns (func and bist, slow), hold -0.002 ns (fast) | 026 |
| Partition utilization | 56 % within one point | 49.2 % | 024 |
| Partition outline | about 950 x 1,900 um | 1,105.44 x 1,837.08 um | 023 |
| Block outline | about 3.96 x 2.25 mm | 4,581.60 x 2,167.62 um | 025 |
| Channels between partitions | at most 40 um | 39.84 um | 025 |
| Clock trunks | double width and spacing | 31 trunk nets, check passes | 025 |
| TopMetal2 spacing | 5 um beside wide lines over 50 um | no violation | 025 |
| Static IR drop per level | at most 0.8 % at 1.0 times | partition 0.044 % VDD, 0.042 % VSS; top 0.278 % VDD, 0.263 % VSS | 024, 026 |
| Supply EM, 1.25 times the currents | under 42 % of the LEF DC limit | partition 0.59 of that bar; top 1.47 (one Metal1 segment) | 024, 026 |
| DRC and LVS | no marker | 0 and pass, both levels | 024, 026 |
| Scan shift | every chain | 4 chains, 3,631 flops (partition); 20 chains, 16,917 flops (block) | 024, 026 |
| Four-state after reset | no unknown control output | none, on RTL and final netlists | 026 |
| Memory BIST on final netlists | all 18 SRAMs | pass and fault runs pass on both levels' final netlists | 024, 026 |
| Power, workload | | partition 24.4 mW; block 111.7 mW | 024, 026 |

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
| `make handoff` | The hand-off views of both levels in `build/handoff`: GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC, and the BIST runs on the final netlists |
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
