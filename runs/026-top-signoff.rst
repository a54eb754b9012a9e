Top sign-off and the project's own checks
=========================================

``signoff run signoff/aff_top.toml --record`` on the routed top of run 025,
with the partition of run 024 as a hardened block, then the project's own
checks on both levels' final netlists, parasitics and currents.

Sign-off
--------

The first whole run failed three checks. In shift, the clock-to-clock bound
of 10 ns took ``scan_en`` (declared on both clocks) to every partition, where
the partitions' views ask 5.4 ns of setup, and took the reset into the
bridge's reset-state synchronizer on hclk::

    fail setup/shift/slow_1p08V_125C: -9.8516 ns (at least 0), scan_en to u_band2/scan_en
    fail recovery/shift/slow_1p08V_125C: -8.3638 ns (at least 0), core_rst_n to
      u_registers.u_bridge_host.u_core_ready_sync.first_stage_reg/RESET_B

False paths there left the crossings unbounded, which ``constrained`` fails.
Both are now bounded to 30 ns in shift (three quarters of the 40 ns shift
period, as tester-held controls), and the register bridge's crossings are
listed (handshake synchronizers, reset state, held data qualified by the
handshake). The third miss is ``levels``: the partition's run is not PASS while
its clock and port-buffer rows are open.

The second whole run, with these constraints and the partition's run at
SIGNOFF OPEN, gave SIGNOFF OPEN: 29 checks passed and ``levels`` is open.
The table below is from that run; all levels hold 74,648 cells.

=====  ======  ==============  ==============  ==============
Mode   Corner  setup WNS (ns)  TNS (ns)        hold WNS (ns)
=====  ======  ==============  ==============  ==============
func   slow    +0.081          0               +0.152
func   typ     +2.563          0               +0.070
func   fast    +3.640          0               +0.024
bist   slow    +0.081          0               +0.152
bist   typ     +2.563          0               +0.070
bist   fast    +3.640          0               +0.024
shift  slow    +6.649          0               +0.152
shift  typ     +8.980          0               +0.070
shift  fast    +9.372          0               +0.024
=====  ======  ==============  ==============  ==============

The partitions are timed by their Liberty views here, not flat.

==========================  ==============================================
Figure                      Result
==========================  ==============================================
die                         4,581.60 x 2,167.62 um
placed cells                16,916 (313,507 um2), four partitions
routing                     0 markers, 1,532,091 um, 117,641 vias
DRC (main rules), LVS       0 markers; pass
IR drop                     VDD 0.278%, VSS 0.263% against 0.8%
power                       111.66 mW on the workload
clock latency, skew, slew   3.79 ns, 0.86 ns, 69 ps
mutants                     27 of 30, 17 of 20 in control
coverage                    99.8% lines, 99.4% branches
gatesim                     11 runs on the synthesized and final netlists,
                            the BIST pass and fault runs among them
==========================  ==============================================

The project's own checks
------------------------

========================  ==================================================
Check                     Result
========================  ==================================================
four-state                no unknown control output after reset, on the RTL
                          (1,847 samples) and on the final netlists
scan shift, partition     4 chains, 907 to 908 flops, 3,631 of 3,631
scan shift, block         20 chains, 16,917 of 16,917 scan flops
EM, partition             worst 0.59 of the bar (42% of the LEF DC limit at
                          1.25 times the currents), Metal1
EM, top                   fails: Metal1 at 1.47 of the bar, one 0.26 um rail
                          segment at (2311.6, 2003.1) um beside the trunk
                          delay buffers; every other layer and via under 0.39
flat timing               fails, see below
floorplan, partition      passes but utilization (49.2%, pending)
trunk, TopMetal2 spacing  pass on the routed top
========================  ==================================================

Flat timing, in OpenSTA with both levels' final netlists and sign-off's
parasitics. The first run also missed removal in shift at the partitions'
reset synchronizers (-0.156 ns), whose exception the top's SDC, read flat,
did not carry; the check now adds the partition's own exception inside each
instance::

    flat_timing: func   slow      -0.237       -6.022      0.095
    flat_timing: bist   slow      -0.237       -6.022      0.095
    flat_timing: shift  slow       3.800        0.000      0.081
    flat_timing: func   fast       3.512        0.000     -0.002
    flat_timing: bist   fast       3.512        0.000     -0.002
    flat_timing: shift  fast       9.369        0.000     -0.002

The setup miss is the partition's own worst path (``s2_forward`` to
``forward_word`` in ``u_band1``), which the partition alone meets by only
0.016 ns; flat, its launch comes 0.25 ns later. The hold miss of 2 ps is a top
path from the BIST fail flags to the prediction register. Both stand in
``signoff/pending``.
