Band routing, ECO and sign-off
==============================

The partition of run 023 was routed, repaired by the ECO stage on its
extracted parasitics, streamed, and signed off with the whole ``signoff run``
(``--record``). Commit 0d81fa3 and later for the constraints, b258cf8 for the
ECO script.

Route
-----

Detailed routing reached no marker after 16 minutes. Three rounds of antenna
repair followed (63, 16 and 6 nets), each rerouting, and took 50 minutes more,
so the whole stage took 65 minutes on 12 threads. One Metal5 short against a
bank strap was left by the last round::

    violation type: Short
        srcs: net:VDD net:net5569
        bbox = (473.3200, 1151.5600) - (473.5200, 1153.5600) on Layer Metal5

The ECO stage routes the nets that the router's last report marks again, and
the short was gone after it.

ECO
---

The first sign-off run (on the first ECO) found:

* 14 bank address pins at 0.77 ns of slew at slow against their 0.595 ns, since
  the address runs from the spine's S0 register straight to the pins;
* the root buffer of the forward stage's gated clock driving 16 loads against
  the kit's 8;
* recovery in shift missing by 3.35 ns from ``core_rst_n``, whose 5 ns bound
  was written for the synchronizer alone, while in shift the bypass takes it
  to every reset pin.

The ECO now buffers each bank input pin whose driver is over 100 um away (61
pins) and splits clock buffers over eight loads into balanced groups (7
groups). The shift mode times ``core_rst_n`` as a shift input within the
10 ns budget, removal included, except at the reset synchronizer's own pins.

============================  ==========================  ==========================
ECO step                      first ECO                   second ECO
============================  ==========================  ==========================
extracted setup / hold, slow  -0.513 / -0.421 ns          -0.513 / -0.421 ns
setup repair                  7 cells resized             7 cells resized
hold repair                   226 buffers                 284 buffers
pin buffers, clock splits     none                        61, 7
nets routed again             1,415                       709
router markers, antenna nets  0, 0                        0, 0
============================  ==========================  ==========================

Sign-off
--------

``signoff run signoff/aff_band.toml --record``: 26 checks passed; clocks and
electrical failed, both now in signoff/pending. DRC (main and extra rules) and
LVS pass, with the banks as the kit's black boxes.

=====  ======  ==============  ==============  ==============
Mode   Corner  setup WNS (ns)  TNS (ns)        hold WNS (ns)
=====  ======  ==============  ==============  ==============
func   slow    +0.016          0               +0.122
func   typ     +2.001          0               +0.082
func   fast    +2.613          0               +0.022
bist   slow    +0.016          0               +0.122
bist   typ     +2.001          0               +0.082
bist   fast    +2.613          0               +0.022
shift  slow    +19.028         0               +0.122
shift  typ     +22.618         0               +0.082
shift  fast    +24.643         0               +0.022
=====  ======  ==============  ==============  ==============

==========================  ==============================================
Figure                      Result
==========================  ==============================================
die                         1,105.44 x 1,837.08 um
placed cells                26,599 (459,687 um2)
utilization (own check)     49.2% against 56% within one point (pending)
routing                     0 markers, 2,358,296 um, 209,993 vias
DRC, LVS                    0 markers; pass
IR drop                     VDD 0.044%, VSS 0.042% against 0.8%
power                       24.35 mW (clock 6.92, banks 7.20)
EM (own check, 1.25x)       worst 0.59 of the 42% bar, on Metal1
scan shift (own check)      4 chains of 907 to 908 flops, all 3,631 flops
mutants                     28 of 30, 19 of 20 in control
coverage                    100% lines, 99.3% branches
==========================  ==============================================

Misses::

    fail port_skew/func/slow_1p08V_125C/core_clk: 0.61216 ns (at most 0.5),
      g_bank[2].u_port.write_word_held[40]$_DFF_P_/CLK at 2.292, mean 2.904
    fail slew/func/typ_1p20V_25C: 379.11 ps (at most 150),
      g_bank[2].u_port.write_word_held[26]$_DFF_P_/CLK; 63 of 3631 pins over
    fail port_buffers: 75 ports meet logic with no buffer or pad between

The port register and the slow clock pins are on the write gates' branches
along the channels, which the tree builder leaves as long leaves. The flow
has no port-buffering step. Each needs a change before the clock tree, so a
rebuild of the partition from placement, which this run did not make.

.. image:: 023-band-spine.png
